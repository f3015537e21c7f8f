Clock balance on extracted wires (trial)
========================================

The base of release 1.3 misses the plan's skew among registers (0.472 ns
against 300 ps) and one SRAM's clock lead (0.919 ns against 0.5 to 0.9 ns) on
the extracted wires. Three attempts in the clock tree stage missed
(run 28). This run tries a fourth way: a balance on the extracted wires after
routing, as an ECO on the routed base, in the trial stage ``make
clock-balance`` (``flow/clock_balance.tcl``). The stage is not part of the
release build, so release 1.3 is unchanged by it. Every run below started
from the release base, whose final database is byte for byte that of run 30.

Where the spread comes from
---------------------------

The register arrivals at the slow corner on sign-off's extracted SPEF, read
in a scratch session (``get_property arrival_max_rise`` at each clock pin),
grouped by balance point: the clock gate above a register, else its leaf
buffer, else the register itself on a trunk net.

* Within one leaf the registers lie at most 0.008 ns apart (median
  0.001 ns), so a change ahead of a leaf or a gate moves all its registers
  together.
* The 2,664 ungated registers lie between 2.645 and 2.939 ns (0.294 ns), and
  98% of them between 2.671 and 2.884 ns.
* The 4,044 registers behind the 171 clock gates lie between 2.539 and
  3.011 ns. The earliest are the product stage of channel 4 (2.539 ns, no
  balance buffer), the latest the shadow words 10 and 7 of channel 1's
  register file (3.011 and 2.971 ns, with two balance buffers each).

So the gates' branches make the spread, as run 28 found, and the ungated
tree alone would fit in 300 ps.

The stage
---------

The stage reads the routed base, extracts both corners with the kit's rules
as the revisions' stages do, and measures the registers on ``core_clk`` at
the slow corner. It takes the window of 0.24 ns (60 ps under the plan's
limit, for the change that routing the edits again brings) that needs the
fewest changes with no balance point left outside: a point before the window
gets balance buffers (``sg13g2_buf_2``, counted at 0.12 ns each) ahead of its
clock input, a point after it loses balance buffers that the clock tree stage
put there. Then an SRAM whose clock leads the registers at its pins by more
than 0.88 ns, with the moves counted, gets as few buffers ahead of its clock
buffer as bring the lead under that. The touched clock nets are routed again
with the revisions' routing procedure (global route, detailed route of every
net from its guides, antenna passes).

.. list-table::
   :header-rows: 1

   * - run
     - changes
     - skew (ns)
     - SRAM lead (ns)
     - setup / hold, own extraction (ns)
   * - start (release base)
     -
     - 0.472
     - 0.669 to 0.919
     - +1.478 / -0.008 (fast)
   * - A, scratch copy, registers only
     - 80 added, 2 removed
     - 0.256
     - 0.667 to 0.968 (two SRAMs over)
     - +1.488 / +0.025 (fast)
   * - B, commit cb9658f, SRAMs to 0.7 ns
     - 90 added, 5 removed
     - 0.252
     - not measured
     - +1.329 / -0.049 (fast), -0.035 (slow)
   * - C, commit 7e7668d, SRAMs under 0.88 ns
     - 86 added, 5 removed
     - 0.254
     - 0.671 to 0.858
     - +1.442 / -0.002 (fast)

Run A, from a scratch script in a work folder, balanced the registers alone:
the skew fell to 0.256 ns, but the registers at channel 5's SRAM moved later
and its lead rose to 0.968 ns. Run B delayed each SRAM clock towards the
clock tree stage's target lead of 0.7 ns, with two buffers at channels 3
and 5. The SRAMs' data inputs then missed hold: channel 3's ``A_DIN`` by
0.049 ns at the fast corner and 0.035 ns at the slow one, since the SRAM's
library hold time is 0.315 ns at the fast corner, and the lead is what covers
it. Run C gives an SRAM only the buffers that bring its lead under 0.88 ns:
one each at channels 3 and 5.

Run C, ``make clock-balance`` at 8 threads from a checkout of commit 7e7668d
(23 min, one route with one antenna pass):

::

    balance: start, 6708 registers behind 807 points, 2.539 to 3.011 ns, skew 0.472 ns
    balance: window 2.701 to 2.941 ns, 89 buffers to add or remove, 0 points outside it
    balance: gen_channel\[3\].u_channel.u_sram.u_macro, lead 0.919 ns over 24 registers, 1 buffers ahead of its clock buffer
    balance: gen_channel\[5\].u_channel.u_sram.u_macro, lead 0.985 ns over 26 registers, 1 buffers ahead of its clock buffer
    balance: 86 buffers added, 5 removed
    eco: round 1, 0 routing violations
    eco: balanced, extracted, slow corner, setup 1.442 ns, hold 0.078 ns
    eco: balanced, extracted, fast corner, setup 4.071 ns, hold -0.002 ns
    balance: balanced, 6708 registers behind 807 points, 2.695 to 2.949 ns, skew 0.254 ns

The own clock report on the stage's extracted SPEF at the slow corner
(``scripts/clock_report.tcl``) passed with 0 failures: skew 0.254 ns, SRAM
leads 0.671 to 0.858 ns, port registers within 0.097 ns of the mean, widest
eco leaf 6.

Sign-off on the trial database
------------------------------

``signoff run --only slack,clocks,electrical,size,power`` (3 threads) on run
C's database and GDS, in a checkout whose base files were replaced by them,
gave SIGNOFF PARTIAL with the five items passed:

.. list-table::
   :header-rows: 1

   * - figure
     - release base (run 30)
     - run C
   * - setup, slow corner
     - +1.512 ns
     - +1.478 ns (channel 3's SRAM read)
   * - hold, fast corner
     - +0.020 ns (product to truncation, channel 3)
     - +0.023 ns (channel 3's SRAM data input 4)
   * - sign-off ``clock_skew_ns``
     - 0.450
     - 0.239
   * - ``power_mw`` at the workload
     - 60.48
     - 60.74 (clock 18.31 against 18.06)

Cell area was not read in this run (the size item counts cells only); 86
buffers of 9.07 um2 added and 5 removed put it near 785,470 um2, under the
goal. The other sign-off items (equiv, routing, antennas, DRC, LVS, IR and
the rest) were not run on the trial database, and the revisions were not
made on it.

What it decides
---------------

A balance on extracted wires after routing meets the plan's skew and SRAM
lead on the release base at 0.26 mW and about 740 um2, where the clock tree
stage alone missed three times. It is not in release 1.3, whose build of
record was under way when the trial ran. Adopting it means a new base (the
stage between detailed routing and the final database, or on the final
database as here), both revisions made again on it, and a full ``make
signoff``. Channel 3's SRAM data inputs then hold by 0.023 ns at sign-off and
by -0.002 ns on the stage's own extraction, which reads the fast corner
about 0.03 ns worse than sign-off (run 28): a hold round at the SRAM inputs
in the stage would keep the flow's own margin.
