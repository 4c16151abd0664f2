Five-collector derivative, closure
==================================

These runs take the derivative from its first pass (``wiu5.rst``) to sign-off.
Each failing class of the first pass was fixed where it arose: the writeback
inputs in the RTL, the credits in the spine's logic, slew and port buffers
in the flow stages that broke them, and the port registers' spread in the
tree's skew bound. Timing in the layout rows is the flow's own (slow corner
setup, fast corner hold, 5% derates, 25 ps setup uncertainty).

Writeback inputs and credits
----------------------------

dw1 missed by 60.4 ps from the unit's ``wb_reg`` pins into the partitions'
writeback queue, and dq2 by 36.0 ps on the same path inside the partition.
The pins sit in the middle of the east edge, and raw ``wb_reg`` crossed
the slices' crossbar to the write control in the west band, where it went
through the queue's match before its first flop. The derivative's RTL patch
now registers ``wb_valid``, ``wb_reg`` and ``wb_mask`` at the pins, and
each slice registers the data beside the mask (``pin_word``). The write
control and the slices take the writeback a cycle later, which the
interface states (Rohtak-WIU interface, Writeback timing). The bench's
wbqueue run then reached only 16 cycles of same-bank pairs, and its held
program was rearranged in the bench patch (``wiu5_bench.rst``). The issue
rate stays at 1.564 and the latency at 7 cycles.

The credit miss (f17, -6.7 ps from ``u_quad0``'s ``ib_free_warp[4]``) ran
through a 240 ps full-adder chain in the spine's refill engine, where
synthesis had moved the ``free_win`` select ahead of a shared adder. The
sums are now made from registers and the credit only selects among them.
``make wiu5-credit-proof`` proves the module equal to release 1.2's (594
of 594 points, ``excerpts/wiu5-credit-proof.txt``). Both budgets were
derived again from the new paths (Partition port budgets of the
derivative, Closure): writeback 420 to 480 ps, credits 665 to 620 ps.

Partition
---------

The flow's partition stages gained three settings, all in
``flow/wiu5_quad/setup.tcl`` and unused by release 1.2's partition:

* Port nets are held once buffered. dp1 failed on ``wb_valid[1]``, whose
  buffer setup repair had taken out. The chain ports stay free, since the
  tree stage stitches them again.
* Slew and load are repaired again after timing repair at the tree and at
  the global routes, with 20% of each limit kept for routing. dp1's 40 slew
  misses were mostly on timing repair's own buffers.
* The tree's skew bound is 40 ps, under the 42.6 ps that a port register
  may stand from the mean arrival. dp1 had one at +48.2 ps.

``make wiu5_quad-electrical`` checks the routed partition's slew and load
at both corners on its SPEF, and that every port meets one buffer, ahead
of its sign-off. It fails on dq1 with 59 slew misses and two ports without
a buffer (``excerpts/wiu5_quad-electrical-dq1.txt``), and passes on dq3
and dq4.

dq3, with the writeback budget at first raised to 545 ps, met everything
but one path: ``wb_data[475]`` into slice 3's ``pin_word[27]`` missed by
4.1 ps, through the port buffer's long wire (81 ps) and four hold buffers
(140 ps). dq4 has the budget at 480 ps.

========================== ============ ============ ============
Figure                     dq2          dq3          dq4
========================== ============ ============ ============
placement, setup           -5.6         +21.7        +30.5
tree, setup / hold         -45.7 / --   -2.8 / +5.0  +27.5 / +5.1
global routes              --           -29.8 / +5.0 -7.0 / +8.0
routed, setup / hold       -36.0 / +6.8 -4.1 / +0.6  +29.3 / +6.8
hold repair cells          8,405        8,577        7,554
cell area, utilization     26,992 um2,  26,993 um2,  27,031 um2,
                           68%          67%          67%
SLVT share                 8.5%         10.2%        12.6%
electrical check           --           pass         pass
========================== ============ ============ ============

