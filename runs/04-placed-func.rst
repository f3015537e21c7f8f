Placed setup in func
====================

The full flow at commit acdeecd (RTL of commit 98a7648) placed the slice
through repair and detailed placement. Setup in func at the slow corner, with
scan flops, clock gates, 5% derates, 250 ps of setup uncertainty, ideal clocks
and placement parasitics (``make report``), is met by 24 ps. The RTL commits
that moved the focus unit onto one shared adder cost the margin: the same flow
on the RTL of commit 659c280 had 0.87 ns.

::

    report: func, 50871 placed cells, 958852 um2
    report: setup wns 0.024 ns, tns 0.000 ns

The worst paths, all in core_clk:

.. list-table::
   :header-rows: 1

   * - start
     - end
     - slack (ns)
     - on the path
   * - ``gen_channel[5].u_channel.slot[3]_reg``
     - ``gen_channel[5].u_channel.u_focus.rate[14]_reg``
     - 0.024
     - 1.26 ns in four ``sg13g2_buf_1`` that repair put on the slot decode
       (fanout 31), a 20-bit ripple carry of about 3.5 ns, the saturation select
       and a fanout-5 ``nor3`` driving 0.54 ns
   * - same start, other ``u_focus.rate`` bits of channel 5
     - ``rate[1]`` to ``rate[15]``
     - 0.03 to 0.08
     - the same carry chain
   * - SRAM ``A_CLK``
     - ``gen_channel[c].u_channel.capture[*]_reg``
     - about 1.0
     - 6.70 ns of read access, 0.02 ns of wire

The SRAM read needs the early SRAM clock of the clock plan once the tree is
built, since the tree's insertion delay at the SRAMs alone would eat the
remaining 1 ns. The focus path needs the RTL to register the slot decode or
split the shared adder.

.. list-table::
   :header-rows: 1

   * - figure
     - RTL 659c280
     - RTL 98a7648
   * - cells at synthesis (of them ABC buffers)
     - 42,001 (1,690)
     - 41,371 (1,748)
   * - flops
     - 8,725
     - 8,757
   * - placed cells (no fill, tap or decap)
     - 51,445
     - 50,871
   * - start utilization
     - 0.4612
     - 0.4600
   * - setup WNS / TNS in func (ns)
     - 0.867 / 0
     - 0.024 / 0
   * - setup WNS in shift (ns)
     - 4.675
     - 4.395

Not run: clock tree, hold, global routing (so no overflow figure), detailed
routing and DRC. The cell count is 1.6 times the 31,000 of the requirements
at CHANNELS = 8.
