Build of record of release 1.3
==============================

Two ``make -j2 signoff`` runs, each in a clean checkout, built the
clock-gated base from the RTL to GDS and revisions 1 and 2 from that base,
ran ``signoff`` (version 1.6d, 5 threads each) on the three configurations
side by side, the project's own scripts on each database and the sequential
equivalence proof of revision 1 with its failing case.

First build: commit 4d73308
---------------------------

Started at 11:45 and stopped by hand at 14:15, during the equivalence proof,
after its own scripts had failed. Its synthesis netlist and base database are
byte for byte those of candidate D (run 28) and run 29, and the ECO stages
printed the same counts (revision 1: 249 added, 0 moved, after three hold
rounds; revision 2: 27 added, 0 moved). The three sign-off runs passed::

    signoff full: SIGNOFF PASS rbf_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    signoff eco1: SIGNOFF PASS rbf_slice_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
    signoff eco2: SIGNOFF PASS rbf_slice_eco2: 30 passed; not applicable: rebuilt, levels, faults, record

The own scan shift then failed on all three databases (``scan: FAIL, 505 of
9251 bits wrong``, ``scan_out`` unknown on chains 2 and 6), and the power
breakdown's bad case reported no failure line. The own checks ran two at a
time under ``make -j2``, and a check and its bad case write the same work
folder: the scan shift and its bad case (a cut scan enable, which failed
with 1,042 bits wrong) both write the netlist they simulate into
``scan_sim/``, and both power targets wrote ``power_breakdown.log``. The same
databases had passed the scan shift in run 29, where the scripts ran one at a
time, and passed it again in the second build below. Commit 5700158 runs the
own checks one at a time and gives the bad power case files of its own; both
power targets were then run side by side and each gave its own result.

Second build: commit 5700158, the build of record
-------------------------------------------------

Started at 14:14 in a clean checkout of commit 5700158. Its synthesis
netlists, final databases and DEF files of all three configurations are byte
for byte those of the first build (``md5sum``), and its ``runs/signoff.csv``
equals the first build's. The ECO stages printed the same counts. The three
sign-off runs passed::

    signoff full: SIGNOFF PASS rbf_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    signoff eco1: SIGNOFF PASS rbf_slice_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
    signoff eco2: SIGNOFF PASS rbf_slice_eco2: 30 passed; not applicable: rebuilt, levels, faults, record

``lock`` passed in these runs. The own scripts then ran one at a time, and
each passed on all three databases except the clock report, which failed
on all three on the plan's skew and one SRAM's clock lead (listed in
``signoff/pending``). ``make signoff`` therefore ended with ``Error 1`` (make's
exit status 2), from the clock report alone, after 2 h 31 min (14:14 to
16:46).

The paths of the base of record (the three worst setup paths and the worst
hold path) are those committed in ``runs/29-release-build.rst``, whose base
database is this one, as is its before-and-after table with release 1.2.

Release runs
------------

``signoff run --release`` (4 threads each, side by side) ran on the
databases of the first build, in its checkout, against the figures that its
``make signoff`` had recorded in ``runs/signoff.csv``; the databases and the recorded figures of both builds are the same.

.. list-table::
   :header-rows: 1

   * - configuration
     - sign-off run (second build)
     - release run
     - setup (ns)
     - hold (ns)
     - ECO counts (frozen check)
   * - ``rbf_slice``
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 30 passed
     - +1.512
     - +0.020
     -
   * - ``rbf_slice_eco1``
     - SIGNOFF PASS, 30 passed
     - SIGNOFF PASS, 31 passed
     - +1.279
     - +0.034
     - 249 added, 0 moved; pins, pin order, outline, clock tree and TopMetal1 unchanged
   * - ``rbf_slice_eco2``
     - SIGNOFF PASS, 30 passed
     - SIGNOFF PASS, 31 passed
     - +1.015
     - +0.020
     - 27 added, 0 moved; the same

The release runs passed ``lock``, ``goals`` (``power_mw`` 60.484, 60.558 and
60.513 against at most 66; ``cell_area_um2`` 784,733, 787,814 and 785,143
against at most 790,000; revision 1's 249 and revision 2's 27 ECO instances
against at most 300) and ``record``. The kit's extra DRC rules are left out
of a release run of this size; the sign-off runs of both builds ran them
(862 rules) and passed. Line coverage is 99.82% in each configuration and
branch coverage 99.55%, and mutants are 100% and 90% (control). The worst
static IR drop is 0.035% in each.

The own scripts of the build of record, as printed by the run:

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
     - 0.472 ns; 0.669 to 0.919 ns (fails)
     - 0.460 ns; 0.672 to 0.915 ns (fails)
     - 0.470 ns; 0.670 to 0.918 ns (fails)
   * - clock report, fast: skew
     - 0.202 ns
     - 0.198 ns
     - 0.202 ns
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
   * - power breakdown against sign-off
     - 60.482 against 60.484 mW
     - 60.556 against 60.558 mW
     - 60.511 against 60.513 mW
   * - frozen compare (6 SRAMs, 37,432 supply shapes)
     -
     - 0 differences
     - 0 differences

Each bad case failed as it must: the floorplan check on its three cases, the
pin compare on a pin moved by a track, the clock report on an SRAM on a
register leaf and on ECO-site leaves of 7 and 9 sinks, the latency script on
an extra stage, the scan shift on a cut scan enable, the reset simulation on
a cut reset, the power breakdown on an activity that sets no pin of the
netlist, and the frozen compare on an SRAM moved by one site and on a
removed strap. The equivalence proof of revision 1::

    rtl_equiv: PASS build/eco1/rtl_equiv/rbf_slice.v (22934 latches, 153494 and nodes, 468 s)
    rtl_equiv: FAIL build/eco1/rtl_equiv/bad.v, counterexample at step 20 (22934 latches, 153494 and nodes, 502 s)

Views
-----

``make views`` wrote the views of all three from the first build's
databases. The three abstracts are byte for byte alike. The view sessions,
which time with the kit's standard-cell Liberty, print slow setup 1.50, 1.13
and 0.78 ns and fast hold -0.00, 0.01 and -0.00 ns for the base and the two
revisions. Read to three places in a session with the same libraries,
constraints and SPEF, the base's and revision 2's fast hold is -0.000 ns, on
``gen_channel[3].u_channel.product[7]_reg`` into ``term1[3]_reg``, where
sign-off's Liberty gives +0.020 ns; revision 1's is +0.011 ns.

Not run: the density rules, which ran last on run 22's base.