Synthesis of the changed partition (ds2) gave 88,367 cells and 19,493
registers, 1,458 and 550 more than ds1 for the pin registers. The
floorplan stage still sized the core from the netlist, so these cells
rounded it up one step: dq3, dq4 and the top dt3 were laid out at a
205.20 um partition (42,107 um2) in a 231.552 x 849.024 um unit. The
sign-off caught it on the die-area goal (below), and the outline is now
fixed at 203.04 um square by the derivative's settings (core 198.72 um).

The top dt3 was laid out on dq4's views: +79.0 ps setup and +7.1 ps hold
routed, 8,495 hold cells, 0.5% SLVT.

Flat run f18 (dq4 in dt3) met every mode and corner: +29.3 ps setup,
+6.8 ps hold, insertion 534.4 ps, skew 62.6 ps, partitions within 16.5 ps
of the spine's mean arrival (``flat_f18.rst``). The writeback ports keep at
least 107.3 ps flat and the credits 81.2 ps.

Before any whole run, ``signoff run --only slack,electrical`` passed on
dq4 and on dt3 (36 and 13 items each).

Port registers and the tree
---------------------------

``make wiu5-hold-classes`` gives each register's clock arrival against the
mean of all registers (middle of early and late). It reads dq1's
``operand[18]`` at +46.9 ps at the slow corner, where dp1 read +48.2 ps.

========================= ================= ================= =================
Database, slow corner     dq1 routed        dq2 routed        dq4 routed
========================= ================= ================= =================
port registers            7,877             7,877             7,876
earliest / mean / latest  -20.3 / -4.6 /    -20.3 / -2.2 /    -21.8 / -2.0 /
                          +46.9 ps          +36.1 ps          +33.7 ps
over 42.6 ps              1                 0                 0
========================= ================= ================= =================

At the tree the port registers lie within -10.4 and +11.2 ps of the mean
(dq4). The routed tail comes from leaves far from their clock gate, whose
wires the tree prices at M5's resistance and the router lays on M4
(Clock tree and hold repair of the five-collector derivative).

Hold repair
-----------

The endpoints that miss hold before repair (fast corner, the tree stage's
database with its hold cells taken out):

======================== ======= ======= =======
Cause                    dq2     dq3     dq4
======================== ======= ======= =======
input minimum budget     2,794   1,349   3,097
scan input port          16      16      16
scan shift, other leaf   1,097   1,341   886
macro pin                248     692     309
clock-gate branch        --      2       102
all                      4,155   3,400   4,410
======================== ======= ======= =======

