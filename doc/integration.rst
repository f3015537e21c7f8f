Integration notes
=================

``rbf_slice`` is delivered as a hard block with its own supply straps on
TopMetal1. At 6 channels a slice serves 6 elements, so the 64 elements of the
probe need a chain of 11 slices, and the last slice of the chain uses 4
channels and holds the weights of the other two at zero. The chip top places
the 11 slices in two rows, 6 and 5 (each row 21.7 mm or 18.0 mm of die width),
and joins the partial-sum pins of neighbouring slices edge to edge, so the west
and east pins of one slice are at the same heights. The specification gives
the chain rules at this length (section Trees and the partial-sum chain). This page gives what the top writes
against: the outline, the pin order, the supply pins and the layers. Port
timing is given in the specification (section Clocking) and in the
constraints, ``constraints/func.sdc`` and ``constraints/shift.sdc``.

Outline
-------

The outline is a 5:1 rectangle, long side east-west. The core is sized so
that the standard cells after scan replacement and the SRAMs, one a channel, fill 46% of
it, and is inset from the die edge by 16 sites (7.68 um) east and west and by
two rows (7.56 um) north and south, which leaves room for pin access.

At six channels (0.687 mm2 of cells after scan replacement) and the SRAMs
(6 x 416.64 x 191.34 um, 0.478 mm2):

* core area = (0.687 + 0.478) / 0.46 = 2.53 mm2,
* a die height H with 5H x H and the insets around 2.53 mm2 of core, rounded
  to whole rows of 3.78 um: 187 rows,
* core 3,594.24 x 706.86 um, utilization 45.9%,
* die 3,609.90 x 721.98 um.

These are the figures of the first frozen netlist, and the outline has been
frozen since. The floorplan script takes its 187 rows as a setting, and the
floorplan check holds them. The netlist of release 1.4 has 0.670 mm2 of
cells after scan replacement and starts at 45.2%.

The SRAMs stand in one row on the south edge of the core, orientation MX, with
channel 0 at the west end. Each is centred in its channel's column where the
gaps allow. All gaps are 182.4 um, and the row leaves 91.2 um at each end.

Pins
----

Every signal pin is a 0.20 x 0.80 um rectangle on the die edge, on a routing
track. Pins are listed west to east on the north and south edges and south to
north on the west and east edges. Positions are pin centres in um from the
die's lower left corner.

.. list-table::
   :header-rows: 1
   :widths: 10 38 12 40

   * - edge
     - pins, in order
     - layer
     - position
   * - north
     - ``adc_data[12c]`` to ``adc_data[12c+11]`` for channel c
     - Metal2
     - 1.92 um apart, centred above the SRAM of channel c (channel 0 from
       x = 296.64 to 317.76, each channel 599.04 um east of the one before)
   * - north
     - ``adc_valid``, ``adc_start``, ``core_clk``, ``core_rst_n``
     - Metal2
     - 3.84 um apart, x = 1,799.04 to 1,810.56
   * - west
     - ``psum_in[0]`` to ``psum_in[23]``, ``psum_in_valid``, ``psum_in[24]``
       to ``psum_in[47]``
     - Metal3
     - 1.68 um apart, y = 417.48 to 498.12, ``psum_in_valid`` at 457.80
   * - east
     - ``psum_out[0]`` to ``psum_out[23]``, ``psum_out_valid``,
       ``psum_out[24]`` to ``psum_out[47]``
     - Metal3
     - each at the height of its ``psum_in`` twin
   * - south
     - ``scan_in[0]`` to ``scan_in[7]``, ``scan_en``, ``scan_mode``,
       ``reg_req``, ``reg_write``, ``reg_addr[0]`` to ``reg_addr[7]``,
       ``reg_wdata[0]`` to ``reg_wdata[15]``, ``port_clk``, ``port_rst_n``,
       ``reg_ack``, ``reg_rdata[0]`` to ``reg_rdata[15]``, ``scan_out[0]`` to
       ``scan_out[7]``
     - Metal2 and Metal4, alternating from Metal2
     - 0.96 um apart, x = 1,775.04 to 1,834.56, inside the centre gap between
       the SRAMs of channels 2 and 3

The south pins alternate between the two layers, so that pins on one layer are
1.92 um apart. The partial-sum pins sit at the height of the east-west band in
the middle of the logic region, where the partial-sum registers are placed.

Supplies
--------

