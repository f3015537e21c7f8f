Design Review
=============

The plan of ``rbf_slice`` was reviewed before any design work: an eight-channel
polyphase receive beamformer slice with one 512x32 SRAM per channel, two lines
summed into a 24-bit partial-sum chain, and a register port on its own clock.
The reviewers had only the requirements and the plan, and each finding below
comes with the case that breaks the plan. Every fix was made in the plan and
then carried into the specification. No requirement was eased.

Bench runs are named by their plusargs, as listed in ``design.json``. Checks of
the ``signoff`` command are named by their check name.

Findings on the plan
--------------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - R1
     - Chain head with pos0 = 2.0 and rate 1.0. A window primed at ``adc_start``
       holds samples 0 to 5 when only 0 and 1 are written, so outputs 0 to 4
       use samples from 1,024 earlier.
     - serious
     - The window is primed in the periods just before the read for output 0
       and never before the newest sample it needs is written. The
       specification derives the minimum LINE_DELAY and the largest lag, and a
       pointer outside that range sets a sticky status bit.
     - ``+test=priming``: memory holding a distinct earlier pattern, pos0 from
       0 to 2, LINE_DELAY at its minimum and one below, every output against
       the model
   * - R2
     - LINE_LENGTH 2,000 with eight slices. A line started after the head's
       last output cuts the last seven outputs at the chain tail without any
       flag.
     - serious
     - The minimum start spacing is counted at the chain tail. An earlier
       ``adc_start`` ends the line at once, starts the new one and sets a
       sticky status bit.
     - ``+test=spacing``: back-to-back lines at the minimum spacing and one
       period under it
   * - R3
     - pos0 spans two 16-bit registers. An ``adc_start`` between the two writes
       loads 100.5 instead of 200.5, so one channel is 100 samples off for a
       whole line.
     - serious
     - The commit bit is written last. The active set is copied only when
       committed, the copy clears the bit, and a write in the clock of the
       copy lands in the shadow after it.
     - ``+test=commit``: ``adc_start`` in every clock around a two-word write,
       committed and not, and in the clock of a write
   * - R4
     - Core reset falls after the port's first acknowledge stage has taken the
       core's acknowledge. ``reg_ack`` rises with cleared read data and the
       write is lost. A request raised during a port reset is performed.
     - serious
     - ``reg_req`` is registered on ``port_clk``. A core reset clears the
       request to the core through a synchronizer on ``port_clk``, a port reset
       clears ``reg_ack`` and leaves the request standing, and the front end
       takes nothing while either domain is in reset. A request still held
       after the resets is handled once (X1, X2).
     - ``+test=handshake_reset +seed=1``: each reset at its minimum length in
       every core clock of a read and a write handshake, and
       ``+test=resets +seed=1`` and ``+seed=2``: each reset in mid-traffic
   * - R5
     - Slice 1 sees ``adc_valid`` one clock after slice 0. Its own output n
       reaches the add stage one clock after upstream output n, so every sum
       from slice 1 on is wrong.
     - serious
     - The own tree sum waits in a two-entry buffer until the upstream sum
       arrives with ``psum_in_valid``. LINE_DELAY is one less than the head's
       plus the chain position. An empty or full buffer passes or drops a sum
       and sets a sticky status bit.
     - ``+test=chain``: upstream phase 0 to 3 clocks off, buffer driven empty
       and full, with their status bits
   * - R6
     - At CHANNELS 9 or 10 the SRAM row is longer than the core. At 7 and 9 the
       centre falls on an SRAM. Sizing from the area before scan replacement
       shrinks the core by 0.09 mm2.
     - serious
     - CHANNELS is set within 6 to 8 for the MX row, the outline comes from the
       area after scan replacement, the centre gap is at least 80 um and the
       others at least 15 um. The floorplan script checks that the row fits.
     - Floorplan runs at CHANNELS 6, 7 and 8 through macro and pin placement,
       the CI floorplan check, and ``signoff run --early``
   * - R7
     - Inferred clock gates tie their test pin low. A shadow-register gate
       with a scanned enable stays shut in shift and its chains lose their
       pattern.
     - serious
     - Clock gates are instantiated in the RTL through ``rbf_clock_gate`` with
       the test enable on ``scan_en``.
     - Scan shift simulation through all eight chains on the scan netlist, and
       the CI query that every gate's test enable is on ``scan_en``
   * - R8
     - Resynthesising the fan-in of the registers after each apodization
       multiplier copies about 4,000 cells, against the ECO limit of 300.
     - serious
     - A separate truncation stage after the registered full product, kept as
       its own module. Its ECO cost is counted on a synthesis of the ECO 1
       patch before RTL freeze, with density headroom at the site.
     - Synthesis of the ECO 1 patch on the trial netlist, then the ECO 1 script
       on the first routed database with the ``frozen`` and ``equiv`` checks
   * - R9
     - SRAM inputs need 0.85 to 0.91 ns of hold at the slow corner against
       about 0.3 ns from registers beside the pins, which costs 500 to 900
       delay cells in the pin strip.
     - minor
     - The SRAM clock pins are clocked about 0.7 ns ahead of their registers,
       which also gives time to the read data.
     - ``slack`` check at both corners after clock tree synthesis, and the
       count of hold buffers near the SRAMs in the run record
   * - R10
     - A channel far from the pins gets its registered valid two clocks late
       and captures ``adc_data`` two clocks after it was valid.
     - minor
     - ``adc_data`` passes through as many registers as its valid, equal in
       every channel.
     - Every bench run: random ``adc_data`` and ``adc_start`` outside the
       valid cycles
   * - R11
     - A line start latched as a word address makes every pointer read one
       sample early when sample 0 is odd.
     - minor
     - The 10-bit sample address of sample 0 is latched.
     - ``+test=priming`` and ``+test=random +seed=1``: lines starting on even
       and odd samples
   * - R12
     - The kit's fanout limit of 8 binds clock nets, and the frozen tree allows
       no new leaf for ECO flops.
     - minor
     - Clock leaves at the ECO sites carry at most six sinks.
     - Leaf fanout report at the ECO sites after clock tree synthesis, and the
       ``electrical`` check
   * - R13
     - 63 south pins in a 56 um gap at two Metal2 tracks each leave no spare.
     - minor
     - The centre gap is at least 80 um, with pins on Metal2 and Metal4.
     - Pin placement log and the CI pin-side check
   * - R14
     - Full-size synthesis, timing-driven placement, the early run and 50
       mutants take well over the 20 minutes that CI aims at.
     - minor
     - CI places without the timing-driven and routability-driven modes and
       runs the mutants beside the flow.
     - Time of the first full-size CI run, recorded in the run table
   * - R15
     - The unit table summed to 34,200 cells, not 31,000.
     - minor
     - The table was corrected, and CHANNELS is set from the first placement.
     - Cell counts of the first synthesis and placement in the run table, and
       the ``size`` check

