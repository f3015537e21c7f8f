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

![placed slice](doc/layout.png)

The picture shows the routed slice of run 06-first-route (die 3,591 x 718
um): the SRAM row along the south edge with the Metal5 straps over it, the
gaps between the SRAMs under placement blockages (orange), the partial-sum
band across the middle and the register-port logic in the centre gap.

## Targets and results

Figures come from the runs named in the last column (records in `runs/`).
The design is not signed off: no run of `signoff` has yet given SIGNOFF PASS.

| target (Requirements, Targets) | limit | measured | run |
|---|---|---|---|
| core clock, setup, func, slow corner, extracted | 8.333 ns, slack at least 0 | -0.572 ns, 13 endpoints (partial-sum relay to add stage) | 06-first-route, sign-off |
| hold, every mode and corner | slack at least 0 | met in func; -0.103 ns in shift on two scan inputs | 06-first-route, sign-off |
| setup at placement, func, slow, ideal clocks | within 5% of the period (-0.42 ns) | +0.713 ns | 05-six-channels |
| throughput | at most 4.0 clocks per sample | 4.0 | bench `test=workload` |
| partial sum, west pin to east pin | at most 4 cycles | exactly 4 registers on every path | 06-first-route, own latency check |
| size | about 31,000 cells | 31,210 at synthesis, 38,270 placed, 40,528 routed (6 channels) | 05-six-channels, 06-first-route |
| outline | 5:1, long side east-west, 46% at the start | die 3,591.0 x 718.2 um, 46.1% at the start | 05-six-channels |
| signal layers | Metal1 to Metal5, supply pins on TopMetal1, TopMetal2 empty | held | 06-first-route, floorplan check and sign-off routing |
| static IR drop | 3% per rail | 0.06% VDD, 0.04% VSS (fed over every TopMetal1 pin) | 06-first-route, sign-off |
| clock skew among registers, slow corner | 300 ps | 220 ps (placement parasitics) | 06-first-route, clock report |
| routing, LVS | no marker, no open or short | routed with 0 violations, LVS passed | 06-first-route, sign-off |
| antennas | no violation | 5 nets over the ratio of 200 | 06-first-route, sign-off |
| slew and capacitance | Liberty's limits | up to 541.9 fF against 300 on the partial-sum wires | 06-first-route, sign-off |
| DRC (kit deck) | no marker | no marker in the decks that ended; one of six tiles of the extra rules had not ended when the run was stopped | 06-first-route, sign-off |
| bench coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 99.8% lines, 99.6% branches; 30 of 30, 18 of 20 | bench runs of the function checks |

## Status

The slice is built at full size with 6 channels and routed once (run
06-first-route, flow commit a4b63ee, RTL commit 62861ac). In that run sign-off passed lock,
design, bench, coverage, mutants, gate simulation, size, structure,
equivalence, RTL match, placement, macros, grid, routing, LVS, power, static
drop, corners, parasitics, clocks, constraints, exceptions and SDC, and the
crossings entries were added after it and pass. The open items stand in
`signoff/pending` with their figures. Their main cause is that the flow's
wire estimate gave the 1.8 mm partial-sum wires a third of their extracted
capacitance, so placement repair left them undersized (runs 06 and 07). The
first revision is sized at 222 added cells (`runs/eco1-size.rst`). Neither
revision has been applied to a routed database yet, and the RTL is not frozen.

The project's own scripts passed on the routed database of run 06: the
partial-sum latency, the floorplan and scan target check, the scan shift
simulation through all eight chains and the four-state simulation after
reset. Each is also seen to fail on its case in `tests/cases/`.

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
