Clock skew on extracted wires
=============================

The base of run 13 passed sign-off but missed the plan's skew goal. The own
clock report on sign-off's extracted wires read::

    clock: slow, 6708 registers, insertion 2.689 ns mean, 2.519 to 2.941 ns, skew 0.422 ns
    clock: slow, earliest psum_out\[15\]_reg, latest gen_channel\[5\].u_channel.start_position\[39\]_reg
    FAIL skew 0.422 ns at the slow corner, over 0.300 ns

The balancing step had judged the tree on the placement estimate, which read
0.253 ns. Arrivals fell into two groups: 4,745 ungated registers from 2.53 to
2.81 ns and 1,914 registers behind clock gates from 2.77 to 2.94 ns.

Cause
-----

The estimate gave clock nets the signal wire values of the flow (0.29 fF/um,
0.49 ohm/um). Sign-off's extraction of run 13 gave its 1,206 clock nets over
20 um 0.166 fF/um and 2.78 ohm/um, of which 84% is the 18,425 via cuts at
20 ohm each and 0.44 ohm/um is wire. Against the extraction the estimate
placed the ungated registers 0.384 ns late and the gated ones 0.178 ns late,
so that the gated branches, balanced to the ungated ones on the estimate,
ended 0.2 ns behind them.

The balancing step also put its buffers in front of the driver of a
register's clock net, which for a register hung on a trunk net delays the
whole subtree below that trunk. With the first corrected estimate this made
the step chase its own latest register: 13, 148, 946 and 99 buffers in four
rounds, with the latest register moving from 2.841 to 3.024 ns.

Fixes and development builds
----------------------------

Each build below rebuilt the clock tree and everything after it from the
placement of run 13, and was measured with the hand-off extraction (the
kit's rules, sign-off's via resistances, capacitance x 1.12 and x 0.88) and
the own clock report. Hold is read with the kit's Liberty 0.1.4, which is
0.035 ns worse at the fast corner than the copy that sign-off reads.

.. list-table::
   :header-rows: 1

   * - build
     - change
     - skew, slow (ns)
     - SRAM lead, slow (ns)
     - setup (ns)
     - hold, fast (ns)
   * - run 13
     - none
     - 0.422
     - 0.506 to 0.694
     - +1.20
     -
   * - a
     - clock wires 0.17 fF/um and 2.8 ohm/um, vias spread per micron; trunk registers delayed at their own pins; window 0.22 ns
     - 0.374
     - 0.584 to 1.007
     - +1.30
     - +0.01
   * - b
     - 0.166 fF/um and 0.44 ohm/um, vias left out; window 0.20 ns
     - 0.297
     - 0.784 to 0.939
     - +1.49
     - +0.04
   * - c
     - window 0.17 ns, SRAM lead target 0.6 ns
     - 0.264
     - 0.628 to 1.007
     - +1.37
     - +0.04
   * - d
     - SRAM lead target 0.7 ns, SRAM taps within 500 um
     - 0.267
     - 0.684 to 0.829
     - +1.42
     - +0.03

Spreading the via resistance over the wire length (build a) made long trunk
nets late in the estimate: the correlation between estimated and extracted
register arrivals was 0.44, and 0.84 with the wire resistance alone, which
also set the estimate of the tap nets within 0.1 ns of the extraction. The
vias sit at the pins, where they add a few picoseconds.

In builds b and c the SRAM leads went over the plan's 0.9 ns. The tap search
had hung SRAM clock buffers on tree nets up to 2 mm from the SRAM, and the
estimate of those wires was 0.15 to 0.28 ns slower than the extraction, while
the one SRAM tapped 417 um away came within 0.01 ns. Build d limits the
search to taps within 500 um of the pin, and every SRAM found one within
0.06 ns of the target on the estimate.

Build d at the slow corner::

    clock: slow, 6708 registers, insertion 2.639 ns mean, 2.516 to 2.783 ns, skew 0.267 ns
    clock: slow, 172 port registers, furthest -0.123 ns from the mean (psum_out\[15\]_reg)
    clock: slow, SRAM clock lead 0.684 to 0.829 ns over 6 SRAMs

The balancing step added 71 buffers in one round, against 70 in run 13. The
remaining gap between estimate and extraction is about 0.1 ns of spread, with
the east-edge ``psum_out`` registers earliest on extracted wires. The
development builds were not signed off; the build of record is run 15.
