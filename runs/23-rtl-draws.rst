The rtl check under seven draws, on the new base
================================================

Run 19 found sign-off's ``rtl`` check passing or failing with the draw of
sampled points on release 1.0's databases, 11 failures in 21 draws, each on
the recoded state machine ``u_regport.stage`` and the 43 registers that read
it. This run repeats the draws on the databases of release 1.2, whose base is
synthesized without state machine extraction (``runs/22-new-base.rst``).

Every run is ``signoff run signoff/<config>.toml --only rtl --out <folder>
[--seed N] -j <threads>``, each with its own folder, sign-off version 1.6d,
one at a time. The configurations carry no ``[[retimed]]`` entry and no
other entry for the check. The six seeded draws of each configuration and
the base's default draw ran on the development build of run 22, whose
databases are byte for byte those of run 25 (compared with ``cmp``). The
default draws of the revisions are those of run 25's sign-off runs, and the
base's default draw passed there as well.

.. list-table::
   :header-rows: 1

   * - configuration
     - default
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
   * - ``rbf_slice``
     - PASS
     - PASS
     - PASS
     - PASS
     - PASS
     - PASS
     - PASS
   * - ``rbf_slice_eco1``
     - PASS
     - PASS
     - PASS
     - PASS
     - PASS
     - PASS
     - PASS
   * - ``rbf_slice_eco2``
     - PASS
     - PASS
     - PASS
     - PASS
     - PASS
     - PASS
     - PASS

All 21 draws pass, each with ``6 of 6 items passed``, the seeded ones in 37
to 49 s. Where
release 1.0 had 11 failing draws, none fails, so no ``points.txt`` of a
failing draw was there to read. Every passing report carries the two notes
of run 19's passing draws, that only ``scan_en = 0`` is compared and that
the scan outputs are not compared.

Revision 1's row in ``signoff/pending`` is removed, since its check passes.
``make rtl-equiv`` stays as an own check. In run 25 it found revision 1's
routed netlist equivalent to its RTL from the reset state (556 s), and
its bad case, one gate of the change inverted, failed with a counterexample
at step 20 (606 s).
