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

The picture shows the routed base of release 1.3 (drawn from the database of
run 29, which is byte for byte that of the build of record, run 30; die
3,609.90 x 721.98 um): the SRAM row along the south edge with the Metal5
straps over it, the gaps between the SRAMs under placement blockages
(orange), the partial-sum band across the middle and the register-port logic
in the centre gap. The revisions look the same at this scale.

## Targets and results

Figures come from the build of record of release 1.3, run 30
(`runs/30-release-build.rst`), one `make signoff` of a clean checkout of
commit 5700158, unless another run is named.

| target (Requirements, Targets) | limit | base | revision 1 | revision 2 |
|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS (29 passed) | SIGNOFF PASS (30 passed) | SIGNOFF PASS (30 passed) |
| release run (`signoff run --release`) | SIGNOFF PASS | SIGNOFF PASS (30 passed) | SIGNOFF PASS (31 passed) | SIGNOFF PASS (31 passed) |
| `power_mw` at the workload (goal of this release) | at most 66.0 | 60.48 | 60.56 | 60.51 |
| `cell_area_um2` (goal of this release) | at most 790,000 | 784,733 | 787,814 | 785,143 |
| setup, every mode, slow corner, extracted, 5% OCV | slack at least 0 | +1.512 ns | +1.279 ns | +1.015 ns |
| hold, every mode and corner | slack at least 0 | +0.020 ns (fast) | +0.034 ns (fast) | +0.020 ns (fast) |
| throughput | at most 4.0 clocks per sample | 4.0 | 4.0 | 4.0 |
| partial sum, west pin to east pin | at most 4 cycles | exactly 4 registers on every path | 4 | 4 |
| size | about 31,000 cells | 28,649 at synthesis; 37,318 placed, sign-off's count | 28,853 at synthesis; 37,571 placed | 28,648 at synthesis; 37,346 placed |
| outline | 5:1, 46% at the start, fixed at RTL freeze (die 2,606,200 to 2,606,300 um2) | die 3,609.90 x 721.98 um (2,606,276 um2), 45.2% at the start; outline, pins, pin order and SRAM places equal to release 1.1's (`make pin-compare`, 0 differences) | same outline and pins (0 differences) | same outline and pins (0 differences) |
| ECO size (frozen check) | at most 300 instances added or moved | | 249 added (39 of them delay cells for hold), 0 moved | 27 added (1 delay cell for hold), 0 moved |
| REVISION in CONFIG bits 15:8 (interface specification) | own value for each revision | 0x01 | 0x02, by two moved pins and no added cell | 0x03, by one moved pin and no added cell |
| frozen SRAMs, pins, clock tree, grid | unchanged | | held (sign-off `frozen`, `scripts/frozen_compare.tcl`) | held (sign-off `frozen`, `scripts/frozen_compare.tcl`) |
| equivalence to the changed RTL | proved | `equiv` and `rtl` proved | `equiv` against the patched synthesis and `rtl` proved; own sequential proof (`make rtl-equiv`) equivalent, its bad case refuted | `equiv` and `rtl` proved |
| signal layers | Metal1 to Metal5, supply pins on TopMetal1, TopMetal2 empty | held | held | held |
| static IR drop | 3% per rail, shared with the top | 0.035% (fed over every TopMetal1 strap) | 0.035% | 0.035% |
| routing, DRC, LVS, antennas | no violation, no marker | 0, 0 (862 rules; density rules not run), LVS passed, 0 | 0, 0, passed, 0 | 0, 0, passed, 0 |
| slew, capacitance, fanout, port buffers | Liberty's limits | met | met | met |
| bench coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 99.82%, 99.55%; 100%, 90% control | 99.82%, 99.55%; 100%, 90% | 99.82%, 99.55%; 100%, 90% |
| clock skew among registers, slow corner (plan) | 300 ps | 472 ps on sign-off's extracted SPEF (own clock report): missed, pending | 460 ps: missed, pending | 470 ps: missed, pending |
| SRAM clock lead, slow corner (plan) | 0.5 to 0.9 ns (about 0.7) | 0.669 to 0.919 ns (extracted): channel 3 missed, pending | 0.672 to 0.915 ns: missed, pending | 0.670 to 0.918 ns: missed, pending |
| routing usage along the SRAM row | no overflow | 0 overflow; at the SRAM pin edge 83.1% (Metal2) and 80.8% (Metal3) of the router's grid with obstacles counted, against 84.4% and 78.0% in release 1.2 (`runs/29-release-build.rst`) | | |

## Status

Release 1.3 is the build of run 30 (`runs/30-release-build.rst`): one `make
signoff` of a clean checkout of commit 5700158 built the base from the RTL to
GDS and both revisions from that base, and gave SIGNOFF PASS on all three
configurations, with both goals of this release met on all three.
`signoff run --release` ran on the databases of the first build of run 30
(commit 4d73308), which are byte for byte those of the build of record, and
gave SIGNOFF PASS on all three, with `lock`, `goals` and `record` passed.
The project's own scripts (partial-sum latency, floorplan and scan check, pin
compare against release 1.1, scan shift through every chain, four-state
simulation after reset, power breakdown, and for the revisions the frozen
compare) pass on all three databases, and each fails on its case in
`tests/cases/`. The own clock report fails on all three, on the plan's skew
and one SRAM's clock lead, which stand in `signoff/pending` (below), so the
`make signoff` of run 30 ended with an error from that report alone.
`make views` wrote the hand-off views of all three from the same databases
as the release runs.

