Size of the routed slice by origin
==================================

The routed slice of run 09 holds 42,920 standard cells without fill, against
31,184 cells in the synthesis netlist. The count below follows every cell to
the stage that created it, from the stage databases of the flow (commit
44b8860, RTL of commit 62861ac). A cell counts at the first stage whose
database contains its instance name, and the names tell the tool that made
it (``place``, ``fanout``, ``wire``, ``max_length``, ``load_slew``, ``input``,
``output``, ``clkbuf``, ``clkload``, ``delaybuf``, ``hold`` and ``ANTENNA``,
and the flow's own ``_balance_`` and ``_clock_buffer`` suffixes).

.. list-table:: Cells of the routed database without fill
   :header-rows: 1

   * - origin
     - stage
     - cells
     - area (um2)
   * - logic from synthesis
     - synthesis
     - 23,024
     - 245,904
   * - flops from synthesis, each swapped for its scan twin
     - synthesis, scan replacement
     - 6,757
     - 429,202
   * - clock gates of the RTL
     - synthesis
     - 75
     - 2,313
   * - tie-high cells, one per pin
     - global placement
     - 4,297
     - 31,186
   * - tie-low cells, one per pin
     - global placement
     - 564
     - 4,093
   * - buffers of the timing-driven global placement
     - global placement
     - 4,254
     - 32,218
   * - port buffers
     - placement
     - 234
     - 2,123
   * - wire, slew and fanout buffers
     - placement
     - 980
     - 20,630
   * - clock tree buffers
     - clock tree
     - 1,814
     - 53,369
   * - balance buffers at clock gates and leaves
     - clock tree
     - 70
     - 635
   * - SRAM clock buffers
     - clock tree
     - 6
     - 142
   * - dummy loads of the clock tree
     - clock tree
     - 163
     - 1,784
   * - wire buffers after the tree
     - clock tree
     - 59
     - 1,147
   * - hold buffers
     - clock tree (566), global route (47)
     - 613
     - 10,010
   * - antenna diodes
     - global route
     - 10
     - 54
   * - tap cells
     - none, the kit has no tap cell
     - 0
     - 0
   * - total
     -
     - 42,920
     - 834,809

The six SRAMs (478,319 um2) and the 98,155 fill cells (1,034,241 um2) are
not in the total. Detailed routing added no cell, because no antenna round
was needed.

From synthesis to placement
---------------------------

The synthesis count of 31,184 includes the six SRAMs, 1,320 buffers and two
tie cells. Scan replacement swaps the 6,757 flops one for one, so the count
is unchanged up to global placement. There the timing-driven repair of the
placer removed all 1,320 synthesis buffers (1,315 ``sg13g2_buf_1`` and 5
``sg13g2_buf_2``) and inserted 4,254 of its own, and ``repair_tie_fanout``
replaced the two shared tie cells with one per pin::

    [INFO RSZ-0042] Inserted 572 tie sg13g2_tielo instances.
    [INFO RSZ-0042] Inserted 4297 tie sg13g2_tiehi instances.

The chain stage then removed the 8 tie-low cells that held the scan outputs.
Of the 29,856 standard cells of synthesis that remain, 75 were sized up later
(58 of them flops) and are counted as logic or flops all the same.

Tie cells
---------

The 4,861 tie cells are the largest group that serves no logic function.
They hold these pins:

.. list-table::
   :header-rows: 1

   * - pin
     - tie
     - pins
   * - ``RESET_B`` of flops without a reset in the RTL
     - high
     - 4,289
   * - ``A_DLY`` of the SRAMs
     - high
     - 6
   * - ``D`` of two flops that load a constant one
     - high
     - 2
   * - SRAM BIST inputs and the unused mask and data bits, 94 per SRAM
     - low
     - 564

Every flop of the kit has an asynchronous reset, so each of the 4,289 flops
that the RTL leaves without one has its ``RESET_B`` held high by a tie cell
of its own. The tie cells take 35,279 um2, which is 4.2% of the standard-cell
area and 1.4% of the core. A tie cell driving eight neighbouring pins would
save about 4,250 cells and 30,900 um2. That area can be recovered in a
later netlist, since the frozen base and its revisions keep the ties as they
are.

Commands
--------

Each stage database was listed with one OpenROAD session per stage, and
the lists were compared by instance name::

    read_db build/flow/$stage/rbf_slice.odb
    foreach inst [[ord::get_db_block] getInsts] {
        puts "[$inst getName] [[$inst getMaster] getName]"
    }

The loads of the tie cells were read from the routed database by following
each tie cell's output net to its instance pins. Areas are the LEF sizes of
the masters. The synthesis count is the total of ``build/flow/synth/cells.rpt``.
