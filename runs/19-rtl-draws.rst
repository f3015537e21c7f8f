The rtl check and its draw of sampled points
============================================

Sign-off's ``rtl`` check of revision 1 has failed in every build since run 13
with 1,463 registers whose next state differs from the RTL, and run 16 showed
its verdict changing with ``--seed`` on unchanged databases, the signed-off
base included. This run reads the check's own folder for a passing and a
failing draw of one database to find what separates them.

Every run is ``signoff run signoff/<config>.toml --only rtl --out <folder>
[--seed N] -j 4`` on the databases of run 17 (release 1.0), at most two at a
time, 68 to 96 s each. Sign-off was version 1.6d.

Verdicts
--------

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
     - FAIL
     - FAIL
     - FAIL
     - PASS
     - FAIL
     - FAIL
   * - ``rbf_slice_eco1``
     - OPEN
     - OPEN
     - OPEN
     - PASS
     - PASS
     - PASS
     - PASS
   * - ``rbf_slice_eco2``
     - PASS
     - PASS
     - FAIL
     - FAIL
     - FAIL
     - FAIL
     - PASS

Eleven of 21 draws fail. The ``points.txt`` of every failing draw, sorted, is
the same file: 44 registers that differ, 1,419 netlist registers without a
partner and 295 RTL registers without one, and no undecided point. Every
passing draw proves all register pairs (7,027 of 7,027 for revision 1) and
lists only the 144 window bits ``u_window*.bottom[11:0]`` that the netlist
does not keep. The failing report reads::

    fail registers: 1463 of 6958 registers' next states differ from the RTL: access_address[0], ... and 1458 more
    note: 295 registers of the RTL have no partner: gen_channel[2].u_channel.u_regs.data[14], ...

Passing and failing draw of one database
----------------------------------------

Revision 1 under ``--seed 1`` (open) and ``--seed 3`` (pass) were compared
file by file. The exported netlist and DEF, the read scripts, the command
lines and the simulator source are identical. Only the report, ``points.txt``
and the two AIG files of the proof differ. The failing draw hands 5 points to
the SAT step and proves all 5, so the 44 are called different before any
proof and without a counterexample. The passing draw hands 5,260 points to it
and proves every one.

The 44 are the register port's state machine ``u_regport.stage`` and the 43
registers whose next state in the RTL reads it: ``access_valid``,
``acknowledge``, ``access_write``, ``access_address[7:0]``,
``access_data[15:0]`` and ``u_regport.core_read[15:0]``. They are core-side
registers behind the request synchronizer, but the synchronizer's own stages
and the port-side registers are not among them. Synthesis recoded the machine
to one-hot, the only state machine it found (synthesis log, ``mapping auto
encoding to `one-hot` for this FSM``), and sequential sweeping then merged
two of its bits into ``access_valid`` and ``acknowledge``. The netlist
registers that keep the RTL names ``u_regport.stage[0]`` and
``u_regport.stage[1]`` therefore hold stage != 0 and stage == 2, not the RTL
bits of those names. Explored from reset, the two machines correspond one to
one through their four reachable states.

The check writes no clock waveform, stimulus or start values, so whether the
failing draws give ``core_clk`` and ``port_clk`` edges in one instant, or the
unreset copies of merged registers other start values, could not be read. The
evidence is against both. The 44 read the port domain only through the
synchronizer's last stage, which is not listed, and the unpaired registers
include reset copies (``sample_valid``, ``sample_start`` and ``period_*`` of
channels 1 to 5) outside the machine's fan-out. As a diagnostic in scratch
copies of the configurations, ``u_regport.stage`` was listed under
``[[retimed]]``. All 18 draws that were run then passed on all three
configurations, and every merged copy found its partner. The step that
depends on the draw is therefore the check's handling of this one recoded
machine.

Decision
--------

The help of the check names recoded state machines among what it handles
without a setting. ``[[retimed]]`` is for registers that synthesis moved, and
the flow has no retiming step, so its reason would not be true of this
netlist. The entry also drops 262 register pairs from the comparison without
a note. It is not used, and no draw was chosen. The row of revision 1 in
``signoff/pending`` stays a fault of the command, now with this cause, and the
project's own sequential proof (``make rtl-equiv``) still stands in.

Synthesis of a later base revision without state recoding (Yosys ``fsm
-norecode``) would keep the machine's registers in the RTL's encoding, and is
listed as a finding for that revision. The frozen base netlist does not change
now.

Not run: seeds above 6, the diagnostic entry under the base's seed 4 and
revision 2's seeds 1 and 6, and a synthesis without recoding.
