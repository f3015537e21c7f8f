Release 1.3 build
=================

``make -j2 signoff`` was run on a clean checkout to build the clock-gated
base and both revisions and to sign them off. It was started on commit
f2a8d16 and stopped by revision 1's stage, which failed as on candidate D
after its third hold round (run 28). The stage was changed in commit
74a6d0a, the checkout was moved to that commit with ``git pull``, and ``make
-j2 signoff`` was run again in the same folder. Make rebuilt revision 1's
stage alone, since the inputs of every other stage have the same content in
both commits. The base's synthesis netlist and final database are byte for
byte those of candidate D (run 28), and revision 2's final database that of
revision 2's candidate stage. The run was stopped once revision 1 was built,
before its own sign-off runs, because these take over an hour and the
session had less left. So no ``make signoff`` of release 1.3 has completed,
and the release is not marked.

Instead, ``signoff run --release`` ran on each of the three final databases
of this build, and the own scripts ran on each (floorplan and scan check,
pin compare, clock report on sign-off's extracted wires, partial-sum
latency, scan shift, four-state reset, frozen compare and power breakdown).
The base's release run ran on candidate D's folder, whose databases are
these. Every item passed except ``record``, which compares the figures with
``runs/signoff.csv`` and fails because that file still holds release 1.2's,
and the own clock report, which fails on skew and one SRAM's clock lead as
in run 28.

=======================  ===========  ==========  ==========
``--release`` run        base         revision 1  revision 2
=======================  ===========  ==========  ==========
items passed             28           30          30
items failed             ``record``   ``record``  ``record``
``power_mw``             60.484       60.558      60.513
``cell_area_um2``        784,733      787,814     785,143
setup, slow corner (ns)  +1.512       +1.279      +1.015
hold, fast corner (ns)   +0.020       +0.034      +0.020
ECO instances                         249         27
own clock report skew    0.472 ns     0.460 ns    0.470 ns
=======================  ===========  ==========  ==========

The ``lock``, ``frozen``, ``rebuilt``, ``levels`` and ``faults`` items were
not applicable where the run says so. Both locked goals are met on all three.
The kit's extra DRC rules are left out of a release run of this size.

Before and after
----------------

Release 1.2's figures come from its base rebuilt in run 26 and from run 25;
release 1.3's from this run unless marked.

.. list-table:: Power at the workload, mW (``make power-breakdown``)
   :header-rows: 1

   * - group
     - release 1.2
     - release 1.3
   * - clock network (buffers, gates, wires, clock pin load)
     - 20.62
     - 18.06
   * - SRAMs
     - 9.65
     - 9.65
   * - registers: FIR
     - 7.19
     - 7.06
   * - registers: focus
     - 4.58
     - 2.32
   * - registers: windows
     - 3.38
     - 0.82
   * - registers: apodization
     - 3.52
     - 2.08
   * - registers: channel front end
     - 4.46
     - 4.33
   * - registers: partial sums, trees, truncation
     - 5.54
     - 4.58
   * - registers: line control, register port, configuration, resets
     - 1.00
     - 1.11
   * - logic
     - 12.05
     - 10.47
   * - total (sign-off ``power_mw``)
     - 72.00
     - 60.48

The trees' and the truncation stage's registers draw less although they are
not gated, since their inputs now hold between the clocks that write the
stages before them. Leakage is 0.012 mW in both.

.. list-table:: Cell area by origin (``scripts/cell_origin.tcl`` on the final databases)
   :header-rows: 1

   * - origin
     - release 1.2 cells
     - um2
     - release 1.3 cells
     - um2
   * - scan flops
     - 6,757
     - 429,196
     - 6,757
     - 429,193
   * - logic from synthesis
     - 23,019
     - 245,947
     - 20,674
     - 228,103
   * - clock gates of the RTL
     - 75
     - 2,313
     - 171
     - 5,274
   * - tie cells
     - 4,861
     - 35,279
     - 797
     - 5,785
   * - buffers of the timing-driven placement
     - 4,022
     - 30,551
     - 2,645
     - 19,851
   * - wire, slew and fanout buffers
     - 998
     - 20,811
     - 2,380
     - 29,694
   * - port buffers
     - 234
     - 2,123
     - 234
     - 1,814
   * - clock tree buffers
     - 1,780
     - 53,525
     - 1,830
     - 43,165
   * - balance buffers at clock gates and leaves
     - 15
     - 136
     - 798
     - 7,239
   * - SRAM clock buffers and dummy loads
     - 173
     - 2,074
     - 241
     - 2,014
   * - hold buffers
     - 498
     - 8,132
     - 762
     - 12,443
   * - antenna diodes
     - 14
     - 76
     - 29
     - 158
   * - standard cells without fill (sign-off ``cell_area_um2``)
     - 42,446
     - 830,164
     - 37,318
     - 784,733

