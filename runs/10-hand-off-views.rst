Hand-off views at sign-off's corners
====================================

``make views`` writes the hand-off views of a routed database that is
already built, and runs no stage of the flow. The database is
``VIEWS_DATABASE`` (``$(BUILD)/final/rbf_slice.odb`` by default) and the views
go to ``VIEWS_DIR`` (``$(BUILD)/views``), so the base and each revision are
written with ``BUILD=build/flow``, ``build/eco1`` or ``build/eco2``. A missing
database or GDS stops the target before any session starts::

    $ make views BUILD=build/none
    views: build/none/final/rbf_slice.odb does not exist
    make: *** [Makefile:276: views] Error 1

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``rbf_slice_slow.spef``, ``rbf_slice_fast.spef``
     - parasitics extracted as sign-off extracts them (the kit's rules and
       sign-off's via resistances), with every capacitance scaled by 1.12
       (slow) or 0.88 (fast)
   * - ``rbf_slice_slow.lib``, ``rbf_slice_fast.lib``
     - timing model of the functional mode, from that corner's Liberty and
       SPEF, without port drivers
   * - ``rbf_slice_func.sdc``, ``rbf_slice_shift.sdc``
     - constraints of each mode with propagated clocks, written from a session
       with both corners, without port drivers
   * - ``rbf_slice.lef``
     - abstract with the occupied layers bloated
   * - ``rbf_slice.v``
     - netlist without fill
   * - ``rbf_slice.gds``
     - copy of the database's GDS stream

Each corner is written in a session of its own, so that no view takes the
other corner's delays, and each session's log is kept beside the views. The SPEF is read before the constraints, because the
port budgets count from the register whose clock arrival lies nearest the
mean. In the mode sessions that register is chosen at both corners at once
(``gen_channel[0].u_channel.filtered1[8]_reg/CLK`` for the core clock). The
sign-off sessions each time one corner and so name a different register at
each corner.

Comparison with sign-off
------------------------

The views were written from a copy of the routed database of run 09 in a
build folder of its own and compared net by net with the SPEF files that sign-off
extracted from the same database. The name maps are identical, and every
net's total capacitance agrees to the six digits that the files carry.

.. list-table::
   :header-rows: 1

   * - figure
     - views before
     - views now
     - sign-off
   * - total net capacitance, slow (pF)
     - 377.13
     - 422.43
     - 422.43
   * - total net capacitance, fast (pF)
     - 377.13
     - 331.91
     - 331.91
   * - largest difference of one net from sign-off
     - 19%
     - 0.001%
     -
   * - total resistance (ohm)
     - 7,427,238
     - 7,427,780
     - 7,427,780
   * - SDC
     - functional mode only
     - both modes
     -

The views before were extracted at nominal capacitance at both corners,
with other extraction options and without the via resistances.

The sessions reported, with the kit's Liberty and no port drivers::

    slow: worst slack max 1.23, worst slack min 0.18
    fast: worst slack max 4.14, worst slack min -0.00

Liberty of the flow and of sign-off
-----------------------------------

The flow and the views read the standard-cell Liberty of the kit
(``libs.ref/sg13g2_stdcell/lib``, revision 0.1.4). Sign-off reads an older
copy (revision 0.1.3) that comes with the OpenROAD flow scripts. The newer
revision gives the input pins a capacitance range in place of one value, and
ten cells (eleven at the slow corner) have other delay tables. On the same
database and SPEF, with the port drivers of the constraints, the fast
corner's hold differs by 35 ps:

.. list-table::
   :header-rows: 1

   * - Liberty
     - hold WNS, fast, func and shift
     - endpoints under 0, func
     - setup WNS, slow, func
   * - sign-off's copy, revision 0.1.3
     - +0.0203 ns
     - 0
     - +1.238 ns (sign-off)
   * - kit, revision 0.1.4
     - -0.0152 ns
     - 3
     - +1.198 ns

The worst endpoint under the kit's Liberty is
``gen_channel[5].u_channel.u_regs.shadow_steer1[8]_reg/SCD``, the same one
that sign-off reports at +0.020 ns. The timer takes the low end of each pin's
range on early paths and the high end on late ones, so the clock reaches the
launching register 14 ps earlier and the capturing one, behind a clock gate,
18 ps later. The Liberty models in the views therefore carry the kit's newer
timing, not the timing that was signed off.

``make views BUILD=build/eco1``, with ``VIEWS_DIR`` in a folder of its own,
also ran through on the first revision's routed database as it stood, which
is not signed off. Not run: ``build/eco2``, which had no routed database yet, and a
read of the views in a chip-top session.
