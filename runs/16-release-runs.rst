Release runs and hand-off views of run 15
=========================================

These runs take the databases that run 15 built (one ``make signoff`` of a
clean checkout of commit 3ea09f1, ``runs/15-release-build.rst``) as they are.
Nothing was rebuilt. ``signoff`` was version 1.6d, and its ``lock`` check
compared the project's copy of the locked limits with the specification's
(passed).

Release runs
------------

``signoff run signoff/NAME.toml --release --out build/signoff/release_NAME -j 4``,
the three configurations side by side. At a release of over 10,000 cells the
command leaves out the kit's extra DRC rules and says so in a note; density
is not checked.

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - setup (ns)
     - hold (ns)
     - longest check (s)
   * - ``rbf_slice``
     - SIGNOFF PASS, 30 passed; frozen, rebuilt, levels and faults not applicable
     - +1.433
     - +0.050
     - 924 (mutants)
   * - ``rbf_slice_eco2``
     - SIGNOFF PASS, 31 passed; rebuilt, levels and faults not applicable
     - +0.990
     - +0.053
     - 883
   * - ``rbf_slice_eco1``
     - SIGNOFF FAIL, 30 passed; failed: ``rtl``, the open item of ``signoff/pending``, which a release does not accept
     - +1.431
     - +0.048
     - 734 (gatesim)

The figures are those of run 15's sign-off runs. Revision 2 reports
``eco_instances`` 29 and revision 1 210, under the goal of 300.

The rtl check and its draw
--------------------------

The ``rtl`` check of revision 1 reports, as in runs 13 and 15::

    fail registers: 1463 of 6958 registers' next states differ from the RTL: access_address[0], ...

The same check was run alone (``--only rtl``, about 90 s each) on the same
databases under other draws of sampled points (``--seed N``), and on the
base and revision 2 as well:

.. list-table::
   :header-rows: 1

   * - configuration
     - default draw
     - seed 1
     - seed 2
     - seed 3
     - seed 4
     - seed 5
     - seed 6
   * - ``rbf_slice``
     - PASS
     - FAIL, 1,463 registers
     - FAIL, 1,463
     - FAIL, 1,463
     - PASS
     - not run
     - not run
   * - ``rbf_slice_eco1``
     - OPEN, 1,463
     - OPEN, 1,463
     - OPEN, 1,463
     - PASS
     - PASS
     - PASS
     - PASS
   * - ``rbf_slice_eco2``
     - PASS
     - not run
     - FAIL, 1,463
     - not run
     - not run
     - not run
     - not run

(OPEN is the same failure, matched by the row in ``signoff/pending``.) Every
failing draw names the same 44 registers as differing (``access_address``,
``access_data``, ``access_valid``, ``access_write``, ``u_regport.acknowledge``,
``u_regport.core_read``, ``u_regport.stage``) and leaves the registers that
synthesis merged across channels (``period_*``, ``sample_*``, ``u_regs.data``
and ``u_regs.address`` of channels 1 to 5, among others) without a partner,
while its ``outputs`` item proves all 66 outputs and its ``macros`` item all
936 SRAM inputs equal to the RTL, and it writes no counterexample. The
signed-off base, whose netlist and RTL are unchanged since run 13, fails the
same way under three of four other draws. The verdict of this item thus
depends on the draw and not on the design, and the row of revision 1 stays in
``signoff/pending`` as a fault of the command, with the project's own
sequential equivalence proof (``make rtl-equiv``, passed on this database in
run 15, and ``make rtl-equiv-bad``, failed as it must) standing in.

Two mixed pairs were also run under the default draw: revision 1's RTL against
the base netlist, and the base RTL against revision 1's netlist. Both fail with
1,571 registers. Against revision 1's own RTL the list is the same but for 108
registers, ``term1[0]`` to ``term1[17]`` of each of the six channels, the
truncated products that the rounding changes. Where the netlist and the RTL
really differ, the check finds the change, on top of the same 1,463.

Hand-off views
--------------

``make views`` was run for ``BUILD=build/flow``, ``build/eco1`` and
``build/eco2`` of run 15, each corner in a session of its own. The slow and
the fast models differ as they should: the first delay of ``psum_out[0]`` in
its table reads 2.808 ns in ``rbf_slice_slow.lib`` and 1.186 ns in
``rbf_slice_fast.lib``. The worst slacks that the view sessions print (kit
Liberty 0.1.4, functional constraints, no OCV):

.. list-table::
   :header-rows: 1

   * - database
     - slow setup (ns)
     - slow hold (ns)
     - fast setup (ns)
     - fast hold (ns)
   * - base
     - 1.42
     - 0.22
     - 4.17
     - 0.03
   * - revision 1
     - 1.42
     - 0.22
     - 4.17
     - 0.03
   * - revision 2
     - 0.72
     - 0.23
     - 4.17
     - 0.04

Revision 2's slow setup in its view session is 0.27 ns below sign-off's
+0.990 ns; the path was not read. The abstracts of the three revisions have
the same 239 pins, and their text from the first pin to the end is identical
(compared with ``diff``).

Density
-------

The kit's density rules were run once on the base of run 15, by sign-off's
``drc`` check alone from a scratch copy of ``signoff/rbf_slice.toml`` with
``density = true`` and without the extra rules (579 s). The main rules passed;
the seven global minimum density rules failed, since the block draws no fill:

.. list-table::
   :header-rows: 1

   * - layer
     - density
     - minimum
   * - Activ
     - 31.61%
     - 35%
   * - Metal1
     - 24.99%
     - 35%
   * - Metal2
     - 12.23%
     - 35%
   * - Metal3
     - 16.44%
     - 35%
   * - Metal4
     - 11.89%
     - 35%
   * - Metal5
     - 9.60%
     - 35%
   * - TopMetal1
     - 26.32%
     - 25% (met)
   * - TopMetal2
     - 0%
     - 25%

GatPoly read 22.66% against its minimum of 15%. The block's GDS holds the
SRAM layout, so these figures include the SRAMs' own shapes. (This record
first said that the SRAMs were black boxes here. A later count of the same GDS
in KLayout gave the same totals with the SRAMs in, and the integration notes,
section Density fill, give the split.) TopMetal2 belongs to the chip top. Fill was not drawn, and the density rules are not in the configurations.

Not run
-------

The base and revision 2 under seeds 5 and 6, and revision 2 under seeds 1, 3
and 4. The density rules on the revisions. The kit's extra DRC rules at the
release (the sign-off runs of run 15 ran them and passed).
