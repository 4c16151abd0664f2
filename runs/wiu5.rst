Five-collector derivative, first full pass
==========================================

The derivative ``wiu5`` (partition ``wiu5_quad``) was built afresh through
the whole flow, from its sources (release 1.2's with ``wiu5/rtl.patch``) to
GDS at both levels. This first pass was signed off once with its failures
as they stood and timed flat. The partition was then rebudgeted and both
levels were built again. Timing in the layout rows is the flow's (slow
corner setup, fast corner hold, 5% derates, 25 ps setup uncertainty).

Sources, bench and size
-----------------------

The release 1.2 bench ran on the five-collector sources before any layout
work (db1, ``wiu5_bench.rst``). All twelve runs passed at the first try with
no stimulus changed, with an issue rate of 1.563 and a latency of 7 cycles.
The first synthesis of ``wiu5_quad`` (ds1, commit c6ed830) gave 86,909
cells and 18,943 registers, now the derivative's planned size, and the top
15,132 cells.

The sign-off's function checks on the derivative (``signoff run --only
lock,design,bench,mutants,coverage``) passed at both levels. Mutants:

===================== =========== ============ ===============================================
Level                 All         Control      Survivors
===================== =========== ============ ===============================================
wiu5_quad             29 of 30    19 of 20     16, 92 (1.x's 17 and 92, no input shows them)
wiu5                  28 of 30    17 of 20     16, 25, 97, 98, 100
wiu5, new stream run  28 of 30    18 of 20     97 now caught by the stream run's new part
===================== =========== ============ ===============================================

The reasoning for the survivors that no input can show (16, 25, 98 and 100
at the top, 16 and 92 in the partition) is in the testbench README, section
Mutants of the five-collector derivative.

Partition
---------

The first placement, dq1, ended at -33.0 ps (two paths from ``wb_reg`` into
the writeback queue), within the 42.5 ps allowed before the tree. It met
timing at the tree (+0.3 / +5.6 ps) and at the global routes (-1.0 /
+6.6 ps). The global
route had no overflow but 26.8% of the die above what detailed routing can
fill (1.x: 18.0%).

Its detailed route, with the global routes on every track, left one M2
short in slice 3's crossbar after three calls and 60 minutes on four
threads, and the stage stopped without saving the wires::

    [WARNING DRT-9910] 1 violations are left after 8 rounds; this call does not close the route.
    Error: route.tcl, 36 route: 1 router violations left, see reports/route_drc.rpt

A second try on eight threads with up to five calls still had three after
45 minutes. Beside it, the same tree was routed with 25% of M2's tracks,
15% of M3's and 10% of M4 to M6 kept out of the global routes. The global
route then reports 5,493 tracks over the kept capacity, but the crossbar's
wires spread, and detailed routing closed with no violation in 15 minutes.
That route became dq1, and the flow keeps the setting. Two floorplan trials
with a narrower control band (72% and 80% band utilization, channels 18.1
and 19.4 um) cut the placed congestion only from 22.6% to 21.1% and 20.1%
of the die. They cost 23 to 46 ps of setup and were dropped.

.. list-table:: Partition layouts, flow timing in ps
   :header-rows: 1

   * - Stage
     - dq1
     - dq2
     - 1.2 (q16)
   * - placement, setup
     - -33.0
     - -5.6
     - --
   * - clock tree, setup / hold
     - +0.3 / +5.6
     - -45.7 / +5.5
     - --
   * - global route, setup / hold
     - -1.0 / +6.6
     - -61.1 / +8.2
     - --
   * - route, setup / hold
     - +15.6 / +6.3
     - -36.0 / +6.8
     - +20.0 / +6.8
   * - design area after route (um2)
     - 26,901 (68%)
     - 26,992 (68%)
     - 24,308 (67%)
   * - SLVT share
     - 11.4%
     - 8.5%
     - 8.6%
   * - hold cells
     - 8,647
     - 8,405
     - 7,081
   * - router violations
     - 0
     - 0
     - 0

dq2's worst paths run from ``wb_reg`` into the writeback queue, and its
credits miss by 11.5 ps.

Unit top
--------

The top's stage scripts ran unchanged with the derivative's settings. dt1
(on dq1's views) and dt2 (on dq2's) are 229.392 x 840.576 um with 8.16 um
channels and no router violation.

========================= ============= ============= ==========
Figure                    dt1           dt2           1.2
========================= ============= ============= ==========
route, setup              -38.5 ps      -29.0 ps      --
route, setup TNS          -1,818.7 ps   -675.1 ps     --
route, hold               +7.0 ps       +6.0 ps       --
hold cells                8,290         7,145         5,362
========================= ============= ============= ==========

Both tops miss setup on the paths from the ``wb_*`` ports into the
partitions' writeback inputs. The clock plan of dt1 put the partitions'
registers 15 to 30 ps before the spine sections'.

Flat runs and rebudget
----------------------

f16 timed dq1 in dt1 and f17 dq2 in dt2 (``flat_f16.rst``,
``flat_f17.rst``), and the budget record Partition port budgets of the
derivative gives each port's budget and slack before and after.

=================================== =========== ===========
Figure                              f16         f17
=================================== =========== ===========
setup, slow corner                  -2.5 ps     -28.2 ps
hold, fast corner                   -12.8 ps    +6.0 ps
insertion                           570.0 ps    538.7 ps
skew across the hierarchy           78.6 ps     61.6 ps
partition mean against the spine's  48.0 ps     8.7 ps
=================================== =========== ===========

The first rebudgeted placement also gave ``scan_en`` 445 ps with the launch
inputs. Because the flow times ``scan_en`` free, that placement missed by
43.8 ps on its tree to every flop. ``scan_en`` keeps 270 ps, and that
layout was not kept.

Sign-off
--------

The whole sign-off runs are of the first pass, before the rebudget, from a
checkout of commit 7f7e904 with dq1 and dt1. dp1 signed off the partition
and then dw1 the top, in both modes and without ``--record``
(``excerpts/dp1.txt``, ``excerpts/dw1.txt``).

dp1 ran 5,857 s and ended SIGNOFF FAIL with 25 checks passed. Timing, DRC,
LVS, equivalence, the bench, gate-level simulation, mutants, power and IR
drop all passed. These checks failed:

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Check
     - Failure
   * - ``electrical``
     - 40 pins are over the 320 ps slew limit at the slow corner and 12 at
       the others (worst ``rebuffer1387/A`` at 414.9 ps). The port
       ``wb_valid[1]`` meets logic with no buffer between.
   * - ``clocks``
     - The port register ``u_slice3.g_port[1].g_operand[0].operand[18]``,
       1 of 7,880 port registers, is clocked 48.2 ps after the mean
       arrival, against the 42.6 ps (5% of the period) allowed.
   * - ``record``
     - ``signoff.csv`` has no row for ``wiu5_quad``, because the run did
       not record.

========================= ============= ==================
Figure                    dp1           1.2 (p10)
========================= ============= ==================
setup, slow corner        +1.3 ps       +19.8 ps
hold, fast corner         +6.0 ps       +6.6 ps
power, workload run       142.0 mW      123.7 mW
static drop, VDD / VSS    0.58% / 0.61% 0.59% / 0.58%
cells (sign-off count)    86,873        73,822
cell area                 17,269 um2    --
die area                  41,225 um2    37,791 um2
mutants                   29/30, 19/20  29/30, 19/20
========================= ============= ==================

dw1 ran 2,378 s on dt1 with dq1's views and ended SIGNOFF FAIL with 28
checks passed, among them DRC, LVS, electrical, clocks, the bench, gate-level
simulation, mutants, power, IR drop and the issue-rate goal (1.563). These
checks failed:

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Check
     - Failure
   * - ``slack``
     - Setup is -60.4 ps at the slow corner from ``wb_reg[53]`` to
       ``u_quad2/wb_reg[13]`` (hold +0.1 ps). 83 of 10,296 endpoints fail,
       all on paths from the ``wb_*`` ports into the partitions' writeback
       inputs.
   * - ``levels``
     - The partition's run dp1 did not pass.
   * - ``record``
     - ``signoff.csv`` has no row for ``wiu5``.

========================= ============= ==================
Figure                    dw1           1.2 (w13)
========================= ============= ==================
setup, slow corner        -60.4 ps      +13.8 ps
hold, fast corner         +0.1 ps       +8.2 ps
power, workload run       610.5 mW      531.7 mW
static drop, VDD / VSS    0.54% / 0.42% 0.79% / 0.49%
top cells (sign-off)      15,119        --
die area                  192,820 um2   177,930 um2
========================= ============= ==================

The unit's power counts each partition at dp1's 142.0 mW, against the
targets of 165 mW a partition and 700 mW for the unit.

Not run or not closed
---------------------

* The whole sign-off runs are of the first pass (dq1, dt1) and were not
  repeated on dq2 and dt2.
* Setup is not met flat (f17) nor in either level's flow timing, and the
  writeback inputs and credits need work on both sides of the pins.
* The derivative's hand-off views are not built.