Findings on the specification
-----------------------------

A second round worked through the fixed-point widths, the partial-sum buffer
and the register port as the plan left them. Each case held, and the
specification settles it.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - S1
     - Acceleration with 20 fraction bits drifts by up to 4 samples over 4,096
       outputs, and 2 samples remain at 8,192 outputs even with the best
       start values.
     - serious
     - ``pos``, rate and acceleration carry at least 28 fraction bits.
     - ``+test=limits``: a long line against the model at full precision, and
       ``python3 model/drift.py``: drift under 1/16 sample at 8,192 outputs
   * - S2
     - The upstream slice is reset alone just before its last sum of a line.
       The own sum left in the two-entry alignment buffer shifts every later
       line, and no status bit shows it.
     - serious
     - The alignment buffer is emptied at every line start.
     - ``+test=chain``: one upstream sum lost, then the following line checked
       against the model
   * - S3
     - Core reset changes ``reg_ack`` and ``reg_rdata`` asynchronously while
       the sequencer samples them.
     - serious
     - Core reset reaches the port front end through a synchronizer on
       ``port_clk``, and ``reg_rdata`` has no reset.
     - ``+test=handshake_reset +seed=1`` and ``+test=resets``: core reset
       alone during a read, with ``reg_ack`` and ``reg_rdata`` changing only on
       ``port_clk`` edges and no partly cleared data while ``reg_ack`` is high
   * - S4
     - A port reset during a write can put a wrong value into a core register,
       because address and data come straight from the pins.
     - serious
     - Address, write and data are captured with ``reg_req`` in ``port_clk``
       registers without reset, which hold while the front end is in reset.
     - ``+test=handshake_reset +seed=1``: port reset during a write while the
       pins change and the request is dropped, and no core register takes a
       value that was not written
   * - S5
     - At 6 channels a chain of eight slices covers 48 of the 64 elements.
       Eleven are needed, and the tail at position 10 runs at a LINE_DELAY,
       line spacing and partial-sum scale that were never worked through.
     - serious
     - The specification counts 11 slices, the last with two channels at zero
       weight. The tail runs at D_0 + 9 and sets the spacing at D_0 + L + 15
       periods of the head, d_p from -3 to 3 holds at every position, and 64
       elements at full scale sum to at most 5,222,400 in magnitude, inside
       24 bits.
     - ``+test=chain``: lines at D_0 + 9 with upstream sums near the full
       scale of 60 elements, d_p from -3 to 3 at the tail's minimum spacing
       and one period under it, and the full-scale figures of
       ``python3 model/rbf_model.py``

