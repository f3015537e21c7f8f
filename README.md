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

The picture shows the routed base of the build of record (run 15, die 3,609.90
x 721.98 um), which runs 17 and 21 rebuilt byte for byte: the SRAM row
along the south edge with the Metal5 straps over it, the gaps between the SRAMs
under placement blockages (orange), the partial-sum band across the middle and
the register-port logic in the centre gap. The revisions look the same at this
scale.

## Targets and results

Figures come from the build of record of release 1.1, run 21
(`runs/21-release-build.rst`), one `make signoff` of a clean checkout of
commit c526d51, unless another run is named. Its base databases are byte for
byte those of runs 15 and 17.

| target (Requirements, Targets) | limit | base | revision 1 | revision 2 |
|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS (29 passed) | SIGNOFF OPEN, 29 passed, `rtl` open as a fault of the command | SIGNOFF PASS (30 passed) |
| release run (`signoff run --release`) | SIGNOFF PASS | SIGNOFF PASS (30 passed) | SIGNOFF FAIL, `rtl` only (30 passed) | SIGNOFF PASS (31 passed) |
| setup, every mode, slow corner, extracted, 5% OCV | slack at least 0 | +1.433 ns | +1.427 ns | +0.969 ns |
| hold, every mode and corner | slack at least 0 | +0.050 ns (fast) | +0.050 ns (fast) | +0.051 ns (fast) |
| throughput | at most 4.0 clocks per sample | 4.0 | 4.0 | 4.0 |
| partial sum, west pin to east pin | at most 4 cycles | exactly 4 registers on every path | 4 | 4 |
| size | about 31,000 cells | 31,178 at synthesis; 42,789 placed, sign-off's count (`runs/10-size.rst` breaks the routed cells down) | 31,403 at synthesis; 42,999 placed | 31,181 at synthesis; 42,818 placed |
| outline | 5:1, 46% at the start, fixed at RTL freeze (die 2,606,200 to 2,606,300 um2) | die 3,609.90 x 721.98 um (2,606,276 um2), 45.9% at the start | same outline | same outline |
| ECO size (frozen check) | at most 300 instances added or moved | | 210 added, 0 moved, 0 removed, 0 resized, 9,020 nets rerouted | 29 added, 0 moved, 0 removed, 0 resized, 8,247 nets rerouted |
| REVISION in CONFIG bits 15:8 (interface specification) | own value for each revision | 0x01 | 0x02, by two moved pins and no added cell | 0x03, by one moved pin and no added cell |
| frozen SRAMs, pins, clock tree, grid | unchanged | | held (sign-off `frozen`, `scripts/frozen_compare.tcl`) | held (sign-off `frozen`, `scripts/frozen_compare.tcl`) |
| equivalence to the changed RTL | proved | proved against the RTL | `equiv` proved against the patched synthesis; `rtl` open; own sequential proof (`make rtl-equiv`) equivalent (see Status) | `equiv` and `rtl` proved |
| signal layers | Metal1 to Metal5, supply pins on TopMetal1, TopMetal2 empty | held | held | held |
| static IR drop | 3% per rail, shared with the top | 0.047% (fed over every TopMetal1 strap) | 0.047% | 0.049% |
| routing, DRC, LVS, antennas | no violation, no marker | 0, 0 (density rules not run), LVS passed, 0 | 0, 0, passed, 0 | 0, 0, passed, 0 |
| slew, capacitance, fanout, port buffers | Liberty's limits | met | met | met |
| bench coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 99.82%, 99.57%; 100%, 90% control | 99.82%, 99.57%; 100%, 90% | 99.82%, 99.58%; 100%, 90% |
| clock skew among registers, slow corner (plan) | 300 ps | 267 ps on sign-off's extracted SPEF (own clock report) | 271 ps | 270 ps |
| SRAM clock lead, slow corner (plan) | about 0.7 ns | 0.684 to 0.829 ns (extracted) | 0.683 to 0.827 ns | 0.683 to 0.833 ns |
| routing usage along the SRAM row | no overflow | 0 overflow; SRAM pin edge at 32% (Metal2) and 49% (Metal3) of global-route capacity, the band at 57% and 57% (`runs/10-routing-usage.rst`) | | |

## Status

Release 1.1 is the build of run 21 (`runs/21-release-build.rst`): one `make
signoff` of a clean checkout of commit c526d51 rebuilt the base from the RTL
to GDS, byte for byte as release 1.0, and both revisions from that base.
`signoff run` gave SIGNOFF PASS on `signoff/rbf_slice.toml` and
`signoff/rbf_slice_eco2.toml`, and `signoff run --release` on the same
databases gave SIGNOFF PASS on the base (30 passed) and on revision 2 (31
passed). The base and revision 2 are signed off. Revision 1 is delivered
from the same build but is not signed off (below). The project's own scripts
(partial-sum latency, floorplan and scan check, clock report at both corners
on extracted wires, scan shift through every chain, four-state simulation
after reset, and for the revisions the frozen compare) pass on all three
databases, and each fails on its case in `tests/cases/`. `make views` wrote
the hand-off views of all three from the same build.

