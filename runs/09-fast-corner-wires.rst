Fast-corner wires and hold margin
=================================

This run started again from the clock tree of run 08 (flow at commit
44b8860, RTL of commit 62861ac). The fast corner now takes the extraction's
minimum wires, 0.23 fF/um on Metal2 to Metal4 in place of the slow corner's
0.29, and the hold margin is 0.1 ns in place of 0.05.

Repair after the tree added 566 hold buffers, against 327 in run 08, and the
tree stage ended at +0.29 ns setup (slow) and +0.09 ns hold (fast). Global
routing ended with no overflow, and its incremental repair took setup from
-0.531 ns to +0.13 ns with 47 more hold buffers. Detailed routing ended with
no violation and no antenna violation, so no antenna round was needed.

::

    clock: slow, 6708 registers, insertion 3.015 ns mean, 2.910 to 3.163 ns, skew 0.253 ns
    clock: fast, 6708 registers, insertion 1.205 ns mean, 1.156 to 1.290 ns, skew 0.134 ns
    clock: slow, 172 port registers, furthest +0.065 ns from the mean (u_psum.input_sum\[34\]_reg)

The SRAM clocks lead their registers by 0.661 to 0.708 ns at the slow corner
and 0.226 to 0.283 ns at the fast corner (placement parasitics). Of the 613 hold
buffers in the routed database, 51 drive an SRAM pin, against the 500 to 900
delay cells that the SRAMs' input hold would need without the early clock.

Sign-off
--------

Two runs of ``signoff run`` were made on this database and GDS. The first
failed only on the pending rows of run 06, under which nothing failed any
more, and took 46 minutes, most of them in one group of the extra rules.
With ``signoff/pending`` emptied the second gave::

    SIGNOFF PASS rbf_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Setup at the slow corner came out 1.24 ns better than the flow's estimate
after global routing (+0.13 ns), because the flow gives every net the
coupling of the dense partial-sum bus. Hold is the thinnest margin, +0.020
ns at the fast corner.

.. list-table::
   :header-rows: 1

   * - figure
     - run 08
     - run 09
   * - hold WNS, sign-off (ns)
     - -0.085 (fast, 43 endpoints)
     - +0.020 (fast)
   * - setup WNS, func, slow, sign-off (ns)
     - met
     - +1.238
   * - hold buffers (tree and global route)
     - 327 and 43
     - 566 and 47
   * - cells, routed, without fill
     - 42,673
     - 42,920
   * - cell area, routed, without fill (um2)
     - 830,817
     - 834,809

``make signoff`` in a fresh checkout of the same commit rebuilt the same
synthesis netlist and the same placement (identical components in the DEF),
with the same 42,920 cells. The detailed router's wiring differed in places,
since it does not repeat exactly at 8 threads. That build also gave SIGNOFF
PASS, with setup +1.238 ns and hold +0.020 ns, and its own scripts passed.

The latency check, the floorplan and scan check, the clock report, the scan
shift simulation (9,251 bits on eight chains) and the four-state simulation
after reset passed on the routed database, and each failed on its case.