``VDD`` and ``VSS`` are pins on TopMetal1 straps, 10 um wide, which run the
full height of the die. Each net has one strap every 75.6 um: ``VSS`` from
x = 21.58 um and ``VDD`` from x = 59.38 um (left edges), 48 and 47 straps, which
the floorplan script places from the core width. The chip top connects to them
from TopMetal2 with its own vias. The SRAMs' ``VDD!`` and ``VDDARRAY!`` are
tied to ``VDD`` and ``VSS!`` to ``VSS`` inside the block, through Metal5 straps
across the SRAM row.

The static IR drop limit of 3% of the supply covers the whole path from the
bumps to the cells, so the block's drop and that of the chip top's grid add.
The block takes 0.5% (6 mV at 1.2 V) from its TopMetal1 straps down to any
cell and leaves 2.5% (30 mV) to the chip top, from the bumps to those straps.
Sign-off holds the block to that share. The block's own drop is 0.028% on
``VDD`` and 0.036% on ``VSS`` in the base and in both revisions (sign-off in
run 32, fed from every TopMetal1 strap, at the workload's 58.92 to 58.98 mW),
well inside its share.

Power
-----

At the workload of the testbench (a full scan line at 120 MHz, sign-off's
typical corner of 1.20 V and 25 C, with the activity of the bench on the
routed netlist and glitches left out) the base draws 58.92 mW (run 32):
16.49 mW in the clock network, 22.24 mW in the registers, 10.53 mW in the
logic and 9.65 mW in the six SRAMs, of which 0.012 mW is leakage. The SRAMs'
share comes from their Liberty's typical-corner power tables. Revision 1
draws 58.98 mW and revision 2 58.96 mW. A chain of 11 slices draws
about 649 mW at this workload.

Layers
------

Signals use Metal1 to Metal5, with Metal2 and Metal4 vertical and Metal3 and
Metal5 horizontal. The block's supply straps use Metal1 (rails), Metal5 (over
the SRAM row) and TopMetal1. TopMetal2 is left free for the chip top, and no
wire of the block lies on it.

Density fill
------------

The block is delivered without density fill. Its GDS contains the standard
cells with filler cells in the rows, the routing, the supply straps and the
six SRAMs as the PDK ships them. It has no shape on a filler or no-fill layer.
The density rules of the PDK (SG13G2 Layout Rules, sections 5.6, 5.9, 5.16
to 5.18, 5.22 and 5.25) apply to the chip as a whole. The
global densities are taken over the chip area and the coverage ratios over any
800 x 800 um area of the chip, and the PDK's fill macros fill only inside a
seal ring. Neither the rules nor the hand-off require fill inside the block,
so the block is taken as a hard macro as delivered. The chip top's fill covers
the block's area instead. The chip can't pass without that fill, because Activ
and Metal1 to Metal5 are under their minimums over the block.

The table gives the densities that the block leaves to the chip top. The
figures for the whole block come from the PDK's density rules on the base of
release 1.4 (run 32, 590 rules with the density rules; the revisions were
not run). The block's GDS contains the SRAM layout, and these figures include
the SRAMs. The other columns were measured with KLayout on release 1.1's GDS
(run 16) and were not measured again; release 1.1's totals lay within 0.12
points of release 1.2's (run 22) on every layer, and release 1.4's block
column lies within 0.47 points of release 1.2's. The layers were counted as the density
rules count them (drawn and filler shapes less slits). The SRAM footprints
are the six 416.64 x 191.34 um outlines and take 18.35% of the die. A column
is 800 um wide and spans the full die height.

