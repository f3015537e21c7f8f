Revision 1, rounding by ECO
===========================

Revision 1 rounds every apodized product to the nearest value. It is made by
``flow/eco1.tcl`` on the routed base database of the same build
(``build/flow/final/rbf_slice.odb``), from the patched tree and its synthesis
in ``build/eco1/``. The base keeps bit 3 of each product in the register
``u_apod.rounding_bit_reg``, so the change needs no new register: an 18-bit
incrementer with a ripple carry, one exclusive-or and one AND gate a bit,
sits between the product register and the ``term1`` register of each channel.
Where hold repair had put a buffer in front of a ``term1`` input, the sum
takes the buffered product and the carry the product itself.

ECO stage
---------

The stage added 210 cells and moved none, 35 a channel against the 37 of the
synthesized module (``runs/eco1-size.rst``)::

    eco: 210 cells added, 0 start cells moved
    eco:   sg13g2_xor2_1          108
    eco:   sg13g2_and2_1          102
    eco: round 1, 0 routing violations
    eco: round 1, antenna pass 0, 0 nets over the ratio
    eco: round 1, 0 touched register inputs under the hold margin

Every start cell is locked while the detailed placer legalizes the new ones.
The detailed router of this OpenROAD routes every net again from the guides,
so the stage takes every signal and clock wire out ahead of it, and the
frozen check counts every net as rerouted. Timing in the stage, with the kit's
extraction rules and the capacitance scaled as sign-off scales it (the flow's
Liberty, without OCV)::

    eco: start, extracted, slow corner, setup 1.197 ns, hold 0.182 ns
    eco: start, extracted, fast corner, setup 4.107 ns, hold -0.015 ns
    eco: round 1, extracted, slow corner, setup 1.203 ns, hold 0.170 ns
    eco: round 1, extracted, fast corner, setup 4.110 ns, hold -0.014 ns

The fast-corner hold of -0.015 ns is already in the start. It is a scan hop
(``u_regport.core_read[4]_reg`` to a channel's ``shadow_steer1[8]_reg/SCD``)
timed with the flow's constraints, which leave ``scan_en`` free, and with the
kit's standard-cell Liberty, which differs from the copy that sign-off reads
(``runs/10-hand-off-views.rst``). Sign-off times that hop in mode ``shift``.

Development runs
----------------

The first runs of the stage, on the base of run 09, found four faults before
the build of record:

* The detailed router stopped with ``DRT-1010 Unsupported non-orthogonal
  wire`` on 27 nets, 26 of them at the SRAM pins (y = 198.77 um) and one on
  ``reg_rdata[3]``, all wires that end in an extension at an off-grid pin.
  Taking out only the nets with extended ends (1,141) moved the stop to an
  SRAM clock net, so every signal and clock wire is now taken out.
* A cell and a net of the same name stopped Yosys and Icarus on the written
  netlist. Cells now carry names of their own (``eco1_ch0_xor0``).
* Extraction drops the router's patch wires. Written after it, the database
  had 8,615 Metal2 minimum-area faults in sign-off's routing check. The stage
  now writes the database and DEF before extracting.

Picture
-------

.. image:: 11-revision-1-site.png

Channel 2's added cells (red) between its product and ``term1`` registers
(blue), near the north edge, from ``flow/eco_picture.py`` on the final DEF.

Sign-off
--------

In the build of record (run 13) ``signoff run signoff/rbf_slice_eco1.toml``
passed 28 checks and failed ``rtl`` only, whose cause is not found (run 13
gives the four runs made to separate it)::

    SIGNOFF FAIL rbf_slice_eco1 (not signed off): 28 passed; failed: rtl

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - revision 1
   * - setup, func, slow (ns)
     - +1.237
     - +1.243
   * - hold, fast (ns)
     - +0.020
     - +0.022
   * - cells routed without fill
     - 42,920
     - 43,130
   * - cell area (um2)
     - 834,809
     - 837,302
   * - cells added, removed, resized, moved
     -
     - 210, 0, 0, 0
   * - nets rerouted
     -
     - 8,610
   * - clock skew, slow, own report on sign-off's SPEF (ns)
     - 0.422
     - 0.419

``equiv`` proved the routed netlist against the synthesis of the patched RTL
(6 of 6 items), and the revision's bench, with its rounding run, passed on
the RTL and on the routed netlist. The frozen check held pins, pin order,
outline, clock tree and the TopMetal1 straps, and the own frozen compare
found the SRAMs and every supply shape below TopMetal1 unchanged.
