Recovery by the flow alone
==========================

This run took release 1.2's RTL through the flow with steps 2 to 4 of the
recovery plan: shared ties after global placement, clock leaves of 8 with the
ECO leaves held to 6, timing-driven placement whose buffers are undone
(``-keep_resize_below_overflow 0``), and downsizing by ``repair_timing
-recover_power`` outside the fan-in cones of the ECO endpoints. It was a
development build at 8 threads of the flow of commit 84de79c, before that
commit, and it was stopped in detailed routing once the global route showed
the area and the timing below.

Shared ties
-----------

The placement stage found 4,861 tied pins and left 823 tie cells (84 tie-low,
739 tie-high)::

    place: sg13g2_tielo holds 564 pins with 84 cells, 480 removed
    place: sg13g2_tiehi holds 4297 pins with 739 cells, 3558 removed

At global route the tie cells held 1 to 7 loads (18, 27, 50, 65, 88, 86 and
489 cells), and they took 5,973 um2 against 35,279 um2 in release 1.2.

Clock leaves of 8
-----------------

The first tree stopped at the ECO leaves::

    Error: cts.tcl, 187 cts: no leaf within 150 um takes a sink from clknet_leaf_110_core_clk_regs

With leaves of 8, the leaves near a dense ECO site are full. The stage now
gives the sinks left over to a new leaf buffer of the same kind on the same
parent net, which keeps their arrival (19 leaves split, 142 sinks moved).

The second tree then lost its balance::

    cts: balance round 0, registers 1.971 to 2.632 ns, 75 buffers added
    cts: balance round 1, registers 2.393 to 3.015 ns, 2205 buffers added
    cts: balance round 2, registers 2.789 to 3.408 ns, 2818 buffers added

A leaf buffer, ``clkbuf_leaf_5_core_clk``, drove two registers and the clock
gates of several shadow words. The stage took it for a leaf, put four balance
buffers ahead of it for the two early registers, and so delayed the gates'
registers by 0.4 ns (``gen_channel[2]...gen_word[2].u_gate``, 2.50 to
2.92 ns). That made a new latest register, which every other point then
chased. A net that drives a clock gate is no longer a leaf, so such registers
are delayed at their own clock pins. The balance also aims at the latest
arrival of its first round and no longer follows a point that overshoots it,
and it counts each buffer at the delay measured in the round before (0.10 to
0.12 ns) instead of 0.12 ns. The third tree balanced in three rounds::

    cts: balance round 0, registers 2.272 to 2.632 ns, 0.120 ns a buffer, 69 buffers added
    cts: balance round 1, registers 2.461 to 2.632 ns, 0.104 ns a buffer, 1 buffers added
    cts: balance round 3, registers 2.463 to 2.632 ns, 0.111 ns a buffer, 0 buffers added

The leaves of 8 left 1,611 clock tree buffers (49,016 um2) at global route,
against 1,780 (53,525 um2) in release 1.2.

Placement without the kept buffers
----------------------------------

The buffers of the timing-driven placement mend fanout, not slack. Without
them the placement stage's electrical repair found::

    [INFO RSZ-0034] Found 454 slew violations.
    [INFO RSZ-0035] Found 1470 fanout violations.
    [INFO RSZ-0036] Found 185 capacitance violations.
    [INFO RSZ-0037] Found 638 long wires.
    [INFO RSZ-0038] Inserted 5308 buffers in 2065 nets.

against 54 fanout violations and 956 buffers in release 1.2. These buffers
were placed by legalization alone, so the global route came out longer and
slower:

=======================================  ===========  =============
at global route                          release 1.2  this run
=======================================  ===========  =============
wire length                              3,168,266    3,719,880 um
setup before repair, slow corner         -0.289       -1.438 ns
setup after repair, estimate             +0.09        -0.27 ns
wire, slew, fanout and placer buffers    51,362       65,699 um2
hold buffers                             8,132        12,345 um2
cells without fill                       830,164      825,062 um2
=======================================  ===========  =============

The kept buffers were therefore restored (the placer's default). The area
of the placer's buffers, which the plan counted on for at least 8,000 um2,
stays, and the downsizing step recovered about 2,900 um2 on its own in a
trial on release 1.2's clock tree database (714 cells resized, worst setup
estimate 0.15 to 0.10 ns). Power was not measured on this run, since it was
not routed.
