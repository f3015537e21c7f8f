Build of record with the rebalanced clock tree
==============================================

One ``make signoff`` in a clean checkout of commit 3ea09f1 built the base from
the RTL to GDS, then revisions 1 and 2 from that base database, and ran
``signoff`` on the three configurations side by side (5 threads each) and the
project's own scripts on each database. The base databases at placement,
clock tree, global route, detailed route and final were byte for byte those
of development build d in ``runs/14-clock-skew.rst``.

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - setup (ns)
     - hold (ns)
     - ECO counts (frozen check)
   * - ``rbf_slice``
     - SIGNOFF PASS, 28 passed
     - +1.433
     - +0.050
     -
   * - ``rbf_slice_eco1``
     - SIGNOFF OPEN, 28 passed, ``rtl`` open
     - +1.431
     - +0.048
     - 210 added, 0 moved, 0 removed, 0 resized, 8,726 nets rerouted
   * - ``rbf_slice_eco2``
     - SIGNOFF PASS, 29 passed
     - +0.990
     - +0.053
     - 29 added, 0 moved, 0 removed, 0 resized, 8,298 nets rerouted

Revision 2 needed no hold cells this time (29 cells against 33 in run 13), and
its worst setup path now ends at the new flag, ``u_psum.count[0]_reg/Q`` to
``overflow[1]_reg/D``, at +0.990 ns.

The own scripts passed on all three databases. The clock report on sign-off's
extracted wires:

.. list-table::
   :header-rows: 1

   * - database
     - skew, slow (ns)
     - skew, fast (ns)
     - SRAM lead, slow (ns)
   * - base
     - 0.267
     - 0.113
     - 0.684 to 0.829
   * - revision 1
     - 0.271
     - 0.117
     - 0.684 to 0.833
   * - revision 2
     - 0.266
     - see the log
     - 0.681 to 0.829

Latency (4 registers on every path to ``psum_out``), the floorplan and scan
check, the scan shift through all eight chains, the four-state simulation
after reset and, for the revisions, the frozen compare (0 differences over 6
SRAMs and 37,432 supply shapes) passed, and each bad case failed as it must.

Revision 1 and the rtl check
----------------------------

Sign-off's ``rtl`` check gave revision 1 the same result as in run 13::

    fail registers: 1463 of 6958 registers' next states differ from the RTL: access_address[0], ...

It names registers of the register port and 295 RTL registers without a
partner, none in the fan-out of the changed line, and its counterexample file
is empty. A sequential equivalence proof of the project's own
(``make rtl-equiv``: Yosys, ``clk2fflogic`` with both clocks free, SRAMs cut
out and compared at their pins, one model of the clock gate on both sides,
ABC's ``dprove`` and ``bmc3``) was run on run 13's databases:

.. list-table::
   :header-rows: 1

   * - pair
     - outcome
     - time (s)
   * - base RTL, base netlist
     - equivalent
     - 611
   * - revision 1 RTL, revision 1 netlist
     - equivalent
     - 534
   * - revision 1 RTL, revision 1 netlist with ``eco1_ch0_xor5`` made an XNOR
     - counterexample at step 20
     - 551
   * - revision 1 RTL, base netlist
     - undecided after 1,200 s (bmc3 reached step 34)
     - 1,202

The proof starts from the reset state with every flop at zero, holds
``scan_en`` and ``scan_mode`` at 0, and sets undefined RTL values to 0. It does
not cover other power-up contents of unreset flops, scan shift or the SRAM
contents. The last pair should fail and does not within the time limit: the
rounding difference needs a nonzero weight written through the register port
before a line starts, deeper than the search reached. The ``rtl`` item is
listed as a fault of the command in ``signoff/pending``, with this proof
standing in. On this run's revision 1, run after the build with the committed
targets, ``make rtl-equiv`` gave::

    rtl_equiv: PASS build/eco1/rtl_equiv/rbf_slice.v (23088 latches, 160742 and nodes, 566 s)
    rtl_equiv: FAIL build/eco1/rtl_equiv/bad.v, counterexample at step 20 (23088 latches, 160742 and nodes, 605 s)

Not run
-------

``signoff run --release`` was not run on any configuration, so release 1.0 is
not marked.
