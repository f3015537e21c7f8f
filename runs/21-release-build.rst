Build of record of release 1.1
==============================

One ``make signoff`` in a clean checkout of commit c526d51 built the base
from the RTL to GDS, then revisions 1 and 2 from that base database, ran
``signoff`` (version 1.6d, 5 threads each) on the three configurations side
by side, the project's own scripts on each database and the sequential
equivalence proof of revision 1 with its failing case. It took 2 h 12 min
(22:04 to 00:16) and exited 0. ``signoff run --release`` then ran on each
configuration (4 threads each, side by side), and ``make views`` on each
database.

The base databases (synthesis netlist, placement, clock tree, global route,
detailed route, final database and DEF) are byte for byte those of run 17,
release 1.0. The two GDS files differ in 1,236 bytes, and with the date
fields of the library and structure records blanked they are identical. The
final databases of both revisions are byte for byte those of the development
build of run 18 (``runs/18-revision-value.rst``).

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
     - +1.427
     - +0.050
     - 210 added, 0 moved, 0 removed, 0 resized, 9,020 nets rerouted
   * - ``rbf_slice_eco2``
     - SIGNOFF PASS, 30 passed
     - SIGNOFF PASS, 31 passed
     - +0.969
     - +0.051
     - 29 added, 0 moved, 0 removed, 0 resized, 8,247 nets rerouted

Revision 1's ``rtl`` check lists the same 1,463 registers as in every build
since run 13 (``runs/19-rtl-draws.rst``). The ECO stages printed, before
routing::

    eco: revision bit 9, _25284_/B1 from _08787_ to _08786_
    eco: revision bit 8, _25339_/A1 from access_address\[0\] to net281
    eco: 210 cells added, 0 start cells moved

and, for revision 2, the first line and ``eco: 29 cells added, 0 start cells
moved``. Sign-off's gate-level simulation ran each revision's bench on its
netlist, with the reads of CONFIG, and passed. Line coverage is 99.82% in each
configuration and branch coverage 99.57% (99.58% in revision 2), and mutants
are 100% and 90% (control).

The own scripts, as printed by the run:

.. list-table::
   :header-rows: 1

   * - script
     - base
     - revision 1
     - revision 2
   * - clock report, slow: skew; SRAM lead
     - 0.267 ns; 0.684 to 0.829 ns
     - 0.271 ns; 0.683 to 0.827 ns
     - 0.270 ns; 0.683 to 0.833 ns
   * - clock report, fast: skew; SRAM lead
     - 0.113 ns; 0.269 to 0.349 ns
     - 0.116 ns; 0.267 to 0.349 ns
     - 0.113 ns; 0.269 to 0.350 ns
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
clock report on an SRAM on a register leaf and on ECO-site leaves of 7 and 9
sinks, the latency script on an extra stage, the scan shift on a cut scan
enable, the reset simulation on a cut reset, and the frozen compare on an SRAM
moved by one site and on a removed strap. The equivalence proof::

    rtl_equiv: PASS build/eco1/rtl_equiv/rbf_slice.v (23088 latches, 160741 and nodes, 592 s)
    rtl_equiv: FAIL build/eco1/rtl_equiv/bad.v, counterexample at step 20 (23088 latches, 160741 and nodes, 604 s)

Views
-----

``make views`` wrote the base's views identical to release 1.0's (Liberty,
SDC, LEF and netlist byte for byte, each SPEF but for its date line). The
three abstracts are identical. The view sessions print slow setup 1.42, 1.42
and 0.70 ns and fast hold 0.03 ns for the base and the two revisions. The
0.70 ns of revision 2 against sign-off's +0.969 ns is the Liberty difference
of ``runs/20-view-timing.rst``.

Not run: the kit's extra DRC rules in the release runs (left out by the
command for a release over 10,000 cells; the sign-off runs ran them and
passed), the density rules, and the ``rtl`` check under other draws on these
databases.
