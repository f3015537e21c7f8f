Clock-gated base
================

Run 26 found 45 mW of release 1.2's 72 mW in the clock, 11.2 mW of it at the
clock pins of the windows, the focus unit and the apodization stages, which
take a new value in only some clocks of the sample period. This run gates
those stages through ``rbf_clock_gate`` (specification, section Clocking) and
builds the new base with the recovery flow of run 27, its placer buffers
restored. It was built three times as development builds at 8 threads, each
from the stage that changed (candidates B, C and D below). The RTL is that of
commit 16c62da.

RTL and bench
-------------

The window words, seven register groups of the focus unit and the three
apodization stages each got a clock gate and lost their hold multiplexers. The
locked bench passed all 15 items on the new RTL, and coverage and mutants
passed (100% of the mutants killed, 90% of the control mutants). Two faults
were planted by hand to see that the bench notices a wrong enable: the
product stage opened at phases 1 and 3, and the offset register opened in
slot 3 alone. Each failed 9 of the 15 bench items.

Synthesis gives 28,649 cells (sign-off's count) against 31,177, and 670,003
um2 after scan replacement against 686,917. That area would give a core of
185 rows, so the first floorplan came out smaller and moved the pins (the
partial-sum band centre to 453.88 um, the south pins to 1,756.32 to
1,815.84 um). The run was stopped at global placement, and the floorplan now
takes the frozen outline's 187 rows as a setting and prints the rows that the
netlist's own area would give::

    floorplan: 670003 um2 of cells and 6 srams would give 185 rows, the frozen outline has 187
    floorplan: utilization 0.4520, aspect 5.0000
    pins: 63 south pins from 1775.04 to 1834.56 um in the centre gap 1713.60 to 1896.00 um

Candidate B: a register on the wrong clock
------------------------------------------

The first gated base routed without violations at 805,265 um2, but sign-off's
``equiv`` failed and the bench failed on the final netlist in every run::

    fail registers: 73 of 6757 registers' next states differ from the synthesised netlist:
        gen_channel[0].u_channel.filtered0[12]_reg, gen_channel[0].u_channel.line_copy_reg, ...
    fail final/test=workload: fails from seed1, seed2, seed3, ones: BENCH FAIL, after:
        ERROR at 33116.1 ns, core edge 3974:  output 000000000800, expected 000000000000

The synthesis netlist passed. ``u_core_reset.first_reg`` was clocked from the
leaf of ``gen_channel[3].u_channel.u_regs.gen_word[4].u_gate.gated_clk``:
the clock stage had moved it off a full ECO leaf onto the nearest leaf with
room, which was behind a shadow-word clock gate. With leaves of 6 no sink had
moved in release 1.2, so the fault had not shown. A sink now moves only to a
leaf of the same clock source, the clock gate or port above it through
buffers. The power check could not run, since its workload failed.

Candidate B also showed where the clock tree's area goes. The tree builder
put its root buffer, the 16x one, on every level above the leaves::

    clkbuf_leaf   sg13g2_buf_8   404
    clkbuf_level  sg13g2_buf_16  869
    clkbuf_level  sg13g2_buf_8   458
    delaybuf      sg13g2_buf_16  100

and ``-tree_buf`` did not change that in a trial of the tree builder on the
placed database, while an 8x root put the 8x buffer on all 1,327 levels. The
power recovery had also resized 261 leaf buffers to 2x after the tree was
balanced, and the clock cells are now kept out of it.

Candidate C: names
------------------

With sinks kept on their clock source, one full ECO leaf found no parent net
with room for a split leaf::

    Error: cts.tcl, 253 cts: no leaf within 150 um takes a sink from clknet_leaf_232_core_clk_regs, and its parent is full

The split leaf now goes one level up where its parent is full, and the
balance delays it (14 leaves split, 68 sinks moved). Candidate C then routed,
but sign-off could not read its netlist, since a split leaf buffer and its
net had the same name::

    ERROR: Cannot add cell `\clknet_leaf_130_core_clk_regs_split' because a signal with the same name was already created

The net now takes a ``_clock`` suffix, as the balance buffers' nets do.

Candidate D: the adopted base
-----------------------------

Candidate D is candidate C with the split net renamed and an 8x root buffer.
Sign-off's items on it, each run alone on the development build::

    PASS  equiv        (scan_en = 0)
    PASS  gatesim      22 of 22 items passed
    PASS  power        4 of 4 items passed       power_mw=60.484
    PASS  ir           2 of 2 items passed
    PASS  slack        39 of 39 items passed     setup_slack_ns=1.5116 hold_slack_ns=0.019778
    PASS  electrical   19 of 19 items passed
    PASS  clocks       16 of 16 items passed

The own clock report on sign-off's extracted wires failed::

    clock: slow, 6708 registers, insertion 2.793 ns mean, 2.539 to 3.011 ns, skew 0.472 ns
    FAIL skew 0.472 ns at the slow corner, over 0.300 ns
    FAIL gen_channel\[3\].u_channel.u_sram.u_macro leads its registers by 0.919 ns, outside 0.5 to 0.9 ns

The clock stage had balanced the placement estimate to 0.17 ns, and the
estimate after repair and legalization read 0.235 ns. Grouped by clock gate,
the extraction differs from the estimate by -0.095 to +0.175 ns (standard
deviation 0.064 ns over 171 gates), against 0.033 ns over the ungated leaves.
The error follows the place: the gates of channels 0 to 2 come later than
estimated, those of channels 3 and 4 earlier. The tree builder gives the
clock gates a tree of their own, with 14 buffer stages from the port to a
gate in channel 2, whose long branches the estimate misses. A clock wire
resistance of 0.8 instead of 0.44 ohm/um in the estimate did not change that
spread (0.064 ns), and the global route's parasitics matched the extraction
worse (0.094 ns).

Three ways to keep the skew were tried, and none reached 300 ps:

=====================================================  ==================================
attempt                                                skew at the slow corner, extracted
=====================================================  ==================================
candidate B: the 16x root on every level above leaves  0.373 ns (805,265 um2 of cells)
candidate D: an 8x root                                0.472 ns
the gates hung on the register tree, their own tree    not routed: the estimate read 2.018
taken out (a trial of the clock stage alone)           to 3.223 ns and the balance added
                                                       1,781 buffers
=====================================================  ==================================

A balance on extracted wires after routing, as a scripted stage on the
routed database, was not tried. Sign-off's setup, hold and clock checks pass
on candidate D, with hold at +0.020 ns at the fast corner.

Revision 1's stage on candidate D stopped after its second hold round::

    eco: round 2, 3 touched register inputs under the hold margin
    Error: eco1.tcl, 51 eco: touched register inputs still under the hold margin

The three inputs read 0.097 to 0.100 ns against the 0.1 ns margin, after the
first round had mended others. Both stages now mend for up to three rounds.
