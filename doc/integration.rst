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

These are the figures of the frozen netlist. The floorplan script derives them
again on every run and prints them, and the floorplan check holds them.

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
The block's own drop is 0.04% on ``VDD`` and 0.05% on ``VSS`` (sign-off of run
09, fed from every TopMetal1 strap, at the workload's 72.3 mW), well inside
its share.

Layers
------

Signals use Metal1 to Metal5, with Metal2 and Metal4 vertical and Metal3 and
Metal5 horizontal. The block's supply straps use Metal1 (rails), Metal5 (over
the SRAM row) and TopMetal1. TopMetal2 is left free for the chip top, and no
wire of the block lies on it.

Views
-----

``make views`` writes the hand-off views of the final database to
``build/flow/views/``: the abstract (``rbf_slice.lef``), the netlist
(``rbf_slice.v``), the constraints as read (``rbf_slice.sdc``), and a SPEF
and a Liberty timing model for each of the slow and the fast corner. Each
corner's model is written in a session that has only that corner loaded, from
the functional constraints without port drivers, so the top adds its own
drivers once. The SPEF of both corners comes from the kit's nominal
extraction rules and holds the same values, so the corner spread of wire
capacitance (about 12% either way) is not in the views.
