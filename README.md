# rbf_slice

`rbf_slice` is one slice of the receive beamformer of a 64-element phased-array
ultrasound receive ASIC. It delays the samples of its ADC channels through one
512x32 SRAM ring per channel, interpolates each channel to a fine delay for two
receive lines with four-tap polyphase FIRs, weights them with an apodization
gain, sums the channels in one adder tree per line and adds the result to the
24-bit partial sums from the slice to the west. It is closed in IHP SG13G2 at
120 MHz as a hard block. The built slice has 6 channels (CHANNELS = 6), so the
chip top chains 11 slices for the 64 elements, the last with two channels at
zero weight. It is delivered as the base design and two revisions made as
ECOs on its routed database: revision 1 rounds the apodized products, and
revision 2 adds sticky overflow flags on the outgoing partial sums.

![routed slice](doc/layout.png)

The picture shows the routed base of release 1.3 (run 29, die 3,609.90 x
721.98 um): the SRAM row along the south edge with the Metal5 straps over it,
the gaps between the SRAMs under placement blockages (orange), the
partial-sum band across the middle and the register-port logic in the centre
gap. The revisions look the same at this scale.

## Targets and results

Figures come from the build of record of release 1.2, run 25
(`runs/25-release-build.rst`), one `make signoff` of a clean checkout of
commit b77c039, unless another run is named.

| target (Requirements, Targets) | limit | base | revision 1 | revision 2 |
|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS (28 passed; `lock` passed in a run of its own) | SIGNOFF PASS (29 passed) | SIGNOFF PASS (29 passed) |
| release run (`signoff run --release`) | SIGNOFF PASS | SIGNOFF PASS (29 passed) | SIGNOFF PASS (30 passed) | SIGNOFF PASS (30 passed) |
| setup, every mode, slow corner, extracted, 5% OCV | slack at least 0 | +1.470 ns | +1.476 ns | +1.235 ns |
| hold, every mode and corner | slack at least 0 | +0.066 ns (fast) | +0.061 ns (fast) | +0.070 ns (fast) |
| throughput | at most 4.0 clocks per sample | 4.0 | 4.0 | 4.0 |
| partial sum, west pin to east pin | at most 4 cycles | exactly 4 registers on every path | 4 | 4 |
| size | about 31,000 cells | 31,177 at synthesis; 42,446 placed, sign-off's count | 31,481 at synthesis; 42,656 placed | 31,229 at synthesis; 42,476 placed |
| outline | 5:1, 46% at the start, fixed at RTL freeze (die 2,606,200 to 2,606,300 um2) | die 3,609.90 x 721.98 um (2,606,276 um2), 45.9% at the start; outline, pins, pin order and SRAM places equal to release 1.1's (`make pin-compare`) | same outline and pins | same outline and pins |
| ECO size (frozen check) | at most 300 instances added or moved | | 210 added, 0 moved, 0 removed, 0 resized, 7,968 nets rerouted | 30 added, 0 moved, 0 removed, 0 resized, 7,855 nets rerouted |
| REVISION in CONFIG bits 15:8 (interface specification) | own value for each revision | 0x01 | 0x02, by two moved pins and no added cell | 0x03, by one moved pin and no added cell |
| frozen SRAMs, pins, clock tree, grid | unchanged | | held (sign-off `frozen`, `scripts/frozen_compare.tcl`) | held (sign-off `frozen`, `scripts/frozen_compare.tcl`) |
| equivalence to the changed RTL | proved | `equiv` and `rtl` proved | `equiv` against the patched synthesis and `rtl` proved; own sequential proof (`make rtl-equiv`) equivalent | `equiv` and `rtl` proved |
| signal layers | Metal1 to Metal5, supply pins on TopMetal1, TopMetal2 empty | held | held | held |
| static IR drop | 3% per rail, shared with the top | 0.045% (fed over every TopMetal1 strap) | 0.045% | 0.045% |
| routing, DRC, LVS, antennas | no violation, no marker | 0, 0 (density rules not run), LVS passed, 0 | 0, 0, passed, 0 | 0, 0, passed, 0 |
| slew, capacitance, fanout, port buffers | Liberty's limits | met | met | met |
| bench coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 99.82%, 99.57%; 100%, 90% control | 99.82%, 99.57%; 100%, 90% | 99.82%, 99.58%; 100%, 90% |
| clock skew among registers, slow corner (plan) | 300 ps | 198 ps on sign-off's extracted SPEF (own clock report) | 203 ps | 200 ps |
| SRAM clock lead, slow corner (plan) | about 0.7 ns | 0.680 to 0.744 ns (extracted) | 0.680 to 0.728 ns | 0.679 to 0.743 ns |
| routing usage along the SRAM row | no overflow | 0 overflow; at the SRAM pin edge 84.4% (Metal2) and 78.0% (Metal3) of the router's grid with obstacles counted, against 84.0% and 77.6% in release 1.1 (`runs/22-new-base.rst`) | | |

