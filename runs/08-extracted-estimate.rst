Extracted wire estimate, prefix adders and a balanced tree
==========================================================

This run took the fixes of run 07 further and went to GDS and a full
``signoff run`` (flow at commit 720ed6f, RTL of commit 62861ac). Setup, the
antennas, slew, capacitance and the port buffers were met. Hold at the SRAM
data inputs was not.

Synthesis and placement
-----------------------

With wires estimated at the extraction's 0.29 fF/um, placement first missed by
0.69 ns. The path ran from the alignment buffer's count through 41
``rebuffer`` cells that setup repair had strung in a row::

    u_psum.add_sum[6]_reg/D (sg13g2_sdfrbpq_2)    7.65    8.34   -0.69 (VIOLATED)
    [WARNING RSZ-0062] Unable to repair all setup violations.

Setup repair now runs without rebuffering, and ``repair_design`` buffers
every wire over 400 um instead. The next worst paths were ripple carries in
the partial-sum add stage and the focus accumulators, 30 levels of
``a21oi``/``o21ai`` for 7 ns. ABC's ``dc2`` had rewritten the prefix adders
that Yosys builds, and without it ABC's delay fell from 5.16 to 3.82 ns for
1% more area (31,184 cells at synthesis). The relay register moved from a
quarter to three eighths of the width, next to the add stage's adder.

Clock tree
----------

The tree's first build had a skew of 1.86 ns at the slow corner. The eco-leaf
step had taken a level-one trunk net for a leaf and hung two add-stage
registers on it (1.27 ns against a mean of 2.95 ns). Leaves are now nets that
drive only clock pins and the tree's dummy loads. Without that fault the
skew was 0.419 ns, from gated branches and a few leaves that the builder
balanced coarsely (``-balance_levels`` changed nothing). A balancing step then
put 70 ``sg13g2_buf_2`` in front of the clock gates and leaves whose earliest
register was over 0.25 ns ahead of the latest::

    clock: slow, 6708 registers, insertion 2.993 ns mean, 2.886 to 3.138 ns, skew 0.252 ns
    clock: fast, 6708 registers, insertion 1.273 ns mean, 1.226 to 1.337 ns, skew 0.112 ns

Sign-off
--------

Global routing ended with no overflow. Its setup slack of -0.555 ns before
repair became +0.12 ns after the incremental repair, and hold +0.04 ns.
Detailed routing ended with no violation. One net broke an antenna rule after
it, and a diode in the first round cleared it.

``signoff run`` passed every check up to the decks except ``slack``, and it
also failed ``antenna`` and ``electrical`` only because their pending rows
no longer had a miss under them::

    FAIL  slack  hold/func/fast_1p32V_m40C: -0.085284 ns (at least 0),
          gen_channel[3].u_channel.memory_data[5]_reg/Q to gen_channel[3].u_channel.u_sram.u_macro/A_DIN[5];
          43 of 13936 endpoints miss, by 1.083 ns in all

The same SRAM input paths miss at the slow and typical corners by up to
0.075 ns, in both modes. The flow timed its fast corner with the slow
corner's wire estimate. The SRAM's hold time at the fast corner is 0.32 ns,
and this register's clock came only 0.08 ns after the SRAM clock in
sign-off's timing, so the flow's hold repair saw margin that was not there.
The fast corner now takes the extraction's minimum (0.88 of nominal), and the
hold margin is 0.1 ns. The next run starts again from the clock tree.

.. list-table::
   :header-rows: 1

   * - figure
     - run 06
     - run 08
   * - setup WNS at placement, ideal clocks (ns)
     - +0.713 (LEF wire values)
     - +0.46
   * - clock skew, slow (ns)
     - 0.220
     - 0.252
   * - setup WNS, func, slow, sign-off (ns)
     - -0.572
     - met
   * - hold WNS, sign-off (ns)
     - -0.103 (shift)
     - -0.085 (fast, SRAM inputs)
   * - antenna nets, sign-off
     - 5
     - 0
   * - capacitance and slew misses
     - 45 and more pins
     - 0
   * - ports without a buffer
     - 110
     - 0
   * - cells, routed, without fill
     - 40,528
     - 42,673

The floorplan check failed on the routed database at first: it took chain 0
to end at its last flop, because the port buffer now stands between that
flop and ``scan_out[0]``. The check now follows buffers from the output port,
and a new case with a broken chain shows that it still fails one. The
latency, scan shift and four-state simulations passed, and each failed on its
case. The DRC and LVS of this GDS were still running when the layout was
rebuilt from the clock tree.