Findings on the revision plan
-----------------------------

The plan for the two revisions and the hand-off had the same kind of review,
against the definitions of the sign-off checks and the rules for changes after
netlist freeze.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - E1
     - A revision's configuration that changes only ``files.synth`` still runs
       the bench, gate simulation, coverage and mutants on the frozen RTL and
       bench. A product of 0x18 gives 1 in the RTL and 2 in the rounding
       netlist, and the truncating model fails the gate simulation.
     - serious
     - Each revision's configuration names its own design file
       (``eco/rbf_slice_eco1.json``, ``eco/rbf_slice_eco2.json``), which lists
       the patched RTL, bench and cases in ``build/<revision>/tree``.
     - ``signoff run signoff/rbf_slice_<revision>.toml --only
       lock,design,bench`` in CI, and each revision's full run
   * - E2
     - The latency script fails on revision 2, because the flags take the
       relay and add sums and feed themselves, so the walk from ``psum_in``
       meets a loop through the flag register.
     - serious
     - Register stages are counted only on paths that reach ``psum_out``.
     - ``make latency`` on revision 2, ``make latency-bad`` with
       ``tests/cases/latency_flag_loop.tcl`` beside the extra-stage case
   * - E3
     - The clock report fails revision 2, because eco-site leaves are held to
       six sinks and a leaf that takes a flag has seven, below the kit's 8.
     - serious
     - In a revision's folder the eco-site leaves are held to the kit's limit
       of 8.
     - ``make clock-report`` on revision 2, ``make clock-report-bad`` with
       leaves of 7 (limit 6) and 9 (limit 8)
   * - E4
     - SRAM placement and the grid can't be shown frozen by the frozen check:
       ``placement`` fails on any moved cell, ``layers`` on Metal1 or Metal5
       fails on rerouted signal nets and new vias, and the floorplan check does
       not compare SRAM origins.
     - serious
     - ``[frozen]`` keeps pins, pin order, outline, clock tree and the
       TopMetal1 straps with their vias. ``scripts/frozen_compare.tcl``
       compares SRAM origins, orientations and every supply shape below
       TopMetal1 between the base and the revision.
     - ``make frozen-compare`` on both revisions, ``make frozen-compare-bad``
       with an SRAM moved one site and a removed strap
   * - E5
     - Revision 2 stacked on revision 1 leaves no revision with the flags and
       without rounding if revision 1 is refused.
     - serious
     - Both revisions start from the routed base database of the same build,
       independently, and their patches touch different modules.
     - Revision 2's full run from the base (``make signoff``)
   * - E6
     - A base part and revision 2 read the same CONFIG (0x0106), so software
       that writes OVERFLOW0 and OVERFLOW1 on a base part reads zeros without
       knowing that the flags are absent. Revision 1 can't be told from the
       base either.
     - serious
     - REVISION reads 0x02 in revision 1 and 0x03 in revision 2, the base
       keeping 0x01. Each ECO stage moves the read path of the changed bits to
       the existing decode and tie nets and adds no cell for it.
     - Each revision's ``+test=handshake_reset`` run reads CONFIG after reset
       and after a core reset, in RTL (``bench``) and on the routed netlist
       (``gatesim``); ``make revision-bad`` with
       ``tests/cases/eco1_revision_base.patch`` and
       ``tests/cases/eco2_revision_base.patch``
   * - E7
     - Sign-off's ``rtl`` check of unchanged databases passes or fails with
       the draw of sampled points. Every failing draw lists the register
       port's state machine ``u_regport.stage``, which synthesis recodes to
       one-hot under the RTL's register names, and the 43 registers that read
       it, with no counterexample, and every passing draw proves them.
     - serious
     - Synthesis extracts no state machine (``synth -nofsm`` in
       ``flow/synth.tcl``), so the flops ``u_regport.stage[1:0]`` hold the
       RTL's two bits. The base was synthesized again from the same RTL and
       frozen again for release 1.2, and both revisions were made again on
       it. No ``[[retimed]]`` or other entry is used.
     - ``runs/23-rtl-draws.rst`` (default and six other draws on each of the
       three configurations); ``make rtl-equiv`` and ``make rtl-equiv-bad``
   * - E8
     - The hand-off view of revision 2 reads 0.72 ns of setup slack where
       sign-off gives +0.990 ns.
     - minor
     - The views read the kit's Liberty (revision 0.1.4), whose input
       capacitance ranges lengthen the overflow flag path; with sign-off's
       Liberty the view session gives +0.990 ns. The views stay, and the
       integration notes give the largest model differences (``reg_req``
       setup arc 0.143 ns slow).
     - ``runs/20-view-timing.rst``
   * - E9
     - A base synthesized again moves what the chip top and the revisions
       rely on: a pin, the pin order, the outline or an SRAM place can
       change with a new cell area, a hold path can lose its margin, and the
       ECO sites and the nets that the ECO stages look for can change.
     - serious
     - The floorplan, pin, grid and clock scripts are unchanged, and the
       outline comes out the same from the new cell area. The pins, pin
       order, outline and SRAM places of each routed database are compared
       with release 1.1's. The ECO stages find their registers and read-path
       gates by query and stop when a net is not where they expect it. Hold
       is judged again at both corners by sign-off.
     - ``make pin-compare`` on all three databases against
       ``tests/cases/pins_release_1.1.txt``, and ``make pin-compare-bad``
       with one pin moved by a track; sign-off's ``frozen`` and
       ``slack`` checks; ``runs/22-new-base.rst`` and
       ``runs/25-release-build.rst``