Release 1.2 (run 25) rebuilds from commit b77c039, release 1.1 (run 21)
from commit c526d51.

Changes from release 1.2:

- Third netlist freeze. The windows, the focus units and the apodization
  stages take their clock through `rbf_clock_gate`, each stage with its own
  enable, and lost their hold multiplexers; the partial-sum stages, the trees
  and the truncation stage stay ungated (design review, rows P1 and P2). The
  model, the locked testbench and the revisions' patches are unchanged
  (`runs/28-gated-base.rst`). The floorplan holds the frozen outline by a
  row count (187), since the smaller netlist would have given 185 rows.
- Tie cells are shared: at most 7 pins a cell within 50 um, found by query
  after global placement (797 cells for 4,861 pins, none of them full, so
  that the ECO stages can take one more pin; design review, row P3).
- The clock tree has leaves of 8 sinks, and of 6 at the ECO sites (a sink
  moves only between leaves of one clock source, or a leaf is split); its
  branches are balanced towards a fixed target with a measured buffer
  delay; the root buffer is 8x, where the builder had put its 16x buffer on
  969 levels.
- Downsizing for power outside the ECO endpoint cones and the clock tree
  (design review, row P4).
- The ECO stages skip full tie nets and mend hold for up to three rounds;
  revision 1 keeps, after its third route, touched inputs that hold the
  flow's 0.02 ns margin.
- `make power-breakdown` (power by group against sign-off's figure) and
  `scripts/cell_origin.tcl` (cell area by origin), with the before-and-after
  table in `runs/29-release-build.rst`: 72.00 to 60.48 mW, 830,164 to
  784,733 um2 of standard cells, clock network 20.62 to 18.06 mW.
- `make signoff` runs the own checks one at a time (run 30).

Netlist freeze was declared a third time on the base of release 1.3 (RTL of
commit 16c62da), because the clock gates change the netlist (specification,
section Netlist freeze). The revisions start from the base database that the
same `make` run builds.

Open items of release 1.3, listed here:

- The plan's clock skew among registers (300 ps) and SRAM clock lead (0.5 to
  0.9 ns) are missed on the extracted wires: 0.472 ns and 0.919 ns (channel
  3) on the base. Sign-off's own clock checks, setup and hold pass. Three
  attempts in the clock tree stage missed (`runs/28-gated-base.rst`; best
  0.373 ns with 16x buffers above the leaves, at 805,265 um2). The cause is
  that the clock tree stage balances the 171 clock gates' branches on the
  placement estimate, which is -0.10 to +0.17 ns off their extraction. A
  fourth attempt, a balance on the extracted wires after routing (`make
  clock-balance`, not part of the release build), met both on the
  same base in a trial (`runs/31-clock-balance.rst`): skew 0.254 ns and SRAM
  leads 0.671 to 0.858 ns on its extraction, sign-off's setup +1.478 ns, hold
  +0.023 ns, clock checks passed and 60.74 mW, with 86 buffers added and 5
  removed. It came after the build of record had started, so it is not in
  release 1.3; adopting it means a new base, both revisions made again and a
  full `make signoff`.
- Base hold at the fast corner is +0.020 ns (release 1.2: +0.066), on the
  product to truncation paths, where the gated product register is clocked
  0.22 ns early; with the kit's Liberty in the view session the same path
  holds by -0.000 ns (under half a picosecond short) in the base and in
  revision 2. Revision 2's setup fell to +1.015 ns (1.235 in release 1.2).
- The flow and the hand-off Liberty models use the kit's standard-cell
  Liberty (revision 0.1.4), while sign-off times with an older copy
  (revision 0.1.3). The kit's input capacitance ranges lengthen chains of
  small gates. On release 1.1's views, fast-corner hold read 0.016 ns worse
  in the view sessions, the `reg_req` setup arc of the models 0.143 ns longer,
  and revision 2's flag path 0.272 ns worse than at sign-off
  (`runs/10-hand-off-views.rst`, `runs/20-view-timing.rst`).
- The block draws no density fill, and the chip top fills over it (integration
  notes, section Density fill). The kit's density rules were last run on
  release 1.2's base (`runs/22-new-base.rst`): the global minimum of Activ
  (31.60% of 35%), Metal1 to Metal5 (24.96%, 12.12%, 16.33%, 11.77%, 9.49% of
  35%) and TopMetal2 (0%, which belongs to the top) not reached, with the
  SRAMs' own shapes counted. They were not run on release 1.3.
- The blocked SRAM side gaps and ends (0.21 mm2, 8% of the core) still have
  no rows; the goals were met without them.
- The release runs leave out the kit's extra DRC rules (a release of over
  10,000 cells); run 30's sign-off runs ran them (862 rules) and passed.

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
| `make power-breakdown` | power at the workload by group (clock network, registers by unit, logic, SRAMs, leakage) on a final database, against sign-off's `power_mw`, from a sign-off run's SPEF and activity (`POWER_RUN`, default `build/signoff/full`) |
| `make clock-balance` | trial stage, not part of the release build: the clock balance on extracted wires as an ECO on the routed base, to GDS in `build/balance/final/` (`runs/31-clock-balance.rst`) |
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
