Technology mapping in synthesis
===============================

The first flow script mapped with its own ABC script, a delay-oriented
``map`` with sizing and no buffering. The channel unit was synthesized alone
(``rbf_channel`` as first written, which differs from commit d3d56a4 only in
``rbf_chan_regs.sv``) with three mappings and timed at the slow corner with
ideal clocks and no wires, to see which mapping the logic wants.

The binding path of the channel is the SRAM read into the capture register
(6.70 ns from the macro's clock), which no mapping touches. The logic paths
had over 2.5 ns of slack with every script, so the choice rests on cell count.
Yosys's own mapping (``abc -D 8333`` with the driver and load constraint) gave
11% fewer cells than the own script for 0.15 ns less slack, and was taken.
Dropping its buffering step saved 186 more cells but lost 0.6 ns on a net of
fanout 32, which placement would have to buffer again.

::

    ABC: WireLoad = "none"  Gates = 3771 ... Delay = 4410.96 ps

.. list-table::
   :header-rows: 1

   * - mapping
     - cells
     - area (um2)
     - worst logic slack (ns)
   * - own script, ``map`` and sizing
     - 5,503
     - 90,462
     - 3.28
   * - Yosys's own, with buffering and sizing (taken)
     - 4,876
     - 88,288
     - 3.13
   * - Yosys's own without the buffering step
     - 4,690
     - 87,016
     - 2.54

Not checked: the mappings were compared on one channel without placement.
With the whole slice, Yosys's mapping leaves 1,748 ``sg13g2_buf_1`` in the
netlist, which repair_design partly removes.
