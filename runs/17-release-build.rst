Build of record with the equivalence proof inside
=================================================

One ``make signoff`` in a clean checkout of commit d960ccf built the base from
the RTL to GDS, then revisions 1 and 2 from that base database, ran
``signoff`` (version 1.6d, 5 threads each) on the three configurations side
by side, ran the project's own scripts on each database, and ended with the
project's sequential equivalence proof of revision 1 and its failing case
(``make rtl-equiv rtl-equiv-bad``), which run 15's ``make signoff`` did not
yet contain. It took 2 h 10 min on this machine and exited 0. Then
``signoff run --release`` ran on each configuration (5 threads each, side by
side).

The databases of the base (placement, clock tree, global route, detailed
route, final) and the final databases of both revisions are byte for byte
those of run 15 (``runs/15-release-build.rst``). The base GDS files differ in
1,236 bytes, the first of them in the library's date fields; they were not
compared further. ``runs/signoff.csv``, written again with ``--record``, is
unchanged.

.. list-table::
   :header-rows: 1

   * - configuration
     - sign-off run
     - release run
     - setup (ns)
     - hold (ns)
     - ECO counts (frozen check)
   * - ``rbf_slice``
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 30 passed
     - +1.433
     - +0.050
     -
   * - ``rbf_slice_eco1``
     - SIGNOFF OPEN, 29 passed, ``rtl`` open
     - SIGNOFF FAIL, 30 passed, ``rtl`` failed (open items fail a release)
     - +1.431
     - +0.048
     - 210 added, 0 moved, 0 removed, 0 resized, 8,726 nets rerouted
   * - ``rbf_slice_eco2``
     - SIGNOFF PASS, 30 passed
     - SIGNOFF PASS, 31 passed
     - +0.990
     - +0.053
     - 29 added, 0 moved, 0 removed, 0 resized, 8,298 nets rerouted

The sign-off runs count one check more than run 15's, since the ``lock``
check compared the locked limits this time (in run 15's checkout it had
nothing to compare with and was not applicable).

The own scripts, as printed by the run:

.. list-table::
   :header-rows: 1

   * - script
     - base
     - revision 1
     - revision 2
   * - clock report, slow: skew; SRAM lead
     - 0.267 ns; 0.684 to 0.829 ns
     - 0.271 ns; 0.684 to 0.833 ns
     - 0.266 ns; 0.681 to 0.829 ns
   * - clock report, fast: skew; SRAM lead
     - 0.113 ns; 0.269 to 0.349 ns
     - 0.117 ns; 0.268 to 0.344 ns
     - 0.116 ns; 0.266 to 0.349 ns
   * - widest clock net; widest leaf at an ECO site (limit)
     - 8; 6 (6)
     - 8; 6 (6)
     - 8; 7 (8)
   * - partial-sum latency
     - 4 to 4 registers
     - 4 to 4
     - 4 to 4
   * - scan shift
     - PASS, 9,251 bits on 8 chains
     - PASS
     - PASS
   * - four-state simulation after reset
     - PASS, 421 samples
     - PASS
     - PASS
   * - frozen compare (6 SRAMs, 37,432 supply shapes)
     -
     - 0 differences
     - 0 differences

Each bad case failed as it must: the floorplan check on its three cases, the
clock report on an SRAM on a register leaf and on ECO-site leaves of 7 and 9
sinks, the latency script on an extra stage, the scan shift on a cut scan
enable, the reset simulation on a cut reset, and the frozen compare on an SRAM
moved by one site and on a removed strap.

The equivalence proof of revision 1::

    rtl_equiv: PASS build/eco1/rtl_equiv/rbf_slice.v (23088 latches, 160742 and nodes, 567 s)
    rtl_equiv: FAIL build/eco1/rtl_equiv/bad.v, counterexample at step 20 (23088 latches, 160742 and nodes, 591 s)

``make views`` on this build's three databases wrote the same views as on run
15's: Liberty models, abstracts, netlists and SDC files are identical, and each
SPEF differs only in its ``*DATE`` line.

Revision 1's ``rtl`` check gave the same 1,463 registers as in runs 13, 15
and 16; it stays in ``signoff/pending`` as a fault of the command
(``runs/16-release-runs.rst``).
