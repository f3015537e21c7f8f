Base synthesized without state machine extraction
=================================================

Run 19 traced the ``rtl`` check's draw dependence to the register port's
state machine ``u_regport.stage``, which synthesis recoded to one-hot under
the RTL's register names. This run synthesizes the same RTL (commit 62861ac)
with ``synth -nofsm`` and builds the base through the unchanged floorplan,
pin, grid, placement, clock and routing scripts, then both ECO stages on it.
It is a development build of commits 9ab4f0f to b2e298a at 8 threads. Its
synthesis netlist and its placed, clock-tree, global-route, detailed-route
and final databases, and revision 1's final database, are byte for byte
those of run 25, the build of record of release 1.2. A release 1.1 base was
built beside it from a clean checkout of c526d51 (``make gds``, 20 min 32 s)
for the pin reference and the routing figures.

Synthesis
---------

Release 1.1's synthesis log reads::

    Found FSM state register rbf_slice.u_regport.stage.
    Recoding FSM `$fsm$\u_regport.stage$2598' from module `\rbf_slice' using `auto' encoding:
      mapping auto encoding to `one-hot` for this FSM.

The new log has no line with ``FSM`` in it, since the pass is not run. The
netlist keeps two flops, ``u_regport.stage[0]_reg`` and
``u_regport.stage[1]_reg``, for the RTL's two-bit ``stage``. That they hold
the RTL's bits is shown by sign-off's ``rtl`` check, which pairs them by name
and passes under seven draws on each configuration
(``runs/23-rtl-draws.rst``), and by revision 2, whose ECO stage decodes
stage 2 as ``stage[1]`` high and ``stage[0]`` low and passes ``equiv``.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - new base
   * - cells at synthesis (Yosys ``stat``, tie cells included)
     - 31,184
     - 31,183
   * - cells at synthesis (sign-off's ``synth_cells``)
     - 31,178
     - 31,177
   * - cell area after scan replacement (floorplan script)
     - 686,825 um2
     - 686,917 um2
   * - outline (floorplan script)
     - die 3,609.90 x 721.98 um
     - the same

Layout against release 1.1
--------------------------

``make pin-compare`` reads the outline, core, every pin shape with its layer,
direction and status, the pin order on each edge and the six SRAM places
from the final database and compares them with
``tests/cases/pins_release_1.1.txt``, written by ``make pin-reference`` from
the release 1.1 build (534 lines, 239 ports). The new base, and both
revisions, read ``pins: 0 differences``. ``make pin-compare-bad`` moves
``psum_in[0]`` one Metal3 pitch north in memory, and the compare fails::

    FAIL reference only: pin psum_in[0] input signal Metal3 (0.000, 417.380) (0.800, 417.580) firm
    FAIL database only: pin psum_in[0] input signal Metal3 (0.000, 417.800) (0.800, 418.000) firm
    pins: 2 differences

Global route before repair read setup -0.289 ns and hold +0.054 ns against
-0.556 ns and +0.062 ns for release 1.1. Detailed routing found one net over
the antenna ratio after the first route, which one repair round cleared
(release 1.1 needed none). The flow's own report at the end of global
routing:

.. list-table::
   :header-rows: 1

   * - layer
     - release 1.1, usage
     - new base, usage
   * - Metal2
     - 44.20%
     - 43.09%
   * - Metal3
     - 43.90%
     - 43.60%
   * - Metal4
     - 11.99%
     - 11.39%
   * - Metal5
     - 12.17%
     - 11.62%

Neither route has overflow. ``scripts/routing_usage.tcl`` sums the router's
grid over the rows of GCells of the SRAM pin edge (194.4 to 230.4 um) and of
the partial-sum band (410.4 to 554.4 um). Its usage includes what the layer
adjustments and the SRAMs take away, so it is higher than the flow's report
and compares only builds of one floorplan:

.. list-table::
   :header-rows: 1

   * - region, layer
     - release 1.1
     - new base
   * - SRAM pin edge, Metal2
     - 84.0%, 515 GCells at capacity
     - 84.4%, 540
   * - SRAM pin edge, Metal3
     - 77.6%, 315
     - 78.0%, 250
   * - SRAM pin edge, Metal4
     - 39.1%, 197
     - 40.4%, 205
   * - SRAM pin edge, Metal5
     - 36.6%, 107
     - 38.6%, 87
   * - band, Metal2
     - 89.4%, 3,715
     - 88.8%, 3,582
   * - band, Metal3
     - 79.7%, 1,020
     - 80.2%, 950

Each region has 2,505 GCells a layer along the SRAM pin edge and 10,020 in
the band.

Sign-off figures
----------------

Release 1.1's figures are those of run 21, the new base's those of run 25.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (run 21)
     - new base (run 25)
   * - setup slack, slow corner
     - +1.433 ns
     - +1.470 ns
   * - hold slack, fast corner
     - +0.050 ns
     - +0.066 ns
   * - clock skew among registers, slow corner, own clock report
     - 267 ps
     - 198 ps
   * - placed cells (sign-off)
     - 42,789
     - 42,446
   * - cells at synthesis (sign-off)
     - 31,178
     - 31,177
   * - power, workload
     - 72.07 mW
     - 72.00 mW
   * - static IR drop, worst rail
     - 0.047%
     - 0.045%

ECO stages
----------

Both ECO stages stopped on the new netlist, since the read path they edit
was built differently::

    Error: eco1.tcl, 31 eco: 0 gates sg13g2_and2_* take _08568_, _08716_
    Error: eco2.tcl, 103 eco: u_regport.core_read\[4\]_reg does not load through a multiplexer that holds its output

In the new netlist the offset-0 term of IDENT bit 9 is the A term of an
``a22oi`` (``_25217_``) that takes the inverted address bit 0 and the decode
of offsets 0 and 1, with no AND gate of its own, and the read register's
load multiplexer is merged into AND-OR gates. Revision bit 9 now moves that
term's address input to the nearest tie-high net, so that offsets 0 and 1
read 1, and bit 8 of revision 1 moves the CONFIG term's address input to the
nearest tie-low net, as before. The overflow flags join the read register
through an OR at its D input, gated by the STATUS decode and by stage 2,
decoded from ``u_regport.stage`` by one added ``nor2b``. A second stop,
``net eco2_tap_net13500 exists already``, came from a net that two flags tap;
a tapped net now reuses its buffer while that has room. The stages then
printed::

    eco: revision bit 9, _25217_/A1 from _08568_ to net4516
    eco: revision bit 8, _25296_/A1 from access_address\[0\] to net281
    eco: 210 cells added, 0 start cells moved

and ``eco: 30 cells added, 0 start cells moved`` for revision 2, with no
touched register input under the hold margin in either. Sign-off's
``equiv``, ``frozen``, ``rtl`` and ``slack`` passed on both (setup +1.235 ns
and hold +0.070 ns for revision 2).

Revision 1's added cells in channel 2 (red) and the registers they feed
(blue), near the north edge, from ``make eco-picture REVISION=eco1``
(window 1,484 to 1,715 um east and 573 um to the die's top edge). The cells
were placed again from the new base's pins, so the picture is redrawn:

.. image:: 22-revision-1-site.png

Revision 2's added cells (red), the add registers of the band (blue, top)
and the port's read registers (blue, right), from ``make eco-picture
REVISION=eco2``. The new base placed the read registers further east and
down into the centre gap of the SRAM row, where release 1.1 had them above
it, so the port-side gates lie further from the flags:

.. image:: 22-revision-2-site.png

Density
-------

The PDK's density rules ran once on the new base, by sign-off's ``drc``
check alone from a scratch copy of ``signoff/rbf_slice.toml`` with
``density = true`` and without the extra rules (824 s). As on release 1.1,
the global minimums of Activ (31.60%), Metal1 (24.96%), Metal2 (12.12%),
Metal3 (16.33%), Metal4 (11.77%), Metal5 (9.49%) and TopMetal2 (0%) are not
reached, since the block draws no fill; GatPoly reads 22.67% and TopMetal1
26.32%. Every layer is within 0.12 points of release 1.1.

Not run
-------

The revisions were not run for density. The extra DRC rules ran only in the
sign-off runs of runs 24 and 25.
