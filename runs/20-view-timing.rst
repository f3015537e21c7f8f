Timing view of revision 2 against sign-off
==========================================

The view session of revision 2 (``make views BUILD=build/eco2``) printed a
worst slow-corner setup slack of 0.72 ns, where sign-off's timing check of the
same database gave +0.990 ns. For the base the two agreed (1.42 against
1.433 ns). The views were written again from the databases of run 15 into
a scratch folder, and every ``.lib``, ``.sdc``, ``.lef`` and ``.v`` came out
byte for byte as delivered, the SPEF files differing only in their date line.
The path was then timed in the view's own session, with one setting at a time
changed to sign-off's.

Same path, same wires
---------------------

Both time the same worst path, from ``u_psum.count[0]_reg`` to
``overflow[1]_reg``, through the same cells and clock leaves. Revision 2 hangs
three gates (``eco2_flipped1_gate``, ``eco2_wrapped1_gate``,
``eco2_next1_gate``, about 1.17 ns) on the adder output at
``u_psum.add_sum[47]_reg/D``, which in the base had 2.3 ns to spare::

    view session (kit Liberty, own SPEF)
       0.045    0.708    0.713    5.896 ^ _47521_/Y (sg13g2_o21ai_1)
       0.037    0.248    0.462    9.230 ^ eco2_wrapped1_gate/X (sg13g2_and3_1)
                                  9.471   data arrival time
                                  0.718   slack (MET)

    sign-off (timing/func/slow_1p08V_125C/setup.rpt)
         6   42.8511    0.6745    0.6768    5.9143 ^ _47521_/Y (sg13g2_o21ai_1)
         1   36.7397    0.2465    0.4599    9.1468 ^ eco2_wrapped1_gate/X (sg13g2_and3_1)
                                            9.3862   data arrival time
                                            0.9901   slack (MET)

The view's slow SPEF and sign-off's carry the same 42,958 nets with the same
totals (423.175 pF, 7,418,860 ohm), and the 18 nets of the path agree net by
net. The constraints differ only in the port drivers, which the views leave out
on purpose, and in the register that the port budgets count from. Neither
moves a path between registers.

Cause
-----

The flow and the views read the kit's standard-cell Liberty (revision 0.1.4),
and sign-off reads revision 0.1.3. Revision 0.1.4 gives every input pin a
capacitance range, and late paths are loaded with the top of it. On this chain
of 17 small gates with short wires the pin capacitance is most of each load,
and the data path takes 6.988 ns against 6.727 ns. Slow corner, revision 2:

.. list-table::
   :header-rows: 1

   * - session
     - SPEF
     - Liberty
     - setup (ns)
   * - view, as delivered
     - view's own
     - kit, 0.1.4
     - 0.718
   * - view
     - sign-off's
     - kit, 0.1.4
     - 0.718
   * - view, with port drivers and sign-off's settings after the SDC
     - sign-off's
     - kit, 0.1.4
     - 0.718
   * - view
     - view's own
     - 0.1.3
     - 0.990
   * - view
     - view's own
     - kit, 0.1.4 without its capacitance ranges
     - 0.990
   * - sign-off
     - sign-off's
     - 0.1.3
     - 0.990

Of the 0.272 ns, 0.261 ns is the data path and 0.011 ns the clock paths and
their common part. The base has the same gap on its adder path (2.317 against
2.572 ns), hidden behind the SRAM read path that sets its worst slack.

Every revision
--------------

.. list-table::
   :header-rows: 1

   * - database (run 15)
     - view slow setup
     - view fast hold
     - sign-off setup
     - sign-off hold
   * - base
     - 1.422
     - 0.034
     - 1.433
     - 0.050
   * - revision 1
     - 1.420
     - 0.032
     - 1.431
     - 0.048
   * - revision 2
     - 0.718
     - 0.037
     - 0.990
     - 0.053

With sign-off's SPEF, revision 0.1.3, the port drivers and sign-off's
settings, the view session gave sign-off's figure for all three databases at
both corners. The views are therefore right for the Liberty they are made
with, and were not changed. The worst slack between registers is not part of a
view: ``write_timing_model`` keeps only port arcs and clock latencies. Written
from the same SPEF with revision 0.1.3, the models of every revision differ
from the delivered ones by at most 29 ps in clock latency, output delay and
hold, and by 26 ps or less in setup, except the setup arc of ``reg_req``
(0.143 ns slow, 0.061 ns fast). The sign of each difference was not
tabulated.

Not run: timing of the views in mode ``shift`` (its SDC was compared byte for
byte only), the typical corner, the fast-corner Liberty without capacitance
ranges, and a chip-top session that reads the views.
