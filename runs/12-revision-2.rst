Revision 2, overflow flags by ECO
=================================

Revision 2 adds a sticky overflow flag per line in STATUS bits 5:4. It is made
by ``flow/eco2.tcl`` on the routed base database of the same build, not on
revision 1, from the patched tree and its synthesis in ``build/eco2/``.

The flags read nets that the base already has. A pop of the own-sum buffer
implies a slice that is not the head, and then the D input of the add register
``u_psum.add_sum[23]_reg`` (line 0) or ``[47]`` (line 1) holds the 24-bit sum,
so a line wraps when ``relay_sum`` and ``oldest`` have one sign and that D
input the other. The clear decodes register 0x05 from the access registers.
The port's read register ``core_read[4]`` or ``[5]`` loads through a
multiplexer that holds its output otherwise, and each flag is ORed into that
multiplexer's data input.

ECO stage
---------

The third build of the stage, the one that stands, before its hold round::

    eco: 29 cells added, 0 start cells moved
    eco:   sg13g2_inv_1           1
    eco:   sg13g2_buf_1           6
    eco:   sg13g2_or2_1           3
    eco:   sg13g2_and3_1          4
    eco:   sg13g2_nor4_1          1
    eco:   sg13g2_nor2_1          1
    eco:   sg13g2_and4_1          1
    eco:   sg13g2_xnor2_1         2
    eco:   sg13g2_xor2_1          2
    eco:   sg13g2_nand2_1         2
    eco:   sg13g2_a21o_1          2
    eco:   sg13g2_sdfrbpq_1       2
    eco:   sg13g2_and2_1          2

The two flags are mux-D scan flops on the core reset. Each joins the clock
leaf of its add register, which then drives seven sinks, and enters the scan
chain just ahead of that register. The six buffers keep start drivers within
the kit's fanout limit of 8: a driver that already drives 8 pins hands one of
its loads, a gate where it has one, to a buffer that also takes the new load
(``access_address[4,5]``, ``count[0]``, the reset buffer and both scan-enable
nets).

Builds
------

.. list-table::
   :header-rows: 1

   * - build
     - change
     - sign-off
   * - first (commit 1c929e4)
     - new loads on the drivers as found, read path on a decode of
       ``stage == 2``
     - ``electrical``: ``access_address[4]_reg/Q 9 (at most 8)`` and three
       more; ``equiv`` and ``gatesim``: ``core_read[4,5]`` differ, ``read of 05
       gave 0000, expected 0010``; ``frozen``: the two flags added to the
       clock tree; ``rtl`` as for revision 1
   * - second (aacd09d)
     - fanout buffers on data drivers, read path through the load
       multiplexer, flags under ``except``
     - ``equiv`` and ``frozen`` passed; ``electrical``: ``place12465/X 9
       (at most 8)``, the reset buffer; stopped after 22 checks
   * - third (800439e)
     - fanout buffers on the reset and scan-enable drivers too
     - SIGNOFF PASS, 29 passed: setup +1.166 ns, hold +0.022 ns, 33 cells
       added, 0 moved, 8,360 nets rerouted

Synthesis had re-encoded the port's handshake state, so ``stage == 2`` of the
RTL is not ``stage[1] & ~stage[0]`` in the netlist. The multiplexer's select
is the load condition whatever the encoding.

In the first build four register inputs on nets that the revision touched
(``shadow_delay[4,5]`` and ``shadow_length[4,5]``, on the ``access_data``
bits that the clear also reads) held 0.008 to 0.023 ns of hold, under the
flow's margin of 0.1 ns, so a second round put a delay cell ahead of each and
routed again::

    eco: round 1, 4 touched register inputs under the hold margin
    eco: round 2, 0 routing violations
    eco: round 2, antenna pass 0, 0 nets over the ratio
    eco: round 2, 0 touched register inputs under the hold margin

The stage prints each short input once for each corner with the same figure,
because the pin's slack property reads the worst over both corners.

Timing in the first build (the flow's Liberty, without OCV)::

    eco: start, extracted, slow corner, setup 1.197 ns, hold 0.182 ns
    eco: round 2, extracted, slow corner, setup 0.445 ns, hold 0.169 ns
    eco: round 2, extracted, fast corner, setup 4.112 ns, hold -0.017 ns

The new worst setup path is the flag's own: the add stage's carry chain into
``add_sum[47]``'s D input, then the exclusive-or, the AND and the AND-OR gate
of the flag, 0.48 ns inside the period after round 1. The flag register
shares the early clock leaf of the add registers (2.36 ns against 2.65 ns at
the launching ``count`` register). The second build read +0.704 ns and the
third, after its hold round, which put the same four delay cells in (33 cells
added, 0 moved)::

    eco: round 2, extracted, slow corner, setup 0.892 ns, hold 0.169 ns
    eco: round 2, extracted, fast corner, setup 4.110 ns, hold -0.013 ns
    eco: round 2, 0 touched register inputs under the hold margin
    eco: 33 cells added, 0 start cells moved

Picture
-------

.. image:: 12-revision-2-site.png

The added cells (red) beside the add registers of the band (blue, top) and the
port's read registers (blue, centre), above the centre gap of the SRAM row,
from ``flow/eco_picture.py`` on the final DEF of the third build.
