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

The picture shows the routed base of release 1.4 (drawn from the final
database of the base, byte for byte that of the build of record, run 32; die
3,609.90 x 721.98 um): the SRAM row along the south edge with the Metal5
straps over it, the gaps between the SRAMs under placement blockages
(orange), the partial-sum band across the middle and the register-port logic
in the centre gap. The revisions look the same at this scale.

## Targets and results

Figures come from the build of record of release 1.4, run 32
(`runs/32-reset-repair.rst`), one `make signoff` of a clean checkout of
commit adbd7c1, unless another run is named.

| target (Requirements, Targets) | limit | base | revision 1 | revision 2 |
|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS (28 passed) | SIGNOFF PASS (29 passed) | SIGNOFF PASS (29 passed) |
| release run (`signoff run --release`) | SIGNOFF PASS | SIGNOFF PASS (30 passed) | SIGNOFF PASS (31 passed) | SIGNOFF PASS (31 passed) |
| `power_mw` at the workload (goal) | at most 66.0 | 58.92 | 58.98 | 58.96 |
| `cell_area_um2` (goal) | at most 790,000 | 779,002 | 781,852 | 779,452 |
| setup, every mode, slow corner, extracted, 5% OCV | slack at least 0 | +1.347 ns | +1.339 ns | +0.874 ns |
| hold, every mode and corner | slack at least 0 | +0.039 ns (fast) | +0.048 ns (fast) | +0.044 ns (fast) |
| throughput | at most 4.0 clocks per sample | 4.0 | 4.0 | 4.0 |
| partial sum, west pin to east pin | at most 4 cycles | exactly 4 registers on every path | 4 | 4 |
| size | about 31,000 cells | 28,664 at synthesis; 27,604 placed without buffers and ties, sign-off's count | 28,843; 27,785 | 28,573; 27,519 |
| outline | 5:1, 46% at the start, fixed at RTL freeze (die 2,606,200 to 2,606,300 um2) | die 3,609.90 x 721.98 um (2,606,276 um2), 45.2% at the start; outline, pins, pin order and SRAM places equal to release 1.1's (`make pin-compare`, 0 differences) | same outline and pins (0 differences) | same outline and pins (0 differences) |
| ECO size (frozen check) | at most 300 instances added or moved | | 232 added (22 of them delay cells for hold), 0 moved | 28 added (1 delay cell for hold), 0 moved |
| REVISION in CONFIG bits 15:8 (interface specification) | own value for each revision | 0x01 | 0x02, by two moved pins and no added cell | 0x03, by one moved pin and no added cell |
| frozen SRAMs, pins, clock tree, grid | unchanged | | held (sign-off `frozen`, `scripts/frozen_compare.tcl`) | held (sign-off `frozen`, `scripts/frozen_compare.tcl`) |
| equivalence to the changed RTL | proved | `equiv` and `rtl` proved | `equiv` against the patched synthesis and `rtl` proved; own sequential proof (`make rtl-equiv`) equivalent, its bad case refuted | `equiv` and `rtl` proved |
| signal layers | Metal1 to Metal5, supply pins on TopMetal1, TopMetal2 empty | held | held | held |
| static IR drop | 0.5% per rail, the block's share of 3% | VDD 0.028%, VSS 0.036% (fed over every TopMetal1 strap) | 0.028%, 0.036% | 0.028%, 0.036% |
| routing, DRC, LVS, antennas | no violation, no marker | 0, 0 (862 rules; density rules not in sign-off's run), LVS passed, 0 | 0, 0, passed, 0 | 0, 0, passed, 0 |
| slew, capacitance, fanout, port buffers | Liberty's limits | met; clock slew 110.7 ps (limit 150) | met; 108.0 ps | met; 108.8 ps |
| bench coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 99.82%, 99.56%; 100%, 90% control | 99.82%, 99.56%; 100%, 90% | 99.82%, 99.56%; 100%, 90% |
| SRAM controls (A_MEN, A_WEN, A_REN) | from registers without asynchronous clear or set (`make macro-controls`) | 18 pins of 6 macros, 0 failures | 0 failures | 0 failures |
| clock skew among registers, slow corner (plan) | 300 ps | 309 ps on sign-off's extracted SPEF (own clock report): missed, pending | 291 ps: met | 273 ps: met |
| SRAM clock lead, slow corner (plan) | 0.5 to 0.9 ns (about 0.7) | 0.591 to 0.827 ns (extracted): met | 0.585 to 0.830 ns: met | 0.587 to 0.826 ns: met |
| routing along the SRAM row | no overflow | 0 overflow at global route on every layer | | |

## Status

Release 1.4 is the build of run 32 (`runs/32-reset-repair.rst`): one `make
signoff` of a clean checkout of commit adbd7c1 built the repaired base from
the RTL to GDS and both revisions from that base, and gave SIGNOFF PASS on all
three configurations, with both goals met on all three. Sign-off's `lock` was
not applicable in that checkout, which had no locked set beside it to compare.
`signoff run --release` ran on the same databases (byte for byte, `md5sum`;
the base's GDS came from a flow run of the same tree and differs from the
build's only in the dates of its library and structure headers), with the
figures that the build recorded in `runs/signoff.csv`, and gave
SIGNOFF PASS on all three, with `lock`, `goals` and `record` passed. The
project's own scripts (SRAM control check, partial-sum latency, floorplan
and scan check, pin compare against release 1.1, scan shift through every
chain, four-state simulation after reset, power breakdown, and for the
revisions the frozen compare) pass on all three databases, and each fails on
its case in `tests/cases/`. The own clock report passes on both revisions and
fails on the base, on the plan's skew among registers alone (0.309 ns
against 300 ps), which stands in `signoff/pending` (below), so the `make
signoff` of run 32 ended with an error from that report alone. The sequential
equivalence proof of revision 1 (`make rtl-equiv`) passed and its bad case
failed.
`make views` wrote the hand-off views of all three from the same databases.

