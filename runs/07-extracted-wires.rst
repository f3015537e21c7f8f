Wire estimate from extraction, stopped in the clock tree
========================================================

This run tried the fixes for the misses of run 06 together, on the flow of
commit 0044cf7 with these changes (not committed):

* signal wires estimated at 1.5 ohm/um and 0.26 fF/um, the capacitance that
  extraction gives ``u_psum.add_sum[26]`` (0.479 pF over about 1.8 mm at the
  typical corner, against 169 fF from the technology LEF's layer values),
* ``buffer_ports`` ahead of repair in the placement stage,
* a hold check on ``scan_in[*]`` in the flow's constraints,
* antenna repair at global route with a ratio margin of 30% instead of 10%.

Placement then saw the long partial-sum wires as they are. Repair put in 72
buffers, and ``buffer_ports`` 160 input and 74 output buffers::

    [INFO RSZ-0027] Inserted 160 sg13g2_buf_1 input buffers.
    [INFO RSZ-0028] Inserted 74 sg13g2_buf_1 output buffers.
    worst slack max -0.09
    u_psum.add_sum[23]_reg/D (sg13g2_sdfrbpq_2)    7.72    7.81   -0.09 (VIOLATED)

.. list-table::
   :header-rows: 1

   * - figure
     - run 06
     - run 07
   * - setup WNS at placement, ideal clocks (ns)
     - +0.713
     - -0.09
   * - worst endpoint at placement
     - ``u_psum.add_sum[47]``
     - ``u_psum.add_sum[23]``
   * - sinks moved off full eco leaves
     - 0
     - 12

The placement figure is the honest one: run 06 met +0.71 at placement and
missed by 0.57 ns at sign-off. The clock tree stage built the tree and moved
the eco sinks, and then ran for over six minutes of one CPU in its SRAM tap
search without printing, where run 06 took under a minute for the whole
stage. It was stopped, so nothing after the tree was measured, and the cause
of the stall was not found. The flow changes were set back, so the committed
flow is still the one of run 06.