No endpoint misses on skew alone, and gated and free registers differ by
1.7 ps on average, so the tree is not the cause. The floor is set by the
specification's zero minimum budgets on every input (34.5 of dq4's 41.0 ns
of shortfall, most of it ``ib_op`` into the staging registers and
``wb_data`` into the pin flops), the derates on the whole insertion (about
24 ps at the fast corner), scan chains that cross from one clock leaf to
the next (ordering them by arrival instead of by place would lengthen each
chain's wire many times over), and the register files' hold requirement.
The kit bars its delay cells, so each endpoint takes a chain of the
smallest buffers.

At the top, dt3's tree stage has 1,362 endpoints before repair: 569 front-
end inputs (26.0 ns short in all), 527 section-memory pins, 235 unit
outputs. The front-end intake registers sit behind each section's intake
clock gate, 15 to 17 buffers deep and about 18 ps after the mean arrival,
so each input needs some 46 ps of delay. That lateness is the tree's, and
it is the top's largest fixable cause. It is not fixed. A gate placed
beside its section's trunk buffer, or a tree built for the intake
registers first, is the next step.

Congestion
----------

The global router counts 24% of dq4's die above what detailed routing can
fill at placement (dq2: 22.6%, 1.x: 17.1%), worst 132% near
(128.8, 11.4) um, and again 24% at the route stage, worst near
(151.6, 80.9) um. The detailed route closes with the same kept tracks
(25/15/10%). The routed design's worst region is the column from x = 140 to
160 um, just west of the east band, over the whole height: 1,878 gcells of
the route stage's global routes are over their kept capacity, and each
20 um square of that column holds 100 to 168 of them, most at y = 40 to
160 um, around the middle band of lane pins. A later ECO must find its room
there or in the control band. ``wiu5_quad_congestion.png`` shows dq4's
placed map.

Sign-off
--------

``make -j 2 signoff`` ran in a clean checkout of commit b73726b with
``build/`` linked to an empty folder. It rebuilt the derivative's layouts
equal to dq4 and dt3 (route DEF, SHA-256) and release 1.2's, and started
the whole runs of both partitions side by side. The derivative's run took
a 9.9 GB main process and six timing sessions of 3.7 to 3.9 GB, release
1.2's six of 2.3 to 2.9 GB, and the machine's 47 GB ran out after ten
minutes. The memory killer stopped release 1.2's partition run, and make
stopped once the derivative's had ended. ``make signoff`` now runs the
whole runs and the own checks one at a time, the derivative's first.

In that checkout, release 1.2's layouts and hand-off views were then built
by their own make targets, and all 41 files equal those of
``release_1.2.sha256`` (``make release-1.2-compare``). The derivative's
hand-off views were built too, and the name check passed on all 24.

The derivative's partition run dp2 ended SIGNOFF FAIL with 27 checks
passed, on the die-area goal alone:

.. code-block:: text

   FAIL  goals        0 of 1 items passed, 0 s
   SIGNOFF FAIL wiu5_quad (not signed off): 27 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its die was 205.20 um square (42,107 um2 against 41,226), because the
floorplan had sized the core from the larger netlist. Every check that the
first pass failed passed: ``electrical`` (13 items), ``clocks`` (the worst
port register 35.3 ps from the mean, against 42.6 ps) and, with
``--record``, the row in ``signoff.csv``. Timing +42.7 ps setup, +7.1 ps
hold, power 141.6 mW, static drop 0.67% VDD and 0.68% VSS, mutants 29/30
and 19/20. The outline was then fixed in the flow (commit 454418d).

At the fixed outline
--------------------

The partition dq5 is dq4's flow at the fixed 203.04 um outline (62.1% at
the floorplan, 69% routed). It routes at +11.6 ps setup and +1.2 ps hold in
the flow's timing, with 8,623 hold cells and 13.2% SLVT, and the global
router counts 25% of the die above full at placement. The top dt4 on its
views keeps the unit at 229.392 x 840.576 um.