## Status

Release 1.2 is the build of run 25 (`runs/25-release-build.rst`): one `make
signoff` of a clean checkout of commit b77c039 built the base from the RTL to
GDS and both revisions from that base, and gave SIGNOFF PASS on all three
configurations. `signoff run --release` on the same databases (those of the
first clean build, run 24, which are byte for byte run 25's) gave SIGNOFF
PASS on all three. The base and both revisions are signed off. The project's own
scripts (partial-sum latency, floorplan and scan check, pin compare against
release 1.1, clock report at both corners on extracted wires, scan shift
through every chain, four-state simulation after reset, and for the
revisions the frozen compare) pass on all three databases, and each fails on
its case in `tests/cases/`. `make views` wrote the hand-off views of all
three from the same databases. Run 24, the first clean build of the new
base, failed on the own clock report alone, whose cause and fix are in
`runs/24-first-release-build.rst`.

Release 1.3 is in work and not yet marked, so release 1.2 is the released
design, and it rebuilds from commit b77c039. Release 1.3's base clocks its
windows, focus units and apodization stages through clock gates (third
netlist freeze), shares its tie cells and builds its clock tree with leaves
of 8 (`runs/26-power-breakdown.rst` to `runs/29-release-build.rst`). Its
figures so far, each from a sign-off run on the databases of one `make
signoff` of a clean checkout (run 29), which was stopped before its own
sign-off runs:

| figure | limit | base | revision 1 | revision 2 |
|---|---|---|---|---|
| `power_mw` at the workload (goal) | at most 66.0 | 60.48 | 60.56 | 60.51 |
| `cell_area_um2` (goal) | at most 790,000 | 784,733 | 787,814 | 785,143 |
| `signoff run --release` | SIGNOFF PASS | 28 passed, `record` failed (the recorded figures are release 1.2's) | 30 passed, `record` failed (the recorded figures are release 1.2's) | 30 passed, `record` failed (the recorded figures are release 1.2's) |
| setup, slow corner / hold, fast corner | at least 0 | +1.512 / +0.020 ns | +1.279 / +0.034 ns | +1.015 / +0.020 ns |
| ECO size | at most 300 | | 249 added (39 of them for hold), 0 moved | 27 added (1 for hold), 0 moved |
| outline, pins, pin order, SRAM places (`make pin-compare`) | equal to release 1.1's | 0 differences | 0 differences | 0 differences |
| partial-sum latency, scan shift, four-state reset (own scripts) | 4 cycles; pass | 4; 9,251 bits on 8 chains; pass | 4; 9,251 bits on 8 chains; pass | 4; 9,249 bits on 8 chains; pass |
| skew among registers, slow corner, extracted (plan) | 300 ps | 472 ps (fails, pending) | 460 ps (fails, pending) | 470 ps (fails, pending) |
| SRAM clock lead, slow corner (plan) | 0.5 to 0.9 ns | 0.669 to 0.919 ns (fails, pending) | 0.672 to 0.915 ns (fails, pending) | 0.670 to 0.918 ns (fails, pending) |
| static IR drop | 3% | 0.035% | 0.035% | 0.035% |

Both goals are met on all three configurations. The skew among registers and
one SRAM's clock lead miss the plan's limits on the extracted wires, after
three attempts (`runs/28-gated-base.rst`), and stand in `signoff/pending`.
Sign-off's own clock checks, setup and hold pass. Release 1.3 is marked once
one `make signoff` of a clean checkout completes and the release runs are
repeated against its recorded figures. Its hand-off views (`make views`) are
not written yet, so the integration notes' view figures are release 1.2's.

Release 1.1 (run 21, commit c526d51) is rebuilt from its own commit, which
`make gds` in a clean checkout of c526d51 did again in run 22 for the pin
reference.

Changes from release 1.1:

- Second netlist freeze. Synthesis extracts no state machine (`synth -nofsm`
  in `flow/synth.tcl`), so the register port's sequence `u_regport.stage`
  keeps the RTL's two-bit encoding, and its flops hold the bits that they are
  named after. The base was synthesized again from the unchanged RTL (commit
  62861ac) and built through the unchanged floorplan, pin, grid, clock and
  routing scripts (`runs/22-new-base.rst`). Its outline, pins, pin order and
  SRAM places equal release 1.1's (`make pin-compare`, which fails on one pin
  moved by a track).
- Both revisions were made again as ECOs on the new base. The stages find
  the new read path by query: the revision byte moves the address inputs of
  two AND terms to tie nets, and revision 2's flags join the read register's
  D input through an OR gated by the load stage.
- Sign-off's `rtl` check passes on all three configurations under the
  default and six other draws (`runs/23-rtl-draws.rst`), where release 1.0's
  databases failed 11 of 21. Revision 1's pending row is removed.
- The clock report judges an eco leaf by the registers on it, not by a
  balance buffer named after one (`runs/24-first-release-build.rst`).
- Views, layout picture, ECO site pictures and the block's densities were
  renewed from the new base.

Netlist freeze was first declared on the base of run 13 (RTL of commit
62861ac) and declared again on the base of release 1.2, synthesized from the
same RTL without state machine extraction, because the first netlist's
recoded machine made sign-off's equivalence with the RTL depend on the draw
of sampled points (design review, row E7). The revisions start from the base
database that the same `make` run builds.

Open items of release 1.2, listed here:

- The flow and the hand-off Liberty models use the kit's standard-cell
  Liberty (revision 0.1.4), while sign-off times with an older copy
  (revision 0.1.3). The kit's input capacitance ranges lengthen chains of
  small gates. On release 1.1's views, fast-corner hold read 0.016 ns worse
  in the view sessions, the `reg_req` setup arc of the models 0.143 ns longer,
  and revision 2's flag path 0.272 ns worse than at sign-off
  (`runs/10-hand-off-views.rst`, `runs/20-view-timing.rst`); these
  differences were not measured again on release 1.2.
- The block draws no density fill, and the chip top fills over it (integration
  notes, section Density fill). The kit's density rules, run on the new base
  (`runs/22-new-base.rst`), find the global minimum of Activ (31.60% of 35%),
  Metal1 to Metal5 (24.96%, 12.12%, 16.33%, 11.77%, 9.49% of 35%) and
  TopMetal2 (0%, which belongs to the top) not reached, with the SRAMs' own
  shapes counted. Their 800 um coverage windows do not fit the 722 um high
  die and are judged only on the chip. Sign-off's drc does not run these
  rules unless asked.
- Area to recover in a later revision: 4,861 tie cells, one for each tied
  pin (about 30,900 um2 if shared by eight), and the blocked SRAM side gaps
  and ends (0.21 mm2, 8% of the core).
- The release runs leave out the kit's extra DRC rules (a release of over
  10,000 cells); run 25's sign-off runs ran them and passed.

