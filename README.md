# rbf_slice

`rbf_slice` is one slice of the receive beamformer of a 64-element phased-array
ultrasound receive ASIC. It delays the samples of its ADC channels through one
512x32 SRAM ring per channel, interpolates each channel to a fine delay for two
receive lines with four-tap polyphase FIRs, weights them with an apodization
gain, sums the channels in one adder tree per line and adds the result to the
24-bit partial sums from the slice to the west. It is closed in IHP SG13G2 at
120 MHz as a hard block that the chip top places eight times. The built slice
has 6 channels (CHANNELS = 6), the count within the accepted range of 6 to 10
that comes nearest the planned size of about 31,000 cells.

![routed slice](doc/layout.png)

The picture shows the routed slice of run 09-fast-corner-wires (die 3,609.90
x 721.98 um): the SRAM row along the south edge with the Metal5 straps over
it, the gaps between the SRAMs under placement blockages (orange), the
partial-sum band across the middle and the register-port logic in the centre
gap.

## Targets and results

Figures come from the runs named in the last column (records in `runs/`).

| target (Requirements, Targets) | limit | measured | run |
|---|---|---|---|
| core clock, setup, every mode, slow corner, extracted | 8.333 ns, slack at least 0 | +1.238 ns worst (func, slow); +3.526 ns in shift | 09-fast-corner-wires, sign-off |
| hold, every mode and corner | slack at least 0 | +0.020 ns worst (fast corner, both modes) | 09-fast-corner-wires, sign-off |
| setup at placement, func, slow, ideal clocks | within 5% of the period (-0.42 ns) | +0.46 ns | 08-extracted-estimate |
| throughput | at most 4.0 clocks per sample | 4.0 | bench `test=workload` |
| partial sum, west pin to east pin | at most 4 cycles | exactly 4 registers on every path | 09-fast-corner-wires, own latency check |
| size | about 31,000 cells | 31,184 at synthesis (31,178 counted by sign-off), 42,920 routed without fill (6 channels) | 09-fast-corner-wires |
| outline | 5:1, long side east-west, 46% at the start | die 3,609.90 x 721.98 um, 45.9% at the start | 09-fast-corner-wires |
| signal layers | Metal1 to Metal5, supply pins on TopMetal1, TopMetal2 empty | held | 09-fast-corner-wires, floorplan check and sign-off routing |
| static IR drop | 3% per rail | 0.04% VDD, 0.05% VSS (fed over every TopMetal1 pin) | 09-fast-corner-wires, sign-off |
| clock skew among registers, slow corner | 300 ps | 253 ps (placement parasitics) | 09-fast-corner-wires, clock report |
| SRAM clock lead, slow corner | about 0.7 ns | 0.661 to 0.708 ns | 09-fast-corner-wires, clock report |
| routing, LVS, antennas | no marker, no open or short, no violation | routed with 0 violations, LVS passed, no antenna violation | 09-fast-corner-wires, sign-off |
| slew, capacitance, port buffers | Liberty's limits, a buffer at every switching port | met | 09-fast-corner-wires, sign-off |
| DRC (kit deck) | no marker | no marker in the main, back-end, well and extra-rule decks (density rules not run) | 09-fast-corner-wires, sign-off |
| bench coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 99.8% lines, 99.6% branches; 30 of 30, 18 of 20 | bench runs of the function checks |

## Status

The base slice is built at full size with 6 channels and signed off:
`signoff run signoff/rbf_slice.toml` gave SIGNOFF PASS on the routed database
and GDS of run 09-fast-corner-wires (flow commit 44b8860, RTL commit
62861ac), in both modes (`func`, `shift`) at the slow, typical and fast
corners, with its figures in `runs/signoff.csv`. `signoff/pending` is empty.
`make signoff` in a fresh checkout then rebuilt the same placement, routed it
again (the detailed router at 8 threads does not repeat its wiring exactly),
and gave SIGNOFF PASS once more, with setup +1.238 ns and hold +0.020 ns, and
with every one of the project's own scripts passing. The lock check had
nothing to compare in that checkout. The decks' density
rules are not part of the run. The hand-off as a whole is not signed off,
since the two revisions are not applied yet.

The RTL is frozen at commit 62861ac (CHANNELS = 6). The frozen netlist gives
a die of 3,609.90 x 721.98 um and a core of 3,594.24 x 706.86 um, with a
utilization of 45.9% at the start (standard cells after scan replacement and
the six SRAMs over the core). From here on an RTL change needs a reason from a
report, a review or a failing test, and the two revisions are applied as ECOs
on the routed database. The first revision is sized at 222 added cells
(`runs/eco1-size.rst`). Neither revision has been applied yet.

The project's own scripts passed on the routed database of run 09: the
partial-sum latency, the floorplan and scan target check, the clock report,
the scan shift simulation through all eight chains (9,251 bits) and the
four-state simulation after reset. Each is also seen to fail on its case in
`tests/cases/`.

## Tools

The project needs the installed `signoff` command, which is its sign-off, and
Yosys (with `read_slang`), OpenROAD, OpenSTA, Verilator, Icarus Verilog,
KLayout, Python 3, GNU make and the IHP SG13G2 kit in `$PDK_ROOT`. Only
SIGNOFF PASS from `signoff run signoff/rbf_slice.toml` counts as signed off.

The test command is `make ci`, which `.ci/run` calls after checking the tools.
It runs, side by side, `signoff run signoff/rbf_slice.toml --only
lock,design,bench,coverage,mutants` and the flow at full size through global
placement and scan stitching (`make ci-place`, without the timing-driven and
routability-driven modes of the placer), the flow's own audit of constraints,
macros and supplies in both modes, the floorplan and scan target check
(`scripts/check_floorplan.tcl`) with its two failing cases, and `signoff run
--early` on the placed database. It ends with a line of passed and failed
parts.

## Building

| command | what it does |
|---|---|
| `make place` | synthesis, scan replacement, floorplan, pins, power grid, global placement, chains, detailed placement in `build/flow/` |
| `make report picture audit check-floorplan` | placed timing, layout picture, audit and floorplan check |
| `make ci` | the CI checks above |
| `make signoff` | the whole flow to GDS, then `signoff` and the project's own scripts |

`build/` is a work folder. It can be a link to a larger disk and is never
committed.

## Contents

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/`, `model/`, `tests/cases/` | testbench, bit-exact reference model, generated cases |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/`, `scripts/`, `Makefile` | flow stages and the project's own checks |
| `signoff/` | sign-off configuration, locked limits and open items |
| `eco/` | the two revisions as patches against `rtl/` |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | table of runs and the records of the runs that decided something |
