Register port and SRAM control repair: release 1.4
==================================================

Two faults of the base RTL, present in every configuration, were mended in
one repair of the base, laid out by a new run from the RTL, with both
revisions made again on it:

* After either reset the register port took a request that ``reg_req`` still
  held as new, even when it had already been acknowledged, so the sequencer
  took the repeated acknowledge as that of its next request, which was lost.
  A port reset also dropped the request that the core was answering, so an
  access the core had performed was performed again.
* The SRAM enable, write and read registers (``memory_enable``,
  ``memory_write``, ``memory_read`` in ``rbf_channel``) had the core reset as
  an asynchronous clear and drive A_MEN, A_WEN and A_REN of each macro
  directly, so a core reset could change them inside the macro's setup and
  hold window of a write.

The RTL change is in commit 0f273bd: the front end keeps a flag without
reset that records a sampled acknowledge until ``reg_req`` is seen low, a
port reset leaves the request to the core standing, and the three SRAM
control registers lose their reset. The interface specification, sections
Resets and Concurrent events, states the repaired behaviour.

Tests
-----

The testbench's run ``+test=handshake_reset +seed=1``, one of sign-off's
bench runs, has 39 new trials of a request held through a reset: 30 with a
write or a read acknowledged before a core or a port reset (three or two
reset offsets, three lengths for which the sequencer holds ``reg_req``
afterwards), each followed by the next request, whose own result and
acknowledge are checked; and 9 with a STATUS write or read held through a
port reset that falls at one of three clocks of the access, with and without
EMPTY set again during the reset by an upstream sum. Run with the RTL of
release 1.3 (commit 6d7f5c1), all 39 failed; with the repaired RTL all pass,
as do the other bench runs. Both revisions' patches apply to the repaired
tree unchanged.

Zero-delay simulation cannot show the SRAM fault, so ``make macro-controls``
(``scripts/macro_controls.tcl``) checks the netlist: each SRAM's A_MEN, A_WEN
and A_REN must be driven, through buffers at most, by a register whose clear
and set are tied off. On the scan netlist of release 1.3's RTL it reported 18
failures (three pins on each of six macros); on the repaired netlist it
reports ``check: 0 failures, 18 pins of 6 macros``. Its case
(``tests/cases/macro_control_async.tcl``, one write enable register given the
core reset) fails as it must.

Layout of the repaired base
---------------------------

Three bases were laid out from the repaired RTL before the build of record,
each a ``make gds`` at 8 threads, judged by ``signoff run --only
slack,clocks,electrical,size,power,ir,placement``.

.. list-table::
   :header-rows: 1

   * - base
     - clock stage
     - clock slew (ps, limit 150)
     - cell area (um2, goal 790,000)
     - power (mW)
     - setup / hold (ns)
   * - A, repaired RTL, flow of release 1.3
     - as release 1.3
     - 227 (fails)
     - 778,877
     - 58.90
     - +1.331 / +0.038
   * - B, commit 4f3cf9d
     - far clock gates moved to their registers
     - 63
     - 790,102 (over)
     - 61.93
     - +1.429 / +0.043
   * - C, commit adbd7c1
     - far clock gates keep their place and get a clock buffer
     - 110.67
     - 779,002
     - 58.92
     - +1.347 / +0.039

Base A failed sign-off's clock slew at
``gen_channel[0].u_channel.u_focus.step_carry_reg/CLK``. The carry gate of
channel 0's focus unit (``sg13g2_slgcp_1``) drives a single register 357 um
away, and channel 5's carry gate one 317 um away. The tree builder buffers
no net of a clock gate with at most a cluster of registers, so the gate's
small output drove the whole wire. The repaired RTL changed nothing in the
focus units; the placer put these gates elsewhere because the netlist around
the register port and the SRAM controls changed.

Base B moved each such gate to the centre of its registers before the tree
was built (9 gates moved, none left more than 120 um from a register). The
slew was met, but the moved gates took their clock from other leaves, the
gated registers spread from 2.413 to 3.035 ns before balancing, and the
balance added 1,228 buffers, so cell area went over the goal and power rose
by 3 mW.

