Six channels through placement
==============================

The first run at CHANNELS = 6 (flow at commit 39d3003, RTL of commit 62861ac,
which registers the adder selects of the focus unit) placed the slice through
repair and detailed placement, and passed the audit and the floorplan check
(``make place report picture audit check-floorplan``).

The first attempt stopped in global placement::

    Error: global_place.tcl, 64 global place: no flops match u_tree*.first[3]*

The settings listed four first-level adders at fixed fractions of the core
width. With six channels the tree has three, and synthesis removes the
fourth, whose inputs are zero. The first level is now placed from the
channel count, each adder midway between its two channels (at 1/6, 1/2 and
5/6 of the width for six channels, and at the old places for eight).

::

    floorplan: cells 680471 um2, 6 srams 478319 um2, core 3575.52 x 703.08 um (2513877 um2), die 3591.00 x 718.20 um
    floorplan: sram row column 595.92 um, centre gap 179.28 um, side gaps 179.28 um, end margins 89.64 um
    report: func, 38270 placed cells, 731798 um2
    report: setup wns 0.713 ns, tns 0.000 ns
    PASS gaps: centre gap 179.5 um, side gaps 179.0 179.5 um under blockages

At six channels the columns are wider than the SRAMs by 179 um, so every gap
takes the column spacing and the centre gap is far above its 80 um minimum.

.. list-table::
   :header-rows: 1

   * - figure
     - 8 channels (run 04)
     - 6 channels
   * - cells at synthesis (of them ABC buffers)
     - 41,371 (1,748)
     - 31,210 (1,314)
   * - flops
     - 8,757
     - 6,757
   * - placed cells (no fill, tap or decap)
     - 50,871
     - 38,270
   * - placed cell area (um2)
     - 958,852
     - 731,798
   * - start utilization
     - 0.4600
     - 0.4610
   * - die (um)
     - 4,120.20 x 824.04
     - 3,591.00 x 718.20
   * - setup WNS / TNS in func (ns)
     - 0.024 / 0
     - 0.713 / 0
   * - setup WNS in shift (ns)
     - 4.395
     - 3.703

The placed count is still 23% above the planned 31,000, since repair, ties and
scan add about 7,000 cells to the synthesized netlist. The worst func paths
are now the partial-sum add stage (``u_psum.add_sum[47]``), no longer the
focus unit. Hold was not judged at this stage, since the clocks are ideal.
