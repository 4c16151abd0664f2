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
specification asks for 1.5 at five collectors and re-sets the figure at RTL
freeze for the count chosen. The goal ``bench_issue_rate`` is therefore 1.10
for three collectors, which is 1.5 scaled by the model's 1.175 / 1.607 for
three against five and rounded up.

At three collectors the ``events`` run no longer produces a cycle with two
exits in one quadrant, which it checks for, and fails. Moving the exits
straight after the release did not help. It is listed in ``signoff/pending``.
The other eleven runs pass, latency is 7 cycles.

The cause was the branch warp's plain operation between the second release
and its branch. The greedy pick of slot 1 stayed on that warp for two issue
pairs, while slot 0 issued its four exits alone, so no cycle had an exit
from each slot. With the plain operation moved ahead of the first barrier,
every quadrant dispatches one exit pair met by the held resolution, and the
run passes (b3). Both columns below are the events run on the Verilator
build of the RTL:

========================================= ======= =======
Events run, three collectors              05431b2 11e5ae2
========================================= ======= =======
cycles with two barriers in one quadrant  8       8
cycles with two exits in one quadrant     0       4
resolutions within 3 cycles of two exits  0       4
cycles with exits in all four quadrants   8       6
========================================= ======= =======

Note that the old arrangement passed on the sign-off's mutant build, where
launches came 102 cycles apart instead of 94, so its outcome hung on timing.
The new one passes on both builds and with five random start states.