Flat run f19 (dq5 in dt4) met setup and hold, but its tree clocked
``u_quad0`` and ``u_quad1`` 31.4 and 30.4 ps before the spine's mean
arrival, against the 30 ps that the budgets allow, while the southern two
lay at 17.3 and 15.5 ps. The top's tree balances each partition against
its view's insertion, and the two northern partitions' pins came out
early. dt5 puts a ``BUFx4`` on those two clock pins after the tree (about
26 ps at the tree's estimate), and f20 (dq5 in dt5) brings them to 4.3 and
3.5 ps, with the southern two at 18.6 and 17.3 ps.

============================ ============ ============ ============
Figure                       f18          f19          f20
============================ ============ ============ ============
setup, slow corner           +29.3 ps     +11.6 ps     +11.6 ps
hold, fast corner            +6.8 ps      +0.5 ps      +1.2 ps
insertion                    534.4 ps     521.5 ps     534.0 ps
skew                         62.6 ps      63.5 ps      62.6 ps
partitions against the spine 16.5 ps      31.4 ps      18.6 ps
============================ ============ ============ ============

The derivative's own checks (``make wiu5-checks``) pass on dq5 and dt5 in
the clean checkout of commit d5731c9: scan shift through all 16 chains of
the partition (1,218 to 1,219 flops) and all 72 of the unit, the
four-state reset check of both levels, flat run f20 and the targets
(``excerpts/wiu5-checks-d5731c9.txt``).

Hold on the routed wires
------------------------

The whole run dp3 on dq5 and dt5 (clean checkout of d5731c9) passed every
check up to mutants but ``slack``, on one hold endpoint at the fast corner:

.. code-block:: text

   FAIL  slack        34 of 36 items passed, 548 s
           fail hold/func/FF: -0.001474 ns (at least 0), u_slice3.g_wb[0].word[54]$_DFF_P_/QN to u_slice3.g_bank[3].u_ram.u_macro/wdata_in[54]; 1 of 44269 endpoints miss, by 0.001474 ns in all

The flow read that path at +1.2 ps. Its route stage repairs hold on the
global routes' estimates with a 5 ps margin, and the detailed routes then
took up to 3.8 ps of it. dp3 was stopped during its timing audits, to
leave the machine's memory to the next run. The route stage now repairs
hold once more on the routed and extracted wires, to 6 ps, with the
standing cells locked and only the nets of new or resized cells routed
again. In dq6 that added 1,113 hold buffers and routed 2,191 nets again
with no router violation, and the flow reads +11.8 ps setup and +8.4 ps
hold (9,736 hold cells, 69% utilization, 13.1% SLVT).

The top dt6 on dq6's views routes at +59.9 ps setup and +5.4 ps hold with
6,873 hold cells and 0.1% SLVT. Flat run f21 (dq6 in dt6) meets every mode
and corner: +11.8 ps setup, +5.4 ps hold, insertion 513.2 ps, skew 72.4 ps,
partitions within 15.9 ps of the spine's mean (``flat_f21.rst``). The
derivative's own checks pass on dq6 and dt6 in the clean checkout of
commit ac8053d (``excerpts/wiu5-checks-ac8053d.txt``), and ``make
handoff-wiu5`` builds every view of both levels from them.

Whole runs
----------

``make signoff-wiu5_quad`` in the clean checkout of commit ac8053d ran
dp4 on dq6 with ``--record`` (5,053 s). It ended SIGNOFF PASS:

.. code-block:: text

   PASS  goals        1 of 1 items passed, 0 s
   SIGNOFF PASS wiu5_quad: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

========================= ============= ============= ==================
Figure                    dp1           dp4           1.2 (p10)
========================= ============= ============= ==================
setup, slow corner        +1.3 ps       +20.3 ps      +19.8 ps
hold, fast corner         +6.0 ps       +8.3 ps       +6.6 ps
port registers from mean  48.2 ps       19.7 ps       --
power, workload run       142.0 mW      142.2 mW      123.7 mW
static drop, VDD / VSS    0.58% / 0.61% 0.84% / 0.84% 0.59% / 0.58%
die area                  41,225 um2    41,225 um2    37,791 um2
mutants                   29/30, 19/20  29/30, 19/20  29/30, 19/20
========================= ============= ============= ==================

Its rows are in ``signoff.csv`` and its check lines in ``excerpts/dp4.txt``.
The drop rose from dp1's 0.58% with the denser cells (69% against 68%
routed) and the extra hold buffers, within the 1% share. During dp4 the
disk filled once (a first start of dp4 ended on a full disk and was run
again after old build folders were removed).

Then ``signoff run -j 7 signoff/wiu5.toml --record`` in the same checkout
ran dw2 on dt6 with dq6's views (about 2,450 s). It ended SIGNOFF PASS,
with ``levels`` reading dp4's PASS and the issue-rate goal met:

.. code-block:: text

   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   SIGNOFF PASS wiu5: 30 passed; not applicable: frozen, antenna, faults, record

========================= ============= ============= ==================
Figure                    dw1           dw2           1.2 (w13)
========================= ============= ============= ==================
setup, slow corner        -60.4 ps      +66.8 ps      +13.8 ps
hold, fast corner         +0.1 ps       +3.0 ps       +8.2 ps
power, workload run       610.5 mW      611.1 mW      531.7 mW
static drop, VDD / VSS    0.54% / 0.42% 0.45% / 0.30% 0.79% / 0.49%
die area                  192,820 um2   192,821 um2   177,930 um2
mutants                   28/30, 18/20  28/30, 18/20  29/30, 19/20
issue rate (goal 1.5)     1.563         1.564         --
========================= ============= ============= ==================

Its rows are in ``signoff.csv`` and its check lines in ``excerpts/dw2.txt``.
Both levels of the derivative are therefore signed off at commit ac8053d.
Release 1.2's levels were not signed off again in this session: their
partition's run was the one that the memory killer stopped, and no
serialized ``make signoff`` of all five levels has been run. Their files
rebuilt equal to release 1.2's record.
