Revision values in CONFIG
=========================

CONFIG bits 15:8 read 0x01 in the base and in both revisions of release 1.0,
so software could not tell them apart. Revision 1 now reads 0x02 and
revision 2 0x03, and the base keeps 0x01. Each revision's patch sets the
value in ``rbf_regfile``, in the model and in the bench, whose handshake run
reads CONFIG after reset and again after a core reset alone.

Where the value lies in the netlist
-----------------------------------

The value is a constant of the read multiplexer, so the ECO changes the read
path of the bits that differ (bit 9 in both revisions, bit 8 in revision 1).
A three-valued evaluation of the routed base netlist over all 256 addresses
(a scratch script, not kept in the project),
with every register but the access address unknown, found the register port's
decode nets: synthesis decodes offsets 0 and 1 of any page as the NOR of
address bits 1 to 3 (``_08786_``), offset 0 as that net with bit 0 low
(``_08787_``), and adds the page term further down. IDENT bit 9 is read
through the offset-0 net, and CONFIG bit 8 through an AND of address bit 0
with the offsets 0 and 1 net. The ECO stages therefore find these nets by
query from the ``access_address`` registers and move input pins only. The
stage prints before routing::

    eco: revision bit 9, _25284_/B1 from _08787_ to _08786_
    eco: revision bit 8, _25339_/A1 from access_address\[0\] to net281
    eco: 210 cells added, 0 start cells moved

``net281`` is the net of the nearest tie-low cell. Revision 2 has only the
first line, beside its 29 cells. No cell is added for the value.

Development build
-----------------

Both ECO stages ran on a copy of run 17's base database (``make eco1``,
``make eco2``, working copy of commit 46a7c1e), and ``signoff run`` judged
each (``--out build/signoff/dev_eco1`` and ``dev_eco2``, ``-j 5``). The same
evaluation of the two final netlists read 0x5242 at IDENT and 0x0206 or 0x0306
at CONFIG. Sign-off's gate-level simulation ran each revision's bench on its
netlist, the CONFIG reads included, and passed.

.. list-table::
   :header-rows: 1

   * - figure
     - revision 1, run 17
     - revision 1, now
     - revision 2, run 17
     - revision 2, now
   * - verdict
     - OPEN, ``rtl``
     - OPEN, ``rtl`` (30 passed)
     - PASS
     - PASS (31 passed)
   * - setup, slow (ns)
     - +1.431
     - +1.427
     - +0.990
     - +0.969
   * - hold, fast (ns)
     - +0.048
     - +0.050
     - +0.053
     - +0.051
   * - cells added, moved
     - 210, 0
     - 210, 0
     - 29, 0
     - 29, 0
   * - nets rerouted
     - 8,726
     - 9,020
     - 8,298
     - 8,247

The router takes every net up again in an ECO (``flow/eco.tcl``), so the
small changes of slack come from the new routing and not from the moved pins.
DRC with the extra rules passed on both (about 55 minutes each).

``make revision-bad`` builds each revision's RTL with each of its faults in
``tests/cases`` and runs its bench. The new cases give a revision the base
value, and its handshake run rejects them::

    eco1: +test=rounding and +test=handshake_reset +seed=1 pass
    tests/cases/eco1_revision_base.patch: ERROR at 1177.2 ns, core edge 141:  read of 01 gave 0106, expected 0206 under mask ffff
    eco2: +test=overflow and +test=handshake_reset +seed=1 pass
    tests/cases/eco2_revision_base.patch: ERROR at 1177.2 ns, core edge 141:  read of 01 gave 0106, expected 0306 under mask ffff

Not run here: the own scripts on these databases (the build of record runs
them) and the ``rtl`` check under other draws.