.. list-table::
   :header-rows: 1
   :widths: 12 20 10 11 11 22 14

   * - layer
     - global rule (minimum, maximum)
     - block
     - SRAM footprints
     - rest of the block
     - coverage rule, 800 x 800 um (minimum, maximum)
     - lowest column
   * - Activ
     - AFil.g 35%, AFil.g1 55%
     - 31.21%
     - 35.34%
     - 30.78%
     - AFil.g2 25%, AFil.g3 65%
     - 29.64%
   * - GatPoly
     - GFil.g 15%
     - 23.14%
     - 20.03%
     - 23.25%
     - none
     -
   * - Metal1
     - M1.j 35%, M1.k 60%
     - 24.49%
     - 38.62%
     - 21.92%
     - M1Fil.h 25%, M1Fil.k 75%
     - 22.12%
   * - Metal2
     - M2.j 35%, M2.k 60%
     - 12.06%
     - 37.39%
     - 6.58%
     - M2Fil.h 25%, M2Fil.k 75%
     - 10.80%
   * - Metal3
     - M3.j 35%, M3.k 60%
     - 16.22%
     - 41.06%
     - 10.90%
     - M3Fil.h 25%, M3Fil.k 75%
     - 13.62%
   * - Metal4
     - M4.j 35%, M4.k 60%
     - 11.76%
     - 47.81%
     - 3.81%
     - M4Fil.h 25%, M4Fil.k 75%
     - 10.06%
   * - Metal5
     - M5.j 35%, M5.k 60%
     - 9.56%
     - 23.16%
     - 6.56%
     - M5Fil.h 25%, M5Fil.k 75%
     - 7.35%
   * - TopMetal1
     - TM1.c 25%, TM1.d 70%
     - 26.32%
     - 26.44%
     - 26.29%
     - none
     -
   * - TopMetal2
     - TM2.c 25%, TM2.d 70%
     - 0%
     - 0%
     - 0%
     - none
     -

The density run of the block cannot judge the coverage rules. The rule deck
judges only windows that lie wholly inside the layout, and the die is only
721.98 um high. On the chip these rules apply over the block. Without fill,
Metal2 to Metal5 fall short of 25% in all columns, and Metal1 in some.

Where fill is placed
~~~~~~~~~~~~~~~~~~~~

The chip top draws the fill from the block's GDS. The abstract obstructs
Metal1 to TopMetal1 over the whole die, so a fill step that reads only the
abstract leaves the block's area empty.

The SRAMs use Metal1 to Metal4. They need no fill there, because their layout
is above 35% on Activ and on each of these metals. Fill on Metal1 to Metal4 is
kept off the SRAM footprints with the PDK's no-fill layers Metal1.nofill,
Metal2.nofill, Metal3.nofill and Metal4.nofill (8/23, 10/23, 30/23 and 50/23).
This leaves the macros as the PDK ships them. NoMetFiller (160/0) is not
used, because it would also stop fill on Metal5 and the top metals. Metal5,
TopMetal1 and TopMetal2 can be filled over the SRAMs. The footprints are
416.64 um wide and start at x = 98.88 + 599.04 k um (k = 0 to 5). They span
y = 7.56 to 198.90 um.

Activ and GatPoly fill needs area without cells. The rows are full of logic
and filler cells. Fill therefore fits only in the gaps between the SRAMs, at
the two ends of the SRAM row and in the die margins. The PDK's pattern places
3.4 um squares on a 5 um pitch. With it, the gaps, the ends and the strip
under the SRAMs take about 87,100 um2 of Activ fill. That raised release
1.1's block from 31.61% to 34.95%. The rest of the die offers 38,800 um2 of
room in all. These figures were counted on release 1.1's GDS with the
keep-outs of the PDK's fill macro and were not counted again on release 1.2,
whose Activ density is 0.01 points lower. The macro itself was not run.
Even with this fill the block stays just under the 35% of AFil.g, so the
chip top's other areas have to carry the margin. GatPoly needs
no fill.

Metal1 to Metal5 can be filled across the logic region, where Metal2 to Metal5
are under 11%. The fill keeps 0.42 um (MFil.c) from any metal shape,
including the block's wires and pins. The signal pins are on Metal2, Metal3
and Metal4 at the die edge. The fill is drawn after the chip top has routed
to them, so that MFil.c keeps it off the pins and the top's wires. Fill drawn
before routing would block access to the pins.

TopMetal1 is at 26.32% over the block, above the 25% of TM1.c, and needs no
fill. Any TopMetal1 fill between the supply straps keeps 3.0 um (TM1Fil.c)
from them. The block has no TopMetal2. The chip top's TopMetal2 grid and fill
must reach 25% over the block (TM2.c), with the fill kept 3.0 um from the
top's TopMetal2 (TM2Fil.c).

Timing with fill
~~~~~~~~~~~~~~~~

The parasitics and timing models of the hand-off views are extracted without
fill. Fill adds capacitance to the block's nets. SG13G2 Layout Rules (section
5.18, note 1) also give minimum-width lines 10% more sheet resistance where
metal coverage stays under 30%. Without fill, coverage is under 30% on Metal1
to Metal5 over the whole block. For the block's nets, the chip top's extraction
after fill is therefore the one that counts.

The revisions were not checked for density. They differ from the base only
in their ECO cells and routing.

