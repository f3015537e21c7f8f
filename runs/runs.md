# Runs

| run | commit | stage reached | WNS (ns) | TNS (ns) | hold | overflow | DRC count | area (um2) | cells |
|---|---|---|---|---|---|---|---|---|---|
| 01-abc-mapping | RTL before d3d56a4 | synthesis of rbf_channel | +3.13 (no wires) | 0 | not run | not run | not run | 88,288 | 4,876 |
| 02-first-placement, density 0.62 | c64eb72, RTL 659c280 | detailed placement | +0.894 | 0 | not run | not run | not run | 962,637 | 51,482 |
| 02-first-placement, 0.45 and band | 6815c32, RTL 659c280 | detailed placement | +0.867 | 0 | not run | not run | not run | 962,269 | 51,445 |
| 03-ci-audit, before | 6815c32, RTL 98a7648 | global placement, audit failed | not judged | not judged | not run | not run | not run | not measured | not measured |
| 03-ci-audit, after | 43ee348, RTL 98a7648 | global placement (ci) | not judged | not judged | not run | not run | not run | 889,671 at the start | 41,371 at synthesis |
| 04-placed-func | acdeecd, RTL 98a7648 | detailed placement | +0.024 | 0 | not run | not run | not run | 958,852 | 50,871 |
| 05-six-channels | 39d3003, RTL 62861ac | detailed placement | +0.713 | 0 | not run | not run | not run | 731,798 | 38,270 |
| 06-first-route, after the tree | a4b63ee, RTL 62861ac | clock tree and repair | +0.57 | 0 | +0.05 (fast) | not run | not run | not measured | not measured |
| 06-first-route, global route | a4b63ee, RTL 62861ac | global route | +0.11 | 0 | +0.03 (fast) | 0 | not run | not measured | not measured |
| 06-first-route, sign-off | a4b63ee, RTL 62861ac | GDS, signoff run | -0.572 | -1.877 | -0.103 (shift, slow) | 0 | 0 router violations, 0 deck markers so far (1 extra tile not ended) | 790,725 | 40,528 |
| 07-extracted-wires | 0044cf7 and the changes in its record | clock tree, stopped | -0.09 (placement) | -0.09 | not run | not run | not run | not measured | not measured |
| 08-extracted-estimate, placement | 720ed6f, RTL 62861ac | detailed placement | +0.46 | 0 | not run | not run | not run | not measured | not measured |
| 08-extracted-estimate, sign-off | 720ed6f, RTL 62861ac | GDS, signoff run (decks stopped) | met (figure not kept) | 0 | -0.085 (fast, SRAM inputs) | 0 | not judged | 830,817 | 42,673 |
| 09-fast-corner-wires, global route | 44b8860, RTL 62861ac | global route | +0.13 | 0 | +0.09 (fast) | 0 | not run | not measured | not measured |
| 09-fast-corner-wires, sign-off | 44b8860, RTL 62861ac | GDS, signoff run, SIGNOFF PASS | +1.238 | 0 | +0.020 (fast) | 0 | 0 markers | 834,809 | 42,920 |
| 10-repeatability, detailed route again | 44b8860, RTL 62861ac | detailed route (3 threads) of run 09's global route | not timed | | | 0 | 0 router violations | | identical database to run 09 |
| 11-revision-1, development | 3ab8740 on the base of run 09 | ECO stage, sign-off (stopped) | met | 0 | met | 0 | 8,615 Metal2 minimum-area faults (patches lost) | | 210 added |
| 13-release-build, base | 1c929e4, RTL 62861ac | GDS, signoff run, SIGNOFF PASS | +1.237 | 0 | +0.020 (fast) | 0 | 0 markers | 834,809 | 42,920 |
| 13-release-build, revision 1 | 1c929e4 | ECO stage, GDS, signoff run, SIGNOFF FAIL on rtl only | +1.243 | 0 | +0.022 (fast) | 0 | 0 markers | 837,302 | 43,130 (210 added, 0 moved) |
| 13-release-build, revision 2, first | 1c929e4 | ECO stage, GDS, signoff run (stopped) | met | 0 | met | 0 | not run | | 29 added, 0 moved; fanout 9 at 4 pins, equiv and gatesim failed |
| 13-release-build, revision 2, second | aacd09d | ECO stage, GDS, signoff run (stopped) | met | 0 | met | 0 | not run | | 30 added; fanout 9 at a reset buffer |
| 13-release-build, revision 2, third | 800439e | ECO stage, GDS, signoff run, SIGNOFF PASS | +1.166 | 0 | +0.022 (fast) | 0 | 0 markers | 835,270 | 42,953 (33 added, 0 moved) |
| 14-clock-skew, builds a to d | 3ea09f1 and earlier working copies | GDS, own extraction and clock report | +1.30 to +1.49 | 0 | +0.01 to +0.04 (fast, kit Liberty) | 0 | not run | not measured | skew 0.374, 0.297, 0.264, 0.267 ns |
| 15-release-build, base | 3ea09f1, RTL 62861ac | GDS, signoff run, SIGNOFF PASS | +1.433 | 0 | +0.050 (fast) | 0 | 0 markers | 832,523 | 29,856 without buffers and ties |
| 15-release-build, revision 1 | 3ea09f1 | ECO stage, GDS, signoff run, SIGNOFF OPEN (rtl) | +1.431 | 0 | +0.048 (fast) | 0 | 0 markers | 835,016 | 210 added, 0 moved |
| 15-release-build, revision 2 | 3ea09f1 | ECO stage, GDS, signoff run, SIGNOFF PASS | +0.990 | 0 | +0.053 (fast) | 0 | 0 markers | 832,926 | 29 added, 0 moved |
| 16-release-runs, base | databases of run 15 | signoff run --release, SIGNOFF PASS (30 passed); make views | +1.433 | 0 | +0.050 (fast) | 0 | 0 markers (extra rules left out) | 832,523 | as run 15 |
| 16-release-runs, revision 1 | databases of run 15 | signoff run --release, SIGNOFF FAIL (rtl only); rtl under seven draws; make views | +1.431 | 0 | +0.048 (fast) | 0 | 0 markers (extra rules left out) | 835,016 | 210 added, 0 moved |
| 16-release-runs, revision 2 | databases of run 15 | signoff run --release, SIGNOFF PASS (31 passed); make views | +0.990 | 0 | +0.053 (fast) | 0 | 0 markers (extra rules left out) | 832,926 | 29 added, 0 moved |
| 17-release-build, base | d960ccf, RTL 62861ac | GDS, signoff run SIGNOFF PASS, signoff run --release SIGNOFF PASS | +1.433 | 0 | +0.050 (fast) | 0 | 0 markers | 832,523 | databases identical to run 15 |
| 17-release-build, revision 1 | d960ccf | ECO stage, GDS, signoff run SIGNOFF OPEN (rtl), --release SIGNOFF FAIL (rtl), make rtl-equiv PASS | +1.431 | 0 | +0.048 (fast) | 0 | 0 markers | 835,016 | 210 added, 0 moved |
| 17-release-build, revision 2 | d960ccf | ECO stage, GDS, signoff run SIGNOFF PASS, --release SIGNOFF PASS | +0.990 | 0 | +0.053 (fast) | 0 | 0 markers | 832,926 | 29 added, 0 moved |
| 18-revision-value, revision 1 | 46a7c1e on the base of run 17 | ECO stage, GDS, signoff run SIGNOFF OPEN (rtl) | +1.427 | 0 | +0.050 (fast) | 0 | 0 markers | 835,016 | 210 added, 0 moved; two pins moved for REVISION 0x02 |
| 18-revision-value, revision 2 | 46a7c1e on the base of run 17 | ECO stage, GDS, signoff run SIGNOFF PASS | +0.969 | 0 | +0.051 (fast) | 0 | 0 markers | 832,926 | 29 added, 0 moved; one pin moved for REVISION 0x03 |
| 19-rtl-draws | databases of run 17 | rtl check alone under seven draws on each configuration | | | | | | | 11 of 21 draws fail, all on u_regport.stage and its readers |
| 20-view-timing | databases of run 15 | view sessions with sign-off's SPEF and Liberty | 0.718 (view) against +0.990 (sign-off), revision 2 | | | | | | the 0.272 ns is the kit Liberty's capacitance ranges |
| 21-release-build, base | c526d51, RTL 62861ac | GDS, signoff run SIGNOFF PASS, signoff run --release SIGNOFF PASS | +1.433 | 0 | +0.050 (fast) | 0 | 0 markers | 832,523 | databases identical to run 17 |
| 21-release-build, revision 1 | c526d51 | ECO stage, GDS, signoff run SIGNOFF OPEN (rtl), --release SIGNOFF FAIL (rtl), make rtl-equiv PASS | +1.427 | 0 | +0.050 (fast) | 0 | 0 markers | 835,016 | 210 added, 0 moved |
| 21-release-build, revision 2 | c526d51 | ECO stage, GDS, signoff run SIGNOFF PASS, --release SIGNOFF PASS | +0.969 | 0 | +0.051 (fast) | 0 | 0 markers | 832,926 | 29 added, 0 moved |
| 22-new-base, base | 9ab4f0f to b2e298a, RTL 62861ac | GDS, sign-off checks without drc, bench, coverage and mutants all passed | +1.470 | 0 | +0.066 (fast) | 0 | not run | 830,164 | 31,177 at synthesis, 42,446 placed; pins equal to release 1.1's |
| 22-new-base, revisions | b2e298a | ECO stages failed on the new read path, then GDS; equiv, frozen, rtl and slack passed | +1.476, +1.235 | 0 | +0.061, +0.070 (fast) | 0 | not run | 832,657, 830,583 | 210 and 30 added, 0 moved |
| 23-rtl-draws | databases of runs 22 and 25 | rtl check alone under seven draws on each configuration | | | | | | | 21 of 21 draws pass |
| 24-first-release-build | 35c7279 | GDS, three signoff runs SIGNOFF PASS, own clock report failed on the base (a trunk taken for an eco leaf); --release SIGNOFF PASS on all three | +1.470, +1.476, +1.235 | 0 | +0.066, +0.061, +0.070 (fast) | 0 | 0 markers | 830,164 | databases identical to run 22 |
| 25-release-build, base | b77c039, RTL 62861ac | GDS, signoff run SIGNOFF PASS, signoff run --release SIGNOFF PASS, own scripts pass | +1.470 | 0 | +0.066 (fast) | 0 | 0 markers | 830,164 | 31,177 at synthesis, 42,446 placed; databases identical to run 24 |
| 25-release-build, revision 1 | b77c039 | ECO stage, GDS, signoff run SIGNOFF PASS, --release SIGNOFF PASS, make rtl-equiv PASS | +1.476 | 0 | +0.061 (fast) | 0 | 0 markers | 832,657 | 210 added, 0 moved |
| 25-release-build, revision 2 | b77c039 | ECO stage, GDS, signoff run SIGNOFF PASS, --release SIGNOFF PASS | +1.235 | 0 | +0.070 (fast) | 0 | 0 markers | 830,583 | 30 added, 0 moved |
| 26-power-breakdown | b274832 (flow and RTL of b77c039) | GDS, signoff power and ir, power breakdown | | | | | | 830,164 | 72.00 mW at the workload, 45 mW of it clock |
| 27-flow-recovery | flow of 84de79c before commit, RTL 62861ac | stopped in detailed route; two clock tree failures mended | -0.27 (global route estimate) | 0 | | 0 | not run | 825,062 at global route | 5,308 buffers put back by placement repair |
| 28-gated-base, candidate B | RTL of 16c62da, flow before f2a8d16 | GDS; equiv failed on 73 registers, bench failed on the final netlist | +1.374 | 0 | +0.028 (fast) | 0 | not run | 805,265 | registers moved onto gated clock leaves |
| 28-gated-base, candidate C | flow before f2a8d16 | GDS; sign-off could not read the netlist (a cell and a net of one name) | | | | 0 | not run | | |
| 28-gated-base, candidate D | f2a8d16 | GDS; equiv, gatesim, power, ir, slack, electrical, clocks passed; own clock report failed (skew 0.472 ns, one SRAM lead 0.919 ns); revision 1's stage failed after its third hold round, revision 2's passed | +1.512 | 0 | +0.020 (fast) | 0 | not run | 784,733 | 60.48 mW; 28,649 at synthesis, 37,318 placed |
| 29-release-build | f2a8d16, then 74a6d0a | make signoff: base and revision 2 to GDS; revision 1's stage failed after three hold rounds, then built at 74a6d0a (249 added); stopped before its sign-off runs; signoff run --release on each database: every item but record passed | +1.512, revision 2 +1.015 | 0 | +0.020 (fast) | 0 | 0 markers (extra rules not run) | 784,733; revision 2 785,143 | 60.48 mW, revision 2 60.51 mW |
| 30-release-build, first build | 4d73308 | make signoff: three signoff runs SIGNOFF PASS; own scan shift failed on all three and the bad power case gave no failure line (checks run two at a time under make -j2); stopped during the equivalence proof; signoff run --release on its databases SIGNOFF PASS on all three; make views | +1.512, +1.279, +1.015 | 0 | +0.020, +0.034, +0.020 (fast) | 0 | 0 markers | 784,733, 787,814, 785,143 | 60.48, 60.56, 60.51 mW; databases identical to run 29 |
| 30-release-build, build of record | 5700158 | make signoff: GDS of all three (databases identical to the first build), three signoff runs SIGNOFF PASS, own scripts pass but the clock report (skew, SRAM lead: pending), make rtl-equiv PASS and its bad case refuted; make exited with an error from the clock report | +1.512, +1.279, +1.015 | 0 | +0.020, +0.034, +0.020 (fast) | 0 | 0 markers | 784,733, 787,814, 785,143 | 60.48, 60.56, 60.51 mW; release 1.3 |
| 31-clock-balance | scratch, then cb9658f and 7e7668d | trial stage on the release base: balance on extracted wires, GDS; signoff run --only slack, clocks, electrical, size, power passed | +1.478 | 0 | +0.023 (fast) | 0 | not run | about 785,470 (estimated) | skew 0.472 to 0.254 ns; 86 buffers added, 5 removed; 60.74 mW |
| 32-reset-repair, base A | RTL of 0f273bd, flow of release 1.3 | GDS; signoff run --only slack, clocks, electrical, size, power, ir, placement: clock slew 227 ps failed, the rest passed | +1.331 | 0 | +0.038 (fast) | 0 | not run | 778,877 | 58.90 mW; two carry gates drive one register each over 317 and 357 um |
| 32-reset-repair, base B | 4f3cf9d | GDS; the same checks passed | +1.429 | 0 | +0.043 (fast) | 0 | not run | 790,102 | 61.93 mW; 9 clock gates moved, 1,228 balance buffers |
| 32-reset-repair, base C | adbd7c1 (before commit) | GDS; the same checks passed; own clock report skew 0.309 ns | +1.347 | 0 | +0.039 (fast) | 0 | not run | 779,002 | 58.92 mW; 2 clock gates buffered; database identical to the build of record |
| 32-reset-repair, build of record, base | adbd7c1 | make signoff: GDS, signoff run SIGNOFF PASS, --release SIGNOFF PASS, own scripts pass but the clock report (skew 0.309 ns, pending) | +1.347 | 0 | +0.039 (fast) | 0 | 0 markers | 779,002 | 28,664 at synthesis; release 1.4 |
| 32-reset-repair, build of record, revision 1 | adbd7c1 | ECO stage, GDS, signoff run SIGNOFF PASS, --release SIGNOFF PASS, own scripts pass, make rtl-equiv PASS and its bad case refuted | +1.339 | 0 | +0.048 (fast) | 0 | 0 markers | 781,852 | 232 added, 0 moved |
| 32-reset-repair, build of record, revision 2 | adbd7c1 | ECO stage, GDS, signoff run SIGNOFF PASS, --release SIGNOFF PASS, own scripts pass | +0.874 | 0 | +0.044 (fast) | 0 | 0 markers | 779,452 | 28 added, 0 moved |