The logic lost 17,844 um2 of hold multiplexers to the clock gates. Fewer
placer buffers were needed on the smaller netlist, and more placement-stage
repair buffers, since the gates' enables fan out to whole stages.

Tie cells by the number of pins they hold: release 1.2 had 4,861 cells of 1
pin. Release 1.3 has 28, 19, 39, 38, 61, 63 and 549 cells of 1 to 7 pins, and
none of 8, so every tie net has room for the ECO stages' moved pin.

.. list-table:: Clock, timing, wires and supply
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.3
   * - clock buffers (tree, balance, SRAM) and dummy loads
     - 1,801 and 167
     - 2,634 and 235
   * - insertion, slow corner, extracted (own clock report)
     - 2.601 ns mean, 2.522 to 2.720 ns
     - 2.793 ns mean, 2.539 to 3.011 ns
   * - skew among registers, slow corner (plan: 300 ps)
     - 0.198 ns
     - 0.472 ns
   * - SRAM clock lead, slow corner (plan: 0.5 to 0.9 ns)
     - 0.680 to 0.744 ns
     - 0.669 to 0.919 ns
   * - setup, slow corner, base
     - +1.470 ns
     - +1.512 ns
   * - hold, fast corner, base
     - +0.066 ns
     - +0.020 ns
   * - setup, revision 1 and revision 2
     - +1.476 and +1.235 ns
     - +1.279 and +1.015 ns
   * - wire length, signal nets (detailed route)
     - 2,369,303 um, 311,753 vias
     - 2,429,484 um, 301,326 vias
   * - SRAM pin edge usage, Metal2 and Metal3 (``scripts/routing_usage.tcl``)
     - 84.4% (540 GCells full) and 78.0% (250)
     - 83.1% (495) and 80.8% (472)
   * - partial-sum band usage, Metal2 and Metal3
     - 88.8% and 80.2%
     - 89.1% and 79.9%
   * - static IR drop, worst rail
     - 0.045%
     - 0.035%

Paths of the base of record
---------------------------

The three worst setup paths at the slow corner in mode ``func`` are SRAM
reads of channel 1 into its capture register, from sign-off's ``setup.rpt``::

    1.5116 gen_channel[1].u_channel.u_sram.u_macro  gen_channel[1].u_channel.capture[19]_reg
    1.5129 gen_channel[1].u_channel.u_sram.u_macro  gen_channel[1].u_channel.capture[23]_reg
    1.5130 gen_channel[1].u_channel.u_sram.u_macro  gen_channel[1].u_channel.capture[17]_reg

The worst hold path at the fast corner runs from a gated product register
straight into the truncation register, the site of revision 1, from
sign-off's ``hold.rpt`` (clock paths shortened)::

    0.8436 ^ gen_channel[3].u_channel.u_apod.u_product_gate.u_cell/GCLK (sg13g2_slgcp_1)
    0.9493 ^ gen_channel[3].u_channel.product[7]_reg/CLK (sg13g2_sdfrbpq_1)
    1.1286 v gen_channel[3].u_channel.product[7]_reg/Q (sg13g2_sdfrbpq_1)
    1.1347 v gen_channel[3].u_channel.term1[3]_reg/D (sg13g2_sdfrbpq_1)
             1.1347   data arrival time
    1.1742 ^ gen_channel[3].u_channel.term1[3]_reg/CLK (sg13g2_sdfrbpq_1)
             0.0500   clock uncertainty
            -0.1093   library hold time
             1.1150   data required time
             0.0198   slack (MET)

The product register is clocked 0.22 ns before the truncation register, since
the gate tree of channel 3 comes out early in the extraction (run 28).
