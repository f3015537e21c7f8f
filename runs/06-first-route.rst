First routed slice and sign-off run
===================================

The first full run to GDS (flow at commit a4b63ee, RTL of commit 62861ac,
CHANNELS = 6) went from the placed database of run 05 through the clock tree,
repair at both corners, global and detailed routing to the final database and
its GDS, and then through ``signoff run`` in full.

Clock tree
----------

The tree builder takes the six SRAM clock pins off the net, builds the
register tree with leaves of six sinks (so that every leaf at an eco site has
room for two new flops), and then gives each SRAM clock pin a buffer of its
own, fed from the ungated tree net whose measured arrival comes nearest 0.7 ns
ahead of the registers at that SRAM's pins. The estimate of buffer and wire
delay first missed by up to 0.5 ns, because a long wire on an upper tree net
slowed its other sinks too. The buffer now sits beside its tap and drives the
wire itself, and each SRAM keeps the best of four measured taps.

::

    clock: slow, 6708 registers, insertion 2.287 ns mean, 2.148 to 2.368 ns, skew 0.220 ns
    clock: fast, 6708 registers, insertion 0.991 ns mean, 0.932 to 1.034 ns, skew 0.102 ns
    clock: slow, 172 port registers, furthest +0.046 ns from the mean (psum_out\[19\]_reg)
    clock: widest clock net 8 sinks, widest eco leaf 6

.. list-table::
   :header-rows: 1

   * - channel
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
   * - SRAM clock lead at slow (ns)
     - 0.529
     - 0.690
     - 0.732
     - 0.799
     - 0.630
     - 0.729
   * - at fast (ns)
     - 0.202
     - 0.289
     - 0.307
     - 0.334
     - 0.271
     - 0.313

Repair after the tree added 289 ``sg13g2_dlygate4sd3_1`` for hold. The SRAM
input hold was met without delay cells near the pins, as planned.

Routing
-------

Global routing (Metal2 to Metal5, adjustments 0.65, 0.5, 0.15 and 0.15) ended
with no overflow on any layer, at 43% of Metal2, 41% of Metal3, 11% of Metal4
and 13% of Metal5. Antenna repair found 17 nets, and 37 diodes in three rounds
cleared them. Detailed routing took 10 minutes on 8 threads and ended with no
violation. The congestion map along the SRAM pin edge and the band was not
read: the global router writes no map without overflow, and a count from the
route guides overstated the demand several times over.

Sign-off
--------

``signoff run signoff/rbf_slice.toml --out build/signoff/full -j 8`` passed
routing, LVS, equivalence, gate simulation, clocks, grid and static drop, and
failed four checks:

::

    FAIL  antenna      5 nets break an antenna rule: ... gen_channel[3].u_channel.sample_data[3] on Metal4 (ratio 321.02, at most 200.00)
    FAIL  slack        setup/func/slow_1p08V_125C: -0.57186 ns, u_psum.relay_sum[24]_reg/Q to u_psum.add_sum[47]_reg/D; 13 of 13954 endpoints miss
    FAIL  slack        hold/shift/slow_1p08V_125C: -0.10257 ns, scan_in[3] to u_regport.u_request.first_reg/SCD
    FAIL  electrical   capacitance/func/slow_1p08V_125C: 45 pins over; worst u_psum.add_sum[26]_reg/Q 541.9 fF (at most 300)
    FAIL  electrical   port_buffers: 110 ports meet logic with no buffer or pad between
    FAIL  crossings    unlisted/func: 48 crossings with no [[crossing]] entry

The setup and capacitance misses have one cause. The flow estimates wires
from the technology LEF's layer values, which give ``u_psum.add_sum[26]`` (1.8
mm from the centre to the east pins) 169 fF, while the extraction gives it
542 fF at the slow corner. So repair saw neither the capacitance limit on the
partial-sum wires nor the 1.0 ns slew that ``u_psum.relay_sum[24]_reg`` (a
size 1 flop) drives into its 900 um wire to the add stage. The wire estimate
must follow the extraction rules, and repair must then run again on those
nets. The hold misses in shift are on scan inputs, which the flow times
against no clock, since it reads only the functional constraints. The
antenna misses are on nets that detailed routing changed after the repair at
global route. The port buffers were never inserted.

.. list-table::
   :header-rows: 1

   * - figure
     - after the tree
     - global route
     - sign-off
   * - setup WNS / TNS, func, slow (ns)
     - +0.57 / 0
     - +0.11 / 0
     - -0.572 / -1.877
   * - hold WNS, fast (ns)
     - +0.05
     - +0.03
     - met in func, -0.074 in shift
   * - overflow
     - not run
     - 0
     - not run
   * - router violations
     - not run
     - not run
     - 0

The project's own scripts on the routed design: the partial sum passes
exactly four registers from every ``psum_in`` pin to ``psum_out``, the
floorplan and scan check passes, the scan shift simulation checks 9,251 bits
on all eight chains, and the four-state simulation finds ``psum_out_valid``
and ``reg_ack`` known in all 421 samples through and after reset. Each was
also seen to fail on its case in tests/cases. The clock report on the final
database (placement parasitics, not extracted ones) gives a skew of 0.219 ns
at the slow corner and SRAM leads of 0.533 to 0.800 ns. The hand-off views
were written from this database by the commands of ``make views``, run by
hand: the slow session reads a setup slack of -0.64 ns and the fast one a
hold slack of -0.02 ns on the nominal extraction.

DRC had not ended when this record was written. The front-end, back-end and
well decks and five of the six tiles of the extra rules had ended, each with
no marker, and one tile of the extra rules was still running after 35
minutes.
