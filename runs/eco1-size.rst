Size of the first revision
==========================

The first revision (round to nearest on each apodized product) changes only
``rbf_trunc``, one instance per channel, because the RTL keeps the truncation
stage in its own module after the registered product and keeps bit 3 of that
product. Its cost was measured by synthesizing ``rbf_trunc`` alone before and
after ``eco/eco1_round.patch``, with Yosys, ``dfflibmap`` and ``abc`` on the
kit's slow Liberty:

::

    read_slang --top rbf_trunc rtl/rbf_trunc.sv
    synth -top rbf_trunc
    dfflibmap -liberty sg13g2_stdcell_slow_1p08V_125C.lib
    abc -liberty sg13g2_stdcell_slow_1p08V_125C.lib
    stat

    base    36 cells
    eco1    73 cells

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - first revision
   * - cells in one ``rbf_trunc``
     - 36
     - 73
   * - cells added, 6 channels
     -
     - 6 x 37 = 222
   * - limit on added or moved instances
     -
     - 300

The count is of the module synthesized alone. It leaves 78 instances for cells
that the revision moves. The real count comes from the revision's script on
the routed database, under the ``[frozen]`` table of its sign-off
configuration, which has not been run yet. At 8 channels the same module gave
296 added cells, which left no room for moves and was one reason to build 6
channels.
