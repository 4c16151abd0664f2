Top layout
==========

t1 routed the top against an interim view of the partition, written from
q1's clock-tree database (a 203 um partition). The partitions stack north to
south at R0 with 8.16 um channels, the spine strip is 21.2 um wide and the
east strip of port buffers 5.2 um. Setup was +84.0 ps placed, +35.3 ps after
the clock tree and +2.0 ps routed with extracted wires, hold +8.3 ps, and the
router left no violation. The latest register arrival was 451 ps.

Two things failed there. Quadrant 1's instruction buffers were clocked
43.1 ps before the partition registers they feed, against the plan's 40 ps.
Hold repair added about 18,600 cells, mostly on the input ports, the
partitions' inputs and the buffer macros' write pins, because the port
budgets' minimum of zero meets 5% variation on about 450 ps of clock path
and the intake registers sit behind clock gates. The top then has about
44,800 cells against the planned 20,000 plus 10,000 port buffers.

t2 ran the top against the partition's own views from q2, written from its
placed database. Their clock pin had no insertion delay, and the clock tree
builder grew a tree of 110 levels with 2.2 ns of latency before the scan
stitch stopped on flops it could not place in a clock domain. The views are
now written from the routed database, where the SDC propagates the clock
(350 ps of partition insertion in the slow view).

t3 is the same flow on those views. The top placed with +69.0 ps, had
+23.0 ps and -71.0 ps of hold after the clock tree, and routed with +24.5 ps
setup and +8.7 ps hold on extracted wires and no router violation. The die
is 220.8 x 806.0 um with 8.16 um channels. Flat timing of t3 with the
partition (f2, in ``doc/budgets.rst``) meets the functional mode at every
corner: insertion 491.8 ps, skew 61.7 ps, partitions 6.7 to 17.7 ps after
the spine. The shift mode misses hold between the two clocks in the
configuration port, which stays open.