Findings on the power and area recovery
---------------------------------------

The recovery plan of release 1.3 (power and cell area lowered in the frozen
outline, pins, SRAM places and function) was reviewed in the same way, against
the budgets, the ECO rules and the sign-off checks.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - P1
     - One sample-phase enable for every gated stage breaks the chain, the
       apodization and the tree. The upstream sum arrives at local phase 2
       while a partial-sum gate opens at phase 0, so it is never taken. The
       apodization takes line 0 and line 1 in consecutive clocks and would
       lose one, and the tree's levels advance one clock apart.
     - serious
     - Each gated stage has its own enable (specification, section
       Clocking): the apodization stages open in two consecutive phases, one
       phase later per stage, and the focus and window registers in the
       slots that write them. The partial-sum stages, the truncation stage
       and the trees stay ungated.
     - Locked bench, its upstream phase-offset runs included, on the RTL
       and on both netlists (sign-off ``bench`` and ``gatesim``); ``equiv``
       and ``rtl`` on all three configurations (``runs/29-release-build.rst``).
       The bench fails with the product stage opened at phases 1 and 3, and
       with the offset register opened in slot 3 alone (``runs/28-gated-base.rst``)
   * - P2
     - Revision 2's flags on a gated leaf. A STATUS clear, high for one core
       clock, lands while the gate is closed, so the netlist keeps a flag that
       the RTL clears and ``equiv`` fails.
     - serious
     - The add stage and its leaf stay ungated, and the ECO stage hangs the
       flags on the leaf of ``u_psum.add_sum[23]_reg``, which no clock gate
       drives.
     - Revision 2's ``equiv``, ``rtl`` and ``gatesim`` and its bench's
       clear runs (``runs/29-release-build.rst``)
   * - P3
     - Shared ties leave the ECO tie moves at fanout 9. With ties packed 8 to
       a cell, revision 1 moves two address inputs to the nearest tie nets,
       which then hold 9 loads against the cells' limit of 8.
     - serious
     - A shared tie holds at most 7 pins within 50 um, and the ECO stages
       pass over a tie net that already holds 8 loads.
     - Sign-off ``electrical`` on both revisions; the tie fanout histogram
       in ``runs/28-gated-base.rst``
   * - P4
     - The 0.4 ns setup floor is less than revision 2's flag path adds.
       Downsizing the add stage to 0.4 ns leaves the revision at about
       -0.06 ns, and an ECO may not resize base cells.
     - serious
     - The fan-in cones of the ECO endpoints (add stage, truncation stage,
       status and read registers) are held out of downsizing, and both ECO
       stages ran on the candidate base before it was adopted.
     - Both revisions' setup slack on the candidate base
       (``runs/28-gated-base.rst``) and at sign-off
       (``runs/29-release-build.rst``)
   * - P5
     - The area budget did not add up. Revision 1 adds 2,493 um2, so the
       base needs 787,500 um2. Shared ties give 30,500 and leaves of 8 remove
       about 280 leaf buffers (about 5,000 um2), not 700, and clock gating
       adds cells.
     - serious
     - The budget is written per step, and the cell area is counted by
       origin before and after each candidate.
     - ``scripts/cell_origin.tcl`` on release 1.2's base and on each
       candidate (``runs/27-flow-recovery.rst``,
       ``runs/28-gated-base.rst``)

