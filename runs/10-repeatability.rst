Repeatability of detailed routing
=================================

``make signoff`` in a fresh checkout of run 09 (flow commit 44b8860, RTL of
commit 62861ac) rebuilt the same synthesis netlist and placement, but the
detailed router wired part of the slice differently. Both databases passed
sign-off. The stage databases of the two builds were compared one by one:
byte for byte, by DEF (components, nets and wires), by the global-route
guides, and by the database id of every instance and net.

.. list-table::
   :header-rows: 1

   * - stage
     - database file
     - DEF and guides
     - ids
   * - synthesis netlist
     - identical
     -
     -
   * - scan, floorplan, pins, grid, global placement
     - identical
     - identical
     - identical
   * - chains
     - 44 bytes differ
     - identical
     - identical
   * - placement, clock tree, global route
     - differ
     - identical
     - 8 instances and 8 nets swapped
   * - detailed route
     - differ
     - 3,151 of 43,102 nets wired differently, components identical
     - as before

The DEF writer lists components and nets by name, so the swapped ids do not
show there. The detailed router reads the nets in id order, and the two
builds part at its first step, track assignment::

    build 09:  [INFO DRT-0186] Done with 28938 vertical wires in 11 frboxes and 25641 horizontal wires in 2 frboxes.
    fresh:     [INFO DRT-0186] Done with 28949 vertical wires in 11 frboxes and 25673 horizontal wires in 2 frboxes.

The two routed databases gave almost the same sign-off figures:

.. list-table::
   :header-rows: 1

   * - figure
     - build 09
     - fresh build
   * - setup WNS, slow, sign-off (ns)
     - +1.2376
     - +1.2381
   * - hold WNS, fast, sign-off (ns)
     - +0.0203
     - +0.0203
   * - wire length, detailed routing (um)
     - 2,431,821
     - 2,431,783
   * - vias, detailed routing
     - 316,872
     - 316,904

Cause
-----

The chain stage removes the eight tie-low cells that held the scan outputs
and their nets, in the order of ``lsort -unique $tie_nets``. That sorts the
nets' object handles as text, and a handle's text is the object's memory
address, so the order follows where the session's memory lies. The database
keeps the freed records in a list, and the port buffers of the next stage
take them in that order. In the two builds the input buffers
``input14836`` to ``input14843`` and their nets (``adc_data[0]``,
``adc_data[10]`` to ``adc_data[16]``) came out with their ids in a different
order. Nothing else differs up to detailed routing.

The chain stage was run again on a copy of the database of global
placement, six times as it stands and then with one more environment variable
of growing length, which moves the session's memory:

.. list-table::
   :header-rows: 1

   * - chain stage
     - database
   * - build 09
     - e6e4d7b4b35f
   * - fresh build
     - 92f2346bbc75
   * - again, six times
     - 92f2346bbc75
   * - again, with 10 to 3,000 more bytes of environment
     - e6e4d7b4b35f
   * - again, with 5,000 or 20,000 more bytes of environment
     - 92f2346bbc75

Detailed routing itself repeats. The detailed-route stage was run at 3
threads, in place of the flow's 8, on a copy of each build's global-route
database:

.. list-table::
   :header-rows: 1

   * - input
     - threads
     - routed database
     - violations by iteration
   * - build 09, as built
     - 8
     - 22d47d20f5b3
     - 12,487, 5,096, 4,839 ... 3, 0
   * - build 09, again
     - 3
     - 22d47d20f5b3, identical
     - the same
   * - fresh build, as built
     - 8
     - 69712a025b07
     - 12,459, 5,060, 4,856 ... 1, 0
   * - fresh build, again
     - 3
     - 69712a025b07, identical
     - the same

So a rebuild at the same thread count, or at another one, repeats the
wiring exactly when its global-route database has the same ids, and the
thread count plays no part. Whether the ids come out the same depends on the
memory layout of the chain stage's session.

Fix
---

Removing the tie cells in the order of their net names makes the chain
stage independent of memory::

    foreach name [lsort -unique [lmap net $tie_nets {$net getName}]] {
        set net [$block findNet $name]

With that change, in a copy of the flow, the chain stage gave the same
database (fabd5587fce2) with 10, 5,000 and 20,000 more bytes of environment.
The change is not in the flow. It would number the eight buffers in a third
order, so the base would be routed and signed off again, and it waits for
the next rebuild of the base. The clock-tree stage sorts instance handles in
the same way (``lsort -unique [registers_on ...]``), where the order only
changes the order of a sum of clock arrivals.

Not checked: the flow with the fix through detailed routing, and a rebuild
on another machine.