Changes from release 1.0 (run 17, commit d960ccf):

- Each revision has its own REVISION byte in CONFIG, 0x02 for revision 1 and
  0x03 for revision 2, in its patch (RTL, model and bench) and in its ECO
  stage, which moves read-multiplexer pins to the existing decode and tie
  nets and adds no cell (`runs/18-revision-value.rst`). Each revision's bench
  reads CONFIG after reset and after a core reset, and a revision with the
  base value fails it (`make revision-bad`).
- The cause of the `rtl` item's draw dependence was found and is given in its
  pending row (`runs/19-rtl-draws.rst`).
- Revision 2's view timing was read against sign-off's and explained
  (`runs/20-view-timing.rst`); the views are unchanged.
- The integration notes say that the chip top fills the block, where, and
  which densities the block leaves to it.
- The base, its RTL, flow and databases are unchanged.

Netlist freeze was declared on the base of run 13 (RTL of commit 62861ac).
After it, the clock tree stage was changed to meet the skew goal
(`runs/14-clock-skew.rst`): the clock wires of the placement estimate now
carry the extracted values, registers on trunk nets are delayed at their own
pins, and SRAM clocks are tapped within 500 um. The synthesis netlist and the
placement are unchanged, and the revisions start from the base database that
the same `make` run builds.

Revision 1 is not signed off. Every check but `rtl` passes, including
`equiv` against the synthesis of the patched RTL, the frozen check and the
revision's gate-level bench; its release run gives SIGNOFF FAIL with 30
passed and `rtl` failed, since a release accepts no open item. The `rtl`
check reports 1,463 registers that differ from the revision's RTL and writes
no counterexample. Its verdict follows the draw of sampled points on
unchanged databases, and the signed-off base and revision 2 fail it the same
way under other draws. Every failing draw lists the register port's state
machine `u_regport.stage`, which synthesis recodes to one-hot under the RTL's
register names, and the 43 registers that read it, while every passing draw
proves all of them; the two machines correspond one to one from reset
(`runs/19-rtl-draws.rst`). The check's help counts recoded machines among
what it handles without a setting, so the item stands in `signoff/pending` as
a fault of the command. In its place stands the project's own sequential
equivalence proof (`make rtl-equiv`, `scripts/rtl_equiv.tcl`), which found
revision 1's netlist equivalent to its RTL from the reset state (592 s in
run 21), and fails on the netlist with one gate of the change inverted (`make
rtl-equiv-bad`, counterexample at step 20). The proof did not decide revision
1's RTL against the base netlist within its 20 minutes.

Open items, each in `signoff/pending` or listed here:

- `rbf_slice_eco1:rtl`, above.
- Revision 1 is released unsigned: its release run fails on that item only.
- Synthesis recodes the register port's state machine; a later base revision
  synthesized without state recoding would keep the RTL's encoding, which the
  `rtl` check pairs by name (`runs/19-rtl-draws.rst`).
- The flow and the hand-off Liberty models use the kit's standard-cell
  Liberty (revision 0.1.4), while sign-off times with an older copy
  (revision 0.1.3). The kit's input capacitance ranges lengthen chains of
  small gates: fast-corner hold reads 0.016 ns worse in the view sessions, the `reg_req`
  setup arc of the models 0.143 ns longer, and revision 2's flag path 0.272
  ns worse than at sign-off (`runs/10-hand-off-views.rst`,
  `runs/20-view-timing.rst`).
- The block draws no density fill, and the chip top fills over it (integration
  notes, section Density fill). The kit's density rules, run once on the base
  of run 15 (`runs/16-release-runs.rst`), find the global minimum of Activ
  (31.6% of 35%), Metal1 to Metal5 (25.0%, 12.2%, 16.4%, 11.9%, 9.6% of 35%)
  and TopMetal2 (0%, which belongs to the top) not reached, with the SRAMs'
  own shapes counted. Their 800 um coverage windows do not fit the 722 um
  high die and are judged only on the chip. Sign-off's drc does not run these
  rules unless asked.
- Area to recover in a later revision: 4,861 tie cells, one for each tied pin
  (about 30,900 um2 if shared by eight), and the blocked SRAM side gaps and
  ends (0.21 mm2, 8% of the core).
- The release runs leave out the kit's extra DRC rules (a release of over
  10,000 cells); run 21's sign-off runs ran them and passed.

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
| `signoff/` | sign-off configurations of the base and both revisions, locked limits and open items |
| `eco/` | the two revisions as patches of RTL, bench and model, and their design files |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | table of runs and the records of the runs that decided something |
