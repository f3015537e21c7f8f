Build of record for the base and both revisions
===============================================

One ``make -j2 signoff`` in a clean checkout of commit 1c929e4, with an empty
``HOME``, built the base from the RTL to GDS, then revisions 1 and 2 side by
side from that base database, and ran ``signoff`` on the three
configurations side by side (5 threads each). The base took 20 minutes to
GDS, revision 1 11 minutes and revision 2 32 minutes, two routing rounds.

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - setup (ns)
     - hold (ns)
     - cells routed
     - ECO counts
   * - ``rbf_slice``
     - SIGNOFF PASS, 28 passed
     - +1.237
     - +0.020
     - 42,920
     -
   * - ``rbf_slice_eco1``
     - SIGNOFF FAIL, 28 passed, ``rtl`` failed
     - +1.243
     - +0.022
     - 43,130
     - 210 added, 0 moved, 8,610 nets rerouted
   * - ``rbf_slice_eco2``
     - SIGNOFF PASS, 29 passed (third build, commit 800439e)
     - +1.166
     - +0.022
     - 42,953
     - 33 added, 0 moved, 8,360 nets rerouted

Revision 2 failed five checks in this run (``electrical``, ``frozen``,
``equiv``, ``gatesim``, ``rtl``)::

    fail fanout/func/slow_1p08V_125C: 4 pins over; worst access_address[4]_reg/Q 9 (at most 8)
    fail clock_tree: 2 changes: overflow[0]_reg (added), overflow[1]_reg (added)
    fail registers: 2 of 6759 registers' next states differ from the synthesised netlist:
         u_regport.core_read[4]_reg, u_regport.core_read[5]_reg
    fail final/test=overflow: ... read of 05 gave 0000, expected 0010

The ECO had added loads to drivers that already drove 8 pins, and it loaded
the flags into the port's read register on a decode of ``stage == 2``, while
synthesis had re-encoded the handshake and loads that register through a
multiplexer on ``stage[1]``. The script now hands one load of a full driver
to a buffer (three such buffers), joins the flag to the multiplexer's data
input, and the configuration names the two new clock sinks under ``except``.
Revision 2 was then made again in the same checkout (``make eco2`` at commit
aacd09d, from the base database of this build, which its hash left in place)
and signed off by the command of the ``make signoff`` rule. That second build
passed ``equiv`` and ``frozen`` and failed only the fanout limit, at the reset
buffer that both flags joined (``place12465/X 9 (at most 8)``), and was
stopped. The third build (commit 800439e) keeps the reset and the scan
enables of the flags within the limit too, and gave SIGNOFF PASS::

    SIGNOFF PASS rbf_slice_eco2: 29 passed; not applicable: lock, rebuilt, levels, faults, record

The own checks stopped at the first failure of the base, the clock report's
skew, because the recipe ran them without ``-k``. The recipe now keeps going
(commit 8625bb0), and the checks of all three were run again that way in the
same checkout.

Revision 1's ``rtl`` check::

    fail registers: 1463 of 6958 registers' next states differ from the RTL:
         access_address[0], access_address[1], ... and 1458 more
    note: 295 registers of the RTL have no partner: gen_channel[2].u_channel.u_regs.data[14], ...

The revision's RTL differs from the base in one line of ``rbf_trunc``.
Four runs of ``--only rtl`` were made. The base netlist against the
revision's RTL fails the same way (1,571 registers), which it must, since its
``term1`` registers truncate. The revision's netlist fails the same way
against its RTL copied out of the build folder, and with the base synthesis
as ``files.synth``. The base netlist and RTL, read through the revision's
design file (its bench, model and cases), pass. The differing registers (the
register port and the access registers) and the unmatched ones (focus
positions and rates, channel register banks) lie outside the changed line's
fan-out, and ``points.txt`` names no register of the rounding path, while
``equiv`` proves the routed netlist against the synthesis of the same RTL and
the revision's bench passes on the netlist. Revision 2's first build, with a
real fault in its read path, gave the same pattern of unrelated registers,
and its third build passes ``rtl``, so the lists do not point at the cause.
The item stays open with its cause not found.

Repeatability
-------------

A second clean checkout of the same commit built the base again. Every stage
database, the final netlist and the DEF were byte-identical to the first
build. The two GDS files differ only in the date fields of their records
(1,236 bytes, same size).

::

    synth/rbf_slice.v          7f581f52617b 7f581f52617b same
    chains/rbf_slice.odb       fabd5587fce2 fabd5587fce2 same
    place/rbf_slice.odb        bbaf64125770 bbaf64125770 same
    cts/rbf_slice.odb          e5d864ed9a8f e5d864ed9a8f same
    global_route/rbf_slice.odb f37183f86eac f37183f86eac same
    final/rbf_slice.odb        0aebc36ea896 0aebc36ea896 same
    final/rbf_slice.def        f613de511bcd f613de511bcd same

Own checks
----------

With ``make -k`` on the databases of this build, every own check passed on
the base and on revision 1 except the skew item of the clock report, which
reads the extracted SPEF of each configuration's sign-off::

    clock: slow, 6708 registers, insertion 2.689 ns mean, 2.519 to 2.941 ns, skew 0.422 ns
    FAIL skew 0.422 ns at the slow corner, over 0.300 ns
    clock: slow, SRAM clock lead 0.506 to 0.694 ns over 6 SRAMs
    clock: fast, 6708 registers, insertion 1.137 ns mean, 1.066 to 1.269 ns, skew 0.203 ns
    latency: psum_in to psum_out through 4 to 4 registers, limit 4
    scan: PASS, 9251 bits checked on 8 chains
    reset: PASS, psum_out_valid and reg_ack known in 421 samples
    frozen: 6 SRAMs and 37432 supply shapes up to Metal5 (5 via masters) compared
    frozen: 0 differences

Revision 1 reads a skew of 0.419 ns and an SRAM clock lead of 0.511 to 0.689
ns at the slow corner, revision 2's third build 0.422 ns and 0.508 to 0.690
ns, with its eco leaves at 7 sinks (limit 8), chain 3 at 961 flops and the
scan shift at 9,249 bits. Every bad case in ``tests/cases/`` failed as it
must, and ``latency_flag_loop.tcl`` passed alone.

``make views`` wrote the views of all three from these databases.

Not run: ``signoff run --release``, since items stay open, and the decks'
density rules.
