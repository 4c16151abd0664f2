Collector count
===============

The collector count sizes the partition. We synthesized the same RTL at
five, four and three collectors with ``make collectors`` (s1):

=========== ======= ========= =========================
Collectors  Cells   Registers Issue rate (model)
=========== ======= ========= =========================
5           85,726  18,915    1.607
4           79,242  17,975    1.421
3           71,852  17,037    1.175
=========== ======= ========= =========================

The specification plans 75,000 cells per partition, and three collectors
come nearest, so ``COLLECTORS`` is 3. The bench's workload run measured
1.564 issues a cycle per partition at five collectors (b1, all twelve runs
passing) and 1.180 at three (b2), close to the model's 1.175. The
specification asks for 1.5 at five collectors and re-sets the figure for the
count chosen. The locked goal still reads 1.5, so ``bench_issue_rate`` is in
``signoff/pending``.

At three collectors the ``events`` run no longer produces a cycle with two
exits in one quadrant, which it checks for, and fails. Moving the exits
straight after the release did not help. It is listed in ``signoff/pending``.
The other eleven runs pass, latency is 7 cycles.

The synthesized partition at three collectors, after the change of the
dispatched operation's bits 45:40, has 72,788 cells and 17,067 registers
(q2's synthesis).
