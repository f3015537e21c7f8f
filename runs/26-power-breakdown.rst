Power of release 1.2's base by group
====================================

Release 1.2's base was rebuilt on this machine with ``make gds`` from commit
b274832, whose flow and RTL are those of b77c039, the build of record. Sign-off
gives it the same 830,164 um2 of cells, 42,446 placed cells and 72.00 mW as
run 25. Sign-off's power and IR items were then run alone on it
(``signoff run signoff/rbf_slice.toml --only power,ir``), which passed::

    pass total: 72 mW on the run test=workload, mode func, corner typ_1p20V_25C
    note: activity comes from a run without cell delays, so glitch power is left out

Its figures are 54.06 mW internal, 17.92 mW switching and 0.012 mW leakage,
and 20.62 mW clock network, 29.67 mW sequential, 12.05 mW combinational and
9.66 mW in the SRAMs.

The breakdown
-------------

``make power-breakdown`` (``scripts/power_breakdown.tcl``) reads the final
database, the run's typical-corner SPEF, its activity file and its port loads,
and the flow platform's typical Liberty (revision 0.1.3), which the sign-off
run reads too. It sums each instance's power by group. The clock network is
every cell that drives a clock net, the clock gates and the tree's dummy
loads, with the clock wires and the register clock pins' capacitance in its
switching power. A register's internal power is split into the part that its
clock pin alone draws, computed again with every other register pin at rest,
and the rest. Combinational cells have no unit names after flat synthesis, so
each goes to the first unit, by size, whose register data cones hold it. The
total was 71.997 mW against sign-off's 71.999 mW. With the kit's own typical
Liberty (revision 0.1.4) it was 72.82 mW, all of the difference in switching
power, since that revision gives other pin capacitances. A run with an
activity file that sets no pin of the netlist fails
(``make power-breakdown-bad``)::

    power breakdown: FAIL, the activity file sets no pin of this netlist

.. list-table:: Release 1.2's base at the workload, mW
   :header-rows: 1

   * - group
     - cells
     - register clock pins
     - other
     - total
   * - clock network (buffers, gates, wires, clock pin load)
     - 2,043
     -
     - 20.62
     - 20.62
   * - SRAMs
     - 6
     -
     - 9.65
     - 9.65
   * - registers: FIR
     - 1,044
     - 5.28
     - 1.91
     - 7.19
   * - registers: focus
     - 912
     - 4.61
     - -0.03
     - 4.58
   * - registers: channel front end (input, SRAM request, capture)
     - 627
     - 3.17
     - 1.29
     - 4.46
   * - registers: apodization
     - 558
     - 2.82
     - 0.70
     - 3.52
   * - registers: windows
     - 744
     - 3.76
     - -0.38
     - 3.38
   * - registers: partial sums, trees, truncation
     - 731
     - 3.70
     - 1.84
     - 5.54
   * - registers: line control, register port, configuration, resets
     - 2,141
     - 0.97
     - 0.04
     - 1.01
   * - logic: FIR, focus, partial sums, apodization, trees
     - 21,651
     -
     - 10.34
     - 10.34
   * - logic: channel, SRAM inputs, windows, outputs and the rest
     - 7,120
     -
     - 1.71
     - 1.71
   * - tie cells, fill and diodes
     - 103,584
     -
     - 0.00
     - 0.00
   * - total
     - 141,161 with fill
     - 24.31
     - 47.69
     - 72.00

Leakage is 0.012 mW in all, and is counted in the rows above. A negative
remainder is the internal power of a register whose data pins
switch at a low rate, since the kit's tables give a flop at rest a negative
internal energy on its data pins.

What it decides
---------------

The clock spends 45 mW of the 72: 20.6 mW in the tree and 24.3 mW at the
register clock pins, about 3.6 uW per register pin. Most of that goes to
registers that take a new value in only some clocks of the four-clock sample
period: the windows (744 registers, loaded about once per sample), the focus
unit (912, each written in one or two slots) and the apodization stages (558,
two clocks in four). Together they draw 11.2 mW at their clock pins, so
gating them (step 5 of the recovery plan) is the one step that can take the
slice to 66 mW. The FIR registers accumulate in every clock and cannot be
gated. The partial-sum stages and the trees stay ungated (design review,
rows P1 and P2), and the truncation stage is left on the free clock because
revision 1 changes it. Shared ties save area and almost no power (their
leakage is in the zero row). Leaves of 8 and the sizing step remove a few
hundred cells of the clock and data paths, worth about a milliwatt. The SRAMs
take 9.65 mW, which the flow cannot change.