## Tools

The project needs the installed `signoff` command, which is its sign-off, and
Yosys (with `read_slang`), OpenROAD, OpenSTA, Verilator, Icarus Verilog,
KLayout, Python 3, GNU make and the IHP SG13G2 kit in `$PDK_ROOT`. Only
SIGNOFF PASS from `signoff run` counts as signed off.

The test command is `make ci`, which `.ci/run` calls after checking the tools.
It runs three parts side by side: `signoff run signoff/rbf_slice.toml --only
lock,design,bench,coverage,mutants`; the flow at full size through global
placement and scan stitching (`make ci-place`, without the timing-driven and
routability-driven modes of the placer), the flow's own audit of constraints,
macros and supplies in both modes, the floorplan and scan target check with
its failing cases, and `signoff run --early` on the placed database; and each
revision's patched tree with `signoff run signoff/rbf_slice_<revision>.toml
--only lock,design,bench`. It ends with a line of passed and failed parts.

## Building

| command | what it does |
|---|---|
| `make place` | synthesis, scan replacement, floorplan, pins, power grid, global placement, chains, detailed placement in `build/flow/` |
| `make gds` | the base to GDS in `build/flow/final/` |
| `make eco1`, `make eco2` | the revision's patched tree, its synthesis and its ECO stage on the base database of the same build, to GDS in `build/eco1/final/` or `build/eco2/final/` |
| `make signoff` | the base and both revisions to GDS, `signoff` on each of the three configurations, and the project's own scripts on each |
| `make pin-compare` | outline, pins, pin order and SRAM places of `$(BUILD)/final` against release 1.1's (`tests/cases/pins_release_1.1.txt`) |
| `make eco-picture REVISION=eco1` | the revision's added cells and the registers they feed, in `build/eco1/final/site.png` |
| `make views` | SPEF (sign-off's extraction, capacitance x 1.12 slow and x 0.88 fast) and Liberty for the slow and fast corners, SDC of `func` and `shift`, LEF, netlist and GDS of `$(BUILD)/final` in `$(BUILD)/views`, for `BUILD=build/flow`, `build/eco1` or `build/eco2` |
| `make revision-tree REVISION=eco1` | the patched copy of `rtl/`, `tb/`, `model/` and generated cases in `build/eco1/tree/` |
| `make ci` | the CI checks above |

`build/` is a work folder. It can be a link to a larger disk and is never
committed.

## Contents

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file (frozen) |
| `tb/`, `model/`, `tests/cases/` | testbench, bit-exact reference model, generated cases and the own checks' bad inputs |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/`, `scripts/`, `Makefile` | flow stages, ECO stages (`flow/eco*.tcl`) and the project's own checks |
| `signoff/` | sign-off configurations of the base and both revisions and the locked limits |
| `eco/` | the two revisions as patches of RTL, bench and model, and their design files |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | table of runs and the records of the runs that decided something |
