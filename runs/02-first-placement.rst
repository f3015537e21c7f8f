First full-size placement
=========================

The first placement of the whole slice (RTL of commit 659c280, full flow with
timing- and routability-driven global placement) met setup in func by 0.89 ns
with ideal clocks, but not the floorplan. At a target density of 0.62 the
placer packed the logic into the middle of the slice and left the columns of
channels 0 and 7 nearly empty (seen in the layout picture), although the core
is only 46% full. At 0.45 the cells covered the region, but nothing held the
partial-sum path to its band: the input registers spread from x = 330 to
2,284 um instead of sitting at the west pins, the add stage landed at
x = 2,965 um instead of the centre (2,060 um), and the tree registers sat
under the north edge (y = 773 um) next to the channel outputs.

Two changes followed. The density target went to 0.45, close to the cell
density of the logic region (0.96 mm2 of cells in 2.5 mm2), which spreads the
cells over the whole region. The partial-sum registers, the tree roots and the
first tree level are now set along the band before global placement and held
there while the rest is placed: input at the west edge, relay at a quarter of
the width, add stage and tree roots at the centre, output at the east edge,
each first-level adder between its two channels in the rows above. The second
tree level was left to the placer, because its two halves share one register
name in the netlist.

::

    global place: 49 band flops at 0.000 of the core width, 83 um wide
    global place: 177 band flops at 0.500 of the core width, 248 um wide
    report: setup wns 0.867 ns, tns 0.000 ns
    report: band u_psum.add_* ... centre (2047, 507) um

.. list-table::
   :header-rows: 1

   * - figure
     - density 0.62
     - density 0.45
     - 0.45 and band
   * - setup WNS in func (ns)
     - 0.894
     - 0.808
     - 0.867
   * - input registers, x (um)
     - not measured
     - 330 to 2,284
     - 12 to 67
   * - add stage, centre (um)
     - not measured
     - (2,965, 638)
     - (2,047, 507)
   * - first tree level, mean y (um)
     - not measured
     - 773
     - 564
   * - placed cells
     - 51,482
     - 51,455
     - 51,445

Not checked: routing congestion, since no global route was run; the channel
logic is only partly inside its column (24% to 61% of each channel's named
cells).