Revisions
---------

The block is delivered in three revisions with one outline, one pin order and
one supply layout. Revisions 1 and 2 are each made from the routed base by an
ECO, and neither contains the other. The frozen check of sign-off holds the
pins, the pin order, the outline, the clock tree and the TopMetal1 straps of
each revision to the base, and ``scripts/frozen_compare.tcl`` holds the SRAM
places and every supply shape below TopMetal1.

The base of release 1.4 performs and acknowledges each register request
once across either reset (interface specification, section Resets), and its
function at the ports outside a reset is that of every earlier release. Its
outline, pins, pin order and SRAM places are exactly those of release 1.1
(``make pin-compare``), so a top built against release 1.1's abstract keeps
its connections. Its timing views, internal timing and power are new.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - revision
     - change
     - where
   * - base
     - as specified
     -
   * - 1
     - each apodized product rounded to the nearest value
       (t = floor((P + 8) / 16)) instead of truncated
     - 232 cells: an incrementer of 210 cells in front of the 18 ``term1``
       registers of each channel, near the north edge of every channel
       column, 22 delay cells for hold (21 ahead of ``term1`` inputs, one
       ahead of a scan input of ``u_line``), and two
       input pins moved in the read multiplexer for REVISION 0x02
   * - 2
     - sticky overflow flags OVERFLOW0 and OVERFLOW1 in STATUS bits 4 and 5,
       cleared by writing 1 and by core reset
     - 28 cells beside the add stage at the slice centre and the register
       port: two new scan flops ``overflow[0]_reg`` and ``overflow[1]_reg``
       on the clock leaves of ``u_psum.add_sum[23]_reg`` and ``[47]_reg``,
       both in scan chain 3, three buffers that keep drivers within the
       fanout limit, 22 logic gates and one delay cell for hold; one input
       pin moved in the read multiplexer for REVISION 0x03

Revision 2 adds two registers, both in the ``core_clk`` domain and reset by
``core_rst_n``. Scan chain 3 holds both and is two flops longer (961 against
959 in the base), so a test pattern for revision 2 differs from the base's in
that chain.

Software tells the revisions apart by the REVISION byte in CONFIG bits 15:8,
which reads 0x01 in the base, 0x02 in revision 1 and 0x03 in revision 2. A
driver should read it before it uses the OVERFLOW bits of STATUS, which read 0
in the base and in revision 1.

Views
-----

``make views`` writes the hand-off views of a final folder to its ``views/``
(``build/flow/views/``, ``build/eco1/views/``, ``build/eco2/views/``): the
GDS, the abstract (``rbf_slice.lef``), the netlist (``rbf_slice.v``), the SDC
of each mode (``rbf_slice_func.sdc``, ``rbf_slice_shift.sdc``), and a SPEF and
a Liberty timing model for each of the slow and the fast corner. Each
corner's SPEF is extracted with the kit's rules and scaled as sign-off scales
it, to 112% of the capacitance at the slow corner and 88% at the fast corner,
and its model is written in a session that has only that corner loaded, from
the functional constraints without port drivers, so the top adds its own
drivers once. The models are timed with the kit's standard-cell Liberty,
whose fast-corner hold read 0.035 ns worse than the copy that sign-off reads
on release 1.1's views (``runs/10-hand-off-views.rst``), so the top should
keep that margin at the block's pins. The kit's revision gives every input
pin a capacitance range, which lengthens chains of small gates more. On
release 1.1's models the setup arc of ``reg_req`` was 0.143 ns (slow) and
0.061 ns (fast) longer than with sign-off's copy, and every other arc
differed by at most 29 ps (``runs/20-view-timing.rst``). These arc
differences were not measured again on releases 1.2 to 1.4. Inside the
block, the view sessions of release 1.4 (run 32) print slow setup 1.33, 1.32
and 0.57 ns and fast hold 0.02, 0.03 and 0.03 ns for the base and the two
revisions, against sign-off's +1.347, +1.339 and +0.874 ns and +0.039,
+0.048 and +0.044 ns. Sign-off's worst setup path of revision 2 is its
overflow flag path (``u_psum.count[0]_reg`` to ``overflow[1]_reg``), on which
release 1.1's views read 0.718 ns against sign-off's 0.990 ns, a gap that
came from the Liberty's capacitance ranges; the view session's own worst
path of release 1.4 was not printed. These paths lie inside the block and are
not part of a model.
