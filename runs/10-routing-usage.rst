Routing usage of the routed slice
=================================

Global routing of run 09 ended without overflow, so its congestion report
file stayed empty and the usage along the SRAM row was never read. It was
read afterwards from the databases of run 09 in two ways. The global-route
database keeps the router's grid, with the capacity and usage of every GCell
(7.2 um square) on each layer. Its usage includes the capacity that the layer
adjustments and the macros take away, which was found by routing a copy of
the same database again with every signal net but one taken out. That route
counts the pins of the nets taken out as obstacles, so it overstates the
capacity taken away by about one Metal2 track in 211 GCells of the row that
holds the SRAM pins. The wiring of the final database was also counted per
GCell and layer against the layer's tracks in that GCell, with the part of a
GCell that lies over an SRAM left out on Metal2 to Metal4.

The flow's own report, at the end of its first global route::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          153232         67774           44.23%             0 /  0 /  0
    Metal3          330531        145292           43.96%             0 /  0 /  0
    Metal4          375191         45029           12.00%             0 /  0 /  0
    Metal5          559355         68290           12.21%             0 /  0 /  0
    Total          1418309        326385           23.01%             0 /  0 /  0

The router reached this only after five extra iterations
(``GRT-0101 Running extra iterations to remove overflow``). The same route,
run again on a copy of the clock-tree database with a congestion report at
each step, gave the same wire length (3,245,738 um) and showed what those
iterations removed. The first report lists 2,434 overflowing GCell edges
(total overflow 4,485) and the last 102, all of them vertical. Of the 2,434,
1,554 lie in the logic outside the band, 754 in the band, 86 at the SRAM
pin edge and 40 in the gaps between the SRAMs.

Usage by region
---------------

The regions are rows of GCells across the whole width: the SRAM pin edge from
194.4 to 230.4 um (the row that holds the SRAM pins at 198.9 um and the four
above it), the east-west band from 410.4 to 554.4 um (the partial-sum pins,
the band rows and the first tree level), and the logic between and above
them. Global-route usage is demand over the capacity left after the layer
adjustments and the macros, summed over the region. "At capacity" counts the
GCells with no track left in the router's grid. Track use is routed wire
length over track length.

.. list-table::
   :header-rows: 1

   * - region
     - layer
     - global route, usage
     - global route, GCells at capacity
     - routed tracks, mean
     - routed tracks, worst GCell
   * - SRAM pin edge
     - Metal2
     - 32%
     - 314 of 2,252
     - 11%
     - 75%
   * -
     - Metal3
     - 49%
     - 314 of 2,505
     - 23%
     - 56%
   * -
     - Metal4
     - 5%
     - 28 of 2,334
     - 3%
     - 53%
   * -
     - Metal5
     - 11%
     - 108 of 2,505
     - 8%
     - 53%
   * - band
     - Metal2
     - 57%
     - 2,802 of 9,127
     - 16%
     - 58%
   * -
     - Metal3
     - 57%
     - 1,017 of 10,020
     - 27%
     - 70%
   * -
     - Metal4
     - 18%
     - 247 of 9,127
     - 11%
     - 82%
   * -
     - Metal5
     - 29%
     - 7 of 10,020
     - 23%
     - 77%
   * - other logic
     - Metal2
     - 45%
     - 5,727 of 21,933
     - 13%
     - 58%
   * -
     - Metal3
     - 47%
     - 1,790 of 24,048
     - 22%
     - 68%
   * -
     - Metal4
     - 12%
     - 449 of 21,933
     - 7%
     - 76%
   * -
     - Metal5
     - 8%
     - 0 of 24,048
     - 7%
     - 59%

On Metal3 and Metal5 most of the GCells at capacity at the SRAM pin edge
lie in its lowest row, which the macros cut to about four tracks on Metal3
and six on Metal5. The four rows above it are used less than the band
(Metal3 37% to 57%, Metal2 31% to 40%). In the gaps between the SRAMs the
mean usage stays below 7% on every layer, and the busiest GCells there, in
the centre gap under the register port, use at most 60% of their tracks. No
signal wire runs over an SRAM on any layer, because the router's grid leaves
no Metal5 capacity over the macros.

.. figure:: 10-routing-usage.png

   Routed track use per GCell, Metal2 to Metal5 from the top, from dark blue
   (none) to red (every track), with the SRAMs in grey on Metal2 to Metal4,
   where they block the tracks. The marks on the left give the rows of the
   SRAM pin edge (magenta) and of the band (cyan).

Margin
------

The risk of overflow along the macro row did not occur. The SRAM pin edge
ended with no overflow and was less used than the band and the logic above
it, and only 86 of the 2,434 overflowing edges of the router's first pass
lay there. The router's grid itself holds no margin, since every region has
GCells at capacity on Metal2 and Metal3. The margin lies in the layer adjustments, which keep 65% of
Metal2, 50% of Metal3 and 15% of Metal4 and Metal5 from the global router.
The detailed router used that room, with at most 75% of the tracks of any
GCell at the SRAM pin edge and 82% in the band, and ended with no violation.

Not checked: the usage after a revision, and the usage of the fresh build,
whose detailed wiring differs from this one.