Base C leaves the gates where the placer put them and puts an 8x clock
buffer beside each gate whose farthest register lies more than 250 um away
(2 gates, at 355 and 315 um); the buffer drives the wire and the balance
counts its delay. The gated registers lay from 2.162 to 2.819 ns before
balancing. Sign-off's clock slew is 110.67 ps and its clock skew figure
0.292 ns. The own clock report on sign-off's slow SPEF reads a skew of 0.309
ns among 6,708 registers (against the plan's 300 ps) and SRAM clock leads of
0.591 to 0.827 ns (within 0.5 to 0.9 ns). Static IR drop is 0.0278% on VDD
and 0.0357% on VSS, against the block's share of 0.5%.

Base C is the base of release 1.4. Its flow run and the build of record
below made the same synthesis netlist and final database (``md5sum``).

Build of record: commit adbd7c1
-------------------------------

One ``make -j2 signoff`` in a clean checkout of commit adbd7c1 (flow at 8
threads, ``signoff`` version 1.6d at 5 threads for each configuration), from
23:54 to 02:33 (2 h 39 min), built the base to GDS and both revisions from
it. The ECO stages printed: revision 1, 210 cells added in its first pass and 22
delay cells in two hold rounds (a third found none under the margin), 232
added and 0 moved; revision 2, 27
added and one delay cell in its first hold round, 28 added and 0 moved. The
three sign-off runs passed::

    SIGNOFF PASS rbf_slice: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS rbf_slice_eco1: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    SIGNOFF PASS rbf_slice_eco2: 29 passed; not applicable: lock, rebuilt, levels, faults, record

``lock`` was not applicable in that checkout, which had no locked set beside
it to compare. The kit's extra DRC rules ran (862 rules, no marker); the
density rules did not.

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - base
     - revision 1
     - revision 2
   * - setup, slow corner (ns)
     - +1.347, SRAM 0 ``A_DOUT[21]`` to ``capture[17]_reg``
     - +1.339, the same path
     - +0.874, ``u_psum.count[0]_reg`` to ``overflow[1]_reg``
   * - hold, fast corner (ns)
     - +0.039, channel 4's ``memory_data[3]_reg`` to its SRAM's ``A_DIN[19]``
     - +0.048, the same path
     - +0.044, the same path
   * - power at the workload (mW)
     - 58.924
     - 58.978
     - 58.961
   * - cell area (um2)
     - 779,002
     - 781,852
     - 779,452
   * - clock slew (ps); clock skew figure (ns)
     - 110.67; 0.292
     - 108.02; 0.276
     - 108.82; 0.262
   * - static IR drop, VDD and VSS (limit 0.5%)
     - 0.0278%, 0.0357%
     - 0.0277%, 0.0358%
     - 0.0278%, 0.0363%
   * - lines and branches covered; mutants, all and control
     - 99.82%, 99.56%; 100%, 90%
     - 99.82%, 99.56%; 100%, 90%
     - 99.82%, 99.56%; 100%, 90%

The own scripts, as printed by the run:

.. list-table::
   :header-rows: 1

   * - script
     - base
     - revision 1
     - revision 2
   * - SRAM controls
     - 0 failures, 18 pins of 6 macros
     - 0 failures, 18 pins
     - 0 failures, 18 pins
   * - pin compare against release 1.1 (534 lines)
     - 0 differences
     - 0 differences
     - 0 differences
   * - clock report, slow: skew; SRAM lead
     - 0.309 ns (fails); 0.591 to 0.827 ns
     - 0.291 ns; 0.585 to 0.830 ns
     - 0.273 ns; 0.587 to 0.826 ns
   * - clock report, fast: skew
     - 0.142 ns
     - 0.137 ns
     - 0.130 ns
   * - partial-sum latency
     - 4 to 4 registers
     - 4 to 4
     - 4 to 4
   * - scan shift
     - PASS, 9,250 bits on 8 chains
     - PASS, 9,250 bits
     - PASS, 9,248 bits (chain 3 two flops longer)
   * - four-state simulation after reset
     - PASS, 421 samples
     - PASS
     - PASS
   * - power breakdown against sign-off
     - 58.922 against 58.924 mW
     - 58.976 against 58.978 mW
     - 58.959 against 58.961 mW
   * - frozen compare (6 SRAMs, 37,432 supply shapes)
     -
     - 0 differences
     - 0 differences

Each bad case failed as it must: the SRAM control check on a write enable
register given the core reset, the floorplan check on its three cases, the
pin compare on a pin moved by a track, the clock report on an SRAM on a
register leaf and on ECO-site leaves of 7 and 9 sinks, the latency script on
an extra stage, the scan shift on a cut scan enable, the reset simulation on
a cut reset, the power breakdown on an activity that sets no pin of the
netlist, and the frozen compare on an SRAM moved by one site and on a
removed strap. The equivalence proof of revision 1::

    rtl_equiv: PASS build/eco1/rtl_equiv/rbf_slice.v (22938 latches, 153418 and nodes, 632 s)
    rtl_equiv: FAIL build/eco1/rtl_equiv/bad.v, counterexample at step 20 (22938 latches, 153418 and nodes, 629 s)

``make signoff`` ended with ``Error 1`` (make's exit status 2), from the base's
clock report alone.

The power breakdown of the base: 16.49 mW in the clock network, 22.24 mW in
the registers, 10.53 mW in the logic and 9.65 mW in the six SRAMs (release
1.3: 18.06, 22.30, 10.47 and 9.66 mW).

Release runs
------------

``signoff run --release`` (4 threads each, side by side) ran in the
project's working copy on the build's databases, byte for byte
(``md5sum``), against the figures that its ``make signoff`` had recorded in
``runs/signoff.csv``. The revisions' folders were copied from the build;
the base's final database is the flow run of base C, byte for byte that of
the build, and its GDS differs from the build's only in the dates of its
library and structure headers (a record-by-record compare with those dates
left out found the two equal). All three gave SIGNOFF PASS (30, 31 and 31 passed),
with ``lock``, ``goals`` (``power_mw`` 58.924, 58.978 and 58.961 against at
most 66; ``cell_area_um2`` 779,002, 781,852 and 779,452 against at most
790,000; 232 and 28 ECO instances against at most 300) and ``record``
passed.

Views
-----

``make views`` wrote the views of all three from the same databases. The
three abstracts are byte for byte alike. The view sessions, which time with
the kit's standard-cell Liberty, print slow setup 1.33, 1.32 and 0.57 ns and
fast hold 0.02, 0.03 and 0.03 ns for the base and the two revisions.

Not run
-------

``make clock-balance`` was not run on this base. The revisions were not run
for density.

Density
-------

The kit's density rules ran once on the base, by sign-off's ``drc`` check
alone from a scratch copy of ``signoff/rbf_slice.toml`` with ``density =
true`` and without the extra rules (590 rules, 589 s). The global minimums
of Activ (31.21%), Metal1 (24.49%), Metal2 (12.06%), Metal3 (16.22%), Metal4
(11.76%), Metal5 (9.56%) and TopMetal2 (0%) are not reached, since the block
draws no fill; GatPoly reads 23.14% and TopMetal1 26.32%, and no other rule
gave a marker. Release 1.2's base (run 22) read 31.60%, 24.96%, 12.12%,
16.33%, 11.77% and 9.49% on the same layers.