Findings on the reset handling
------------------------------

Reset cases worked through the interface specification, with the sequencer
holding ``reg_req`` for as long as the handshake allows, found three faults of
the base RTL, in the base and both revisions.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - X1
     - Request X is acknowledged at p0+3 and ``reg_req`` is still high when a
       core reset (or a port reset after p0+4) clears the front end. The front
       end takes X again after the release, the sequencer lowers ``reg_req``
       and raises Y, and takes the acknowledge of the repeated X as Y's. Y is
       lost, or a read returns the wrong register.
     - serious
     - A flag without reset records that the sequencer has sampled
       ``reg_ack`` high and clears only when ``reg_req`` is sampled low. No
       request is taken or acknowledged while it is set.
     - ``+test=handshake_reset +seed=1``: the repeated request after a core
       reset and after a port reset, for a write and a read
   * - X2
     - A write of STATUS is performed, and a port reset falls before
       ``reg_ack`` rises. EMPTY is set again during the reset. The front end
       takes the held write again after the release and clears the new event.
     - minor
     - A port reset leaves the request to the core standing, and the core's
       acknowledge crosses through a synchronizer without reset, so the held
       request is acknowledged after the release without a second access.
     - ``+test=handshake_reset +seed=1``: the STATUS write across a port
       reset
   * - X3
     - The SRAM enable, write and read registers had the core reset as an
       asynchronous clear, so a reset falling within the macro's setup or hold
       window (A_WEN setup up to 0.97 ns, hold up to 0.38 ns) could corrupt
       the word written in that slot.
     - minor
     - These registers have no reset and take the idle request, which the
       reset state gives, at the next clock edge.
     - ``make macro-controls``: every SRAM's A_MEN, A_WEN and A_REN comes from
       a register whose clear and set are tied off, on the placed database in
       CI and on each routed database