Release 1.3 (run 30) rebuilds from commit 6d7f5c1, release 1.2 (run 25) from
commit b77c039, release 1.1 (run 21) from commit c526d51.

Changes from release 1.3:

- Fourth netlist freeze (RTL of commit 0f273bd; specification, section
  Netlist freeze). The register port's front end keeps a record, without
  reset, of an acknowledge that it has sampled with `reg_req` high, and takes
  or answers no request until it samples `reg_req` low, so no reset lets an
  acknowledged request be performed or acknowledged again. A port reset
  clears `reg_ack` but leaves a request taken before it standing at the core,
  so the access is performed once and acknowledged once after the release.
  The interface specification, sections Resets and Concurrent events, states
  this, and the design review adds rows X1 to X3. The bench's
  `+test=handshake_reset` run has 39 new trials of requests held through a reset,
  all of which fail on release 1.3's RTL.
- The SRAM enable, write and read registers have no reset, so a core reset
  changes A_MEN, A_WEN and A_REN only at clock edges. `make macro-controls`
  checks the netlist for it, in CI on the placed database and in `make
  signoff` on each routed one; it reports 18 failures on the netlist of
  release 1.3's RTL.
- The clock tree stage puts an 8x clock buffer beside a clock gate that
  drives at most a cluster of registers when the farthest of them lies over
  250 um away (two focus-unit carry gates on the base, at 355 and 315 um):
  the tree builder buffers no such net, and the first layout of the repaired
  RTL read a clock slew of 227 ps against 150 there (run 32).
- Sign-off holds the static IR drop to the block's share of the 3% per rail,
  0.5% (integration notes, section Supplies).
- The interface specification gives CHANNELS a default of 6 and a range of 6
  to 8, as the specification and the design review do; the specification's
  window rule holds for an output only when every earlier output's lag is in
  range; CHAIN_HEAD acts from clock A+2 in both documents.

`make clock-balance`, the trial balance on extracted wires after routing
(`flow/clock_balance.tcl`, run 31), stays in the tree outside the build and
CI. It ran at commit 7e7668d on the base of release 1.3 and was not run on
release 1.4's base.

Open items of release 1.4, listed here:

- The plan's clock skew among registers (300 ps) is missed on the base's
  extracted wires by 9 ps (0.309 ns, slow corner); the revisions meet it
  (0.291 and 0.273 ns), and the SRAM clock leads lie within 0.5 to 0.9 ns on
  all three. Sign-off's own clock checks, setup and hold pass. Three
  attempts in the clock tree stage missed in run 28 (best 0.373 ns at
  805,265 um2), and the trial balance on extracted wires met it on release
  1.3's base (0.254 ns, run 31) but is not part of the build.
- Hold at the fast corner is +0.039 ns in the base, on the path from channel
  4's write data register into its SRAM's A_DIN, whose clock leads the
  registers. With the kit's Liberty in the view sessions the base reads fast
  hold +0.02 ns and the revisions +0.03 ns. Revision 2's setup is +0.874 ns,
  on its overflow flag path (release 1.3: +1.015 ns).
- The flow and the hand-off Liberty models use the kit's standard-cell
  Liberty (revision 0.1.4), while sign-off times with an older copy
  (revision 0.1.3). The kit's input capacitance ranges lengthen chains of
  small gates. On release 1.1's views, fast-corner hold read 0.016 ns worse
  in the view sessions, the `reg_req` setup arc of the models 0.143 ns longer,
  and revision 2's flag path 0.272 ns worse than at sign-off
  (`runs/10-hand-off-views.rst`, `runs/20-view-timing.rst`).
- The block draws no density fill, and the chip top fills over it
  (integration notes, section Density fill). The kit's density rules ran
  once on release 1.4's base, outside the build, by sign-off's `drc` check
  from a scratch copy of `signoff/rbf_slice.toml` with the density rules
  (run 32): the global minimums of Activ (31.21% of 35%), Metal1 to Metal5
  (24.49%, 12.06%, 16.22%, 11.76%, 9.56% of 35%) and TopMetal2 (0%, which
  belongs to the top) are not reached, with the SRAMs' own shapes counted;
  every other rule of that run passed. The revisions were not run for
  density.
- The blocked SRAM side gaps and ends (0.21 mm2, 8% of the core) still have
  no rows; the goals were met without them.
- The release runs leave out the kit's extra DRC rules (a release of over
  10,000 cells); run 32's sign-off runs ran them (862 rules) and passed.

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
macros and supplies in both modes, the floorplan and scan target check and
the SRAM control check with their failing cases, and `signoff run --early` on the placed database; and each
revision's patched tree with `signoff run signoff/rbf_slice_<revision>.toml
--only lock,design,bench`. It ends with a line of passed and failed parts.

## Building

| command | what it does |
|---|---|
| `make place` | synthesis, scan replacement, floorplan, pins, power grid, global placement, chains, detailed placement in `build/flow/` |
| `make gds` | the base to GDS in `build/flow/final/` |
| `make eco1`, `make eco2` | the revision's patched tree, its synthesis and its ECO stage on the base database of the same build, to GDS in `build/eco1/final/` or `build/eco2/final/` |
| `make signoff` | the base and both revisions to GDS, `signoff` on each of the three configurations, and the project's own scripts on each |
| `make macro-controls` | each SRAM's A_MEN, A_WEN and A_REN driven, through buffers at most, by a register without an asynchronous clear or set, on `$(BUILD)/$(AUDIT_STAGE)` (`make macro-controls-bad` runs its failing case) |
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
