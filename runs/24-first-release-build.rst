First release build of the new base
===================================

One ``make signoff`` in a clean checkout of commit 35c7279 built the new base
and both revisions (``runs/22-new-base.rst``), ran ``signoff`` (version 1.6d,
5 threads each) on the three configurations side by side, the project's own
scripts on each database and the sequential equivalence proof of revision 1.
It took 2 h 5 min (01:25 to 03:30) and exited 2. Every database is byte for
byte that of the development build of run 22. The three sign-off runs gave
SIGNOFF PASS (28, 29 and 29 passed, ``lock`` not applicable in a checkout
with no lock folder beside it).

The own clock report of the base failed at both corners::

    FAIL clknet_7_54_0_core_clk_regs at an eco site drives 7 sinks, over 6
    clock: widest clock net 8 sinks, widest eco leaf 7, eco leaf limit 6

Every other own script passed, on all three databases, and every bad case
failed as it must. ``make rtl-equiv`` passed (463 s) and its bad case failed
at step 20 (485 s).

Cause and fix
-------------

``clknet_7_54_0_core_clk_regs`` is a trunk net. It drives five leaf buffers,
a dummy load and ``u_psum.add_sum[23]_reg_balance_12``, a buffer that the
clock stage's balancing put in front of ``u_psum.add_sum[23]_reg``, which the
tree builder had hung on the trunk. The report took a net for an eco leaf
when any sink's instance name matched an eco site pattern
(``u_psum.add_*``), and the balance buffer carries the register's name. The
register's own leaf is the buffer's output, which drives one sink, and
revision 2 hangs its flag there. The clock stage trims eco leaves before it
balances, so it was not affected. Release 1.1's report passed, so no net
that it matched there had more than six sinks.

The report, and the two cases that build wide eco leaves, now take a net as
an eco leaf only where a register's clock pin at an eco site is on it. On
the same database the report reads ``widest eco leaf 6`` at both corners
with no failure, and the cases still fail (``clknet_leaf_311_core_clk_regs
at an eco site drives 7 sinks, over 6``, and 9 over 8 with the revision's
limit). The fix went into commit c8610f3, and run 25 is the build of record.

``signoff run --release`` ran on this build's databases, which are those of
run 25 (compared with ``cmp``); its verdicts are given in
``runs/25-release-build.rst``.
