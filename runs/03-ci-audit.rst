CI run: supplies and idle scan ports
====================================

The first CI run at full size (``make ci-place``, RTL of commit 98a7648) stopped
in the flow's own audit of the placed database. The one-per-pin tie cells that
``repair_tie_fanout`` adds before global placement came after the grid
stage's ``global_connect``, so their supply pins were on no net. The full flow
had hidden this, because its placement stage connects the supplies again
after repair.

::

    audit: access_address\[0\]_reg_760/VDD is not on VDD
    audit: gen_channel\[0\].u_channel.u_sram.u_macro_1/VSS is not on VSS

The global placement stage now runs ``global_connect`` after the tie cells are
made. The same run then reached the early sign-off run, which failed the func
mode's zero delays on ``scan_in`` and ``scan_out``: once the chains are
stitched these ports have paths, and the limits give them a budget only in
shift. In func they are now bounded by one core period with
``set_max_delay``, like the functional ports in shift. The audit's
unconstrained-endpoint gate was changed to fail only on endpoints that
neither mode times, because each mode alone leaves the other mode's idle
ports untimed.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - supply pins off their net
     - 2 per tie cell
     - 0 of 95,340
   * - early sign-off, sdc
     - 19 of 21 items
     - 21 of 21 items
   * - endpoints untimed in func, shift, both
     - not judged
     - 8, 148, 0
   * - ``make ci`` from a clean build, 8 threads
     - stopped
     - 2 min 41 s

Not run in CI: timing- and routability-driven placement, repair, detailed
placement, and the bench and coverage parts of sign-off, which the ``ci``
target does not call.
