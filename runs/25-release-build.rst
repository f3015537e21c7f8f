Build of record of release 1.2
==============================

One ``make signoff`` in a clean checkout of commit b77c039 built the base
from the RTL to GDS with the netlist synthesized without state machine
extraction, then revisions 1 and 2 from that base database, ran ``signoff``
(version 1.6d, 5 threads each) on the three configurations side by side, the
project's own scripts on each database and the sequential equivalence proof
of revision 1 with its failing case. It took 1 h 59 min (03:36 to 05:34) and
exited 0.

Its synthesis netlists, final databases and DEF are byte for byte those of
run 24 (commit 35c7279) and of the development build of run 22; the GDS
files differ only in the date fields of the library and structure records.
``signoff run --release`` (2 threads each, side by side) and ``make views``
ran on run 24's databases.

.. list-table::
   :header-rows: 1

   * - configuration
     - sign-off run
     - release run
     - setup (ns)
     - hold (ns)
     - ECO counts (frozen check)
   * - ``rbf_slice``
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS, 29 passed
     - +1.470
     - +0.066
     -
   * - ``rbf_slice_eco1``
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 30 passed
     - +1.476
     - +0.061
     - 210 added, 0 moved, 0 removed, 0 resized, 7,968 nets rerouted
   * - ``rbf_slice_eco2``
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 30 passed
     - +1.235
     - +0.070
     - 30 added, 0 moved, 0 removed, 0 resized, 7,855 nets rerouted

``lock`` is not applicable in a checkout without the lock folder beside it,
so each run has one passed check fewer than run 21. ``signoff run --only
lock`` on the three configurations in the project's own checkout passed.
The ``rtl`` check passed on all three, revision 1 included, which run 21 left
open. The ECO stages printed, before routing::

    eco: revision bit 9, _25217_/A1 from _08568_ to net4516
    eco: revision bit 8, _25296_/A1 from access_address\[0\] to net281
    eco: 210 cells added, 0 start cells moved

and, for revision 2, the first line and ``eco: 30 cells added, 0 start cells
moved``. Sign-off's gate-level simulation ran each revision's bench on its
netlist, with the reads of CONFIG, and passed. Line coverage is 99.82% in
each configuration and branch coverage 99.57% (99.58% in revision 2), and
mutants are 100% and 90% (control). Power at the workload is 72.00, 72.08
and 72.03 mW, and the worst static IR drop 0.045% in each.

The own scripts, as printed by the run:

.. list-table::
   :header-rows: 1

   * - script
     - base
     - revision 1
     - revision 2
   * - pin compare against release 1.1 (534 lines)
     - 0 differences
     - 0 differences
     - 0 differences
   * - clock report, slow: skew; SRAM lead
     - 0.198 ns; 0.680 to 0.744 ns
     - 0.203 ns; 0.680 to 0.728 ns
     - 0.200 ns; 0.679 to 0.743 ns
   * - clock report, fast: skew; SRAM lead
     - 0.106 ns; 0.274 to 0.303 ns
     - 0.107 ns; 0.276 to 0.303 ns
     - 0.106 ns; 0.274 to 0.303 ns
   * - widest clock net; widest leaf at an ECO site (limit)
     - 8; 6 (6)
     - 8; 6 (8)
     - 8; 7 (8)
   * - partial-sum latency
     - 4 to 4 registers
     - 4 to 4
     - 4 to 4
   * - scan shift
     - PASS, 9,251 bits on 8 chains
     - PASS, 9,251 bits
     - PASS, 9,249 bits (chain 3 two flops longer)
   * - four-state simulation after reset
     - PASS, 421 samples
     - PASS
     - PASS
   * - frozen compare (6 SRAMs, 37,432 supply shapes)
     -
     - 0 differences
     - 0 differences

Each bad case failed as it must: the floorplan check on its three cases, the
pin compare on a pin moved by a track, the clock report on an SRAM on a
register leaf and on ECO-site leaves of 7 and 9 sinks, the latency script on
an extra stage, the scan shift on a cut scan enable, the reset simulation on
a cut reset, and the frozen compare on an SRAM moved by one site and on a
removed strap. The equivalence proof::

    rtl_equiv: PASS build/eco1/rtl_equiv/rbf_slice.v (23089 latches, 160711 and nodes, 556 s)
    rtl_equiv: FAIL build/eco1/rtl_equiv/bad.v, counterexample at step 20 (23089 latches, 160711 and nodes, 606 s)

Views
-----

``make views`` wrote the views of all three. The three abstracts have the
same pins (revision 1's is byte for byte the base's). The view sessions print
slow setup 1.46, 1.46 and 1.00 ns and fast hold 0.05, 0.05 and 0.06 ns for
the base and the two revisions. Revision 2's 1.00 ns against sign-off's
+1.235 ns was not read; in release 1.1 such a gap came from the Liberty
difference of ``runs/20-view-timing.rst``.

Not run: the kit's extra DRC rules in the release runs (left out by the
command for a release over 10,000 cells; the sign-off runs ran them and
passed), and the density rules, which ran once on run 22's base.
