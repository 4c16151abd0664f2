Partition layout
================

q1 took the partition at five collectors through global routing on the
planned floorplan: control band on the west with the four list macros, four
lane-pair slices of eight register-file macros each in back-to-back pairs,
lane pins on the east edge by slice. Placement met the clock with +23.4 ps
(hold -9.8 ps before repair) at 64% utilization and 18.1% SLVT, global route
with +13.1 ps and +7.5 ps hold at 68%. The worst placed path ran from a
staging entry's check bits through the pick into ``u_list.head_pc``.

q2 is the same flow at three collectors with the dispatched operation
carrying source 2's field. The outline came out at 194.4 um square (core
190.08 um) from 12,671 um2 of cells and 9,397 um2 of macros at 62%.

======================= ======== ======= ============
Stage                   WNS (ps) Hold    Utilization
======================= ======== ======= ============
place                   +28.2    -10.4   64%
clock tree              +25.3    +6.1    66%
global route            +30.3    +5.4    66%
detailed route          +30.3    +5.4    66%
======================= ======== ======= ============

Global routing first left 27 overflowing edges, which its later passes
cleared; detailed routing ended with no violation. The scan-shift check
passed on q2's placed netlist: 16 chains of 1,064 to 1,065 flops, 17,037 in
all, each inverting once per flop. Sign-off's own timing, DRC and LVS have
not been run on this layout.

First sign-off run (p1)
-----------------------

p1 is the first whole ``signoff run`` of the partition, on q2's layout with
the denser list-macro grid (commit 05431b2 plus that grid), streamed to GDS
by ``scripts/gds_merge.py``. It ended FAIL after 88 minutes. What passed
and what did not:

============ ======= ===================================================================
Check        Verdict Figure or cause
============ ======= ===================================================================
slack        PASS    setup +47.2 ps (func SS), hold +3.0 ps (func FF), 36 of 36 items
drc          PASS    0 violations, 48,277 markers in rules that stock blocks break too
lvs          PASS    7 of 7, register files taken as black boxes at their LEF pins
routing      PASS    0 router violations, 1,021,167 um of wire
placement    PASS    65.95% utilization, 194.4 um square die
equiv, rtl   PASS    with scan_en = 0
electrical   FAIL    28 ports met logic with no buffer (``ib_valid``, ``ib_warp`` ...)
sdc, clocks, ERROR   the timing audit had not finished after the 60-minute time-out
constrained,
exceptions
bench and    ERROR   the partition's bench did not build: the top's memories had no
all that             [[macro]] entry in the partition's configuration
needs it
record       ERROR   no row in ``runs/signoff.csv`` yet
============ ======= ===================================================================

The worst setup path runs from a list macro's read data into
``u_list.entry_before``::

   pass setup/func/SS 0.047156 ns, u_list.g_ram[1].u_ram.u_macro/rdata_out[1] to u_list.entry_before$_DFFE_PP_/D
   pass hold/func/FF 0.00296 ns, u_list.engine_warp[0]$_DFFE_PP_/QN to u_list.g_ram[0].u_ram.u_macro/raddr_in[3]

Paths that touch a register-file macro rest on its typical-only Liberty and
are estimates. Fixes that followed: every partition port gets a BUFx4 in
placement (q3), the partition's configuration names the top's two memories
with their models, and the sign-off runs with ``patience = 3``.

q3 and the undriven net
-----------------------

q3 is q2's flow with the port buffers. It routed with +51.3 ps setup and
+6.9 ps hold and no router violation, and the port check of p1 would have
passed. A second whole run (p2, stopped after 50 minutes) then failed
``structure`` on one undriven pin, ``_38901_.C1``. The clock-tree stage
re-stitches the chains. It removed the scan-out buffer of chain 14, whose
output net placement repair had also given seven functional loads, so
those loads lost their driver. ``scan_unstitch`` now moves such loads back
to the buffer's input before it removes the buffer, and every stage now
stops on a signal net with loads and no driver (``check_driven`` in
``save_stage``). That check failed on q3's clock-tree database with
``net11066`` and passes on q2's.

IR drop at the list macros (q5)
-------------------------------

p3 measured 1.81% (VDD) and 1.88% (VSS) of static drop at list macro 3,
against the partition's 1% share. In the sign-off's current map the
macro's supply current enters at the corner of its lowest M4 bar, and the
largest branch currents are the first few V4 and V5 cuts beside it, on the
macro grid's M5 straps (pitch 1.2 um). q5 halves that pitch to 0.6 um over
the list macros only.

====== ================ ========= ========= ============ ========
Layout List M5 pitch    VDD drop  VSS drop  Setup / hold Router
====== ================ ========= ========= ============ ========
q4     1.2 um           1.81%     1.88%     +44.2 / +7.0 0
q5     0.6 um           1.12%     1.19%     +49.1 / +5.7 0
====== ================ ========= ========= ============ ========

q4's figures are from p3 and q5's from a run of the power and IR checks
alone. q5 still misses by about 0.15 points. The next step is more M6
supply straps across the control band, where one strap of each net now
crosses some list macros. q5 is the layout that the current flow builds;
no whole sign-off run has been made on it.

Wide straps over the list macros (q6)
-------------------------------------

q5's current map (the sign-off's ``ir/VDD.current.csv``) puts each list
macro's current into one node at the macro's centre, on the two supply
bars next to it (list macro 3 at 54.048, 121.584), not at a bar's corner
as the record above reads it. From there it runs a few tenths of a micron
along a 0.096 um M4 bar, through the V4 and V5 cuts of the nearest
crossings and up to the M6 pin straps, which lie 0.27 um away. With the
sign-off's resistances (M4 0.487 ohm a square, 11.8 ohm a V4 or V5 cut),
the bar and the cuts of the two or three nearest crossings hold nearly all
of the drop. More M6 straps would not shorten that path.

q6 widens the list-macro M5 straps from 0.12 to 0.216 um at 0.576 um
pitch. At that width the kit's wide supply vias apply: each crossing gets
two 0.216 um V4 cuts and four V5 cuts in place of two and two. The
register-file grid is unchanged. A second layout that also widened the
register-file straps (q6b) placed differently, and its worst node moved to
a clock leaf buffer at 1.02% on VSS, so q6 keeps those straps as they were.

====== ========================== ========= ========= ============ ========
Layout List M5 straps             VDD drop  VSS drop  Setup / hold Router
====== ========================== ========= ========= ============ ========
q5     0.12 um at 0.6 um          1.12%     1.19%     +49.1 / +5.7 0
q6     0.216 um at 0.576 um       0.89%     0.80%     +25.4 / +6.1 0
q6b    q6, register files 0.216   0.86%     1.02%     +26.6 / +7.5 0
====== ========================== ========= ========= ============ ========

The drop figures are from runs of the power and IR checks alone (p4 on q6,
p4b on q6b). On q6 the worst nodes are now clock leaf buffers in the
register-file slices (``clkbuf_leaf_206_clk``, 6.26 mV), no longer a
macro, and the margin is about a tenth of a point. Setup fell by 24 ps
against q5 because placement moved, and still meets. The pending row
``wiu_quad:ir:*`` is removed.

Pad heights and the stray writeback (q7 to q9)
-----------------------------------------------

The top's whole run w4 sampled 373 drc windows and failed ``M4.W.3`` 838
times, all over the partition's list macros (``M4 vertical width may not be
an even integer multiple of its minimum width``). q6's wide supply vias
draw their M4 pads 0.216 um wide and 0.096 um tall, as tall as the macro's
rail, and the macro has no layout of its own to merge them into. q7 kept
0.12 um straps at 0.384 um pitch, whose two-cut vias have 0.024 um pads, but
its detailed route ended with 579 violations over the register files and
the stage saved the database anyway. The route stages now stop on any
violation left. q9 keeps q6's 0.216 um straps, which give four V5 cuts a
crossing, with two-column V4 vias (0.024 um pads).

A review of the writeback queue found that stray writebacks were written,
against the interface's error table, and the RTL now drops them (commit
10e7828). With the pending lookup in the port arbitration, q8 lost 11.4 ps
at global route, inserted 2,063 repair buffers and ended detailed routing
with 1,536 violations. Commit 904652b keeps the lookup at the end of the
path, and q9 is built from that netlist (72,654 cells).

====== ================================ ============ ============ ========
Layout Change                           Setup / hold Router       Cells
====== ================================ ============ ============ ========
q6     0.216 um list straps, wide vias  +25.4 / +6.1 0            72,788
q7     0.12 um straps at 0.384 um       +30.7 / +6.0 579 left     72,788
q8     q9's grid, strays dropped at     -11.4 at GR  1,536 left   73,923
       the arbitration
q9     0.216 um straps, two-cut V4,     +32.2 / +7.1 0            72,654
       strays dropped at the end
====== ================================ ============ ============ ========

Whole sign-off run p5 (q9)
--------------------------

p5 is the partition's whole run on q9 at commit 776eaef, with eight jobs
and ``--record``. It took 68 minutes, the timing audit 67 of them, and
ended **SIGNOFF PASS** with 27 checks passing. ``--record`` wrote its
figures to ``runs/signoff.csv``. Excerpts are in ``excerpts/p5.txt``.

============== ======= =================================================================
Check          Verdict Figure
============== ======= =================================================================
slack          PASS    setup +35.3 ps (list macro 1's read data to ``entry_before``),
                       hold +6.8 ps (a scan path in the list controller)
sdc, clocks,   PASS    the timing audit of both modes
constrained,
exceptions
drc            PASS    80 of 400 windows, only markers in rules that stock blocks break
lvs, routing   PASS    register files taken as black boxes at their LEF pins
power, ir      PASS    327.9 mW on the workload run; 0.81% VDD, 0.83% VSS at list macro 3
bench          PASS    12 of 12 runs, latency 7 cycles, issue rate 1.18
coverage       PASS    100% of 749 lines and 187 branches
mutants        PASS    27 of 30 (all) and 19 of 20 (control)
gatesim        PASS    24 of 24 runs on the synthesized and the final netlist
equiv, rtl,    PASS    with scan_en = 0
structure
============== ======= =================================================================

The drop at list macro 3 is 0.81% here against 0.89% at a clock leaf buffer
on q6: the two-cut V4 vias hold it at the macro, and q9's placement no
longer puts a clock leaf buffer at the worst node. Of the four survivors,
three of the 30 change an entry mask or a second-entry PC while that entry
is invalid, so nothing reads them, and the one of the 20 is a term of the
list's PC-follows test that its other term already implies.

Whole sign-off run p3 (q4)
--------------------------

p3 is the partition's whole run on q4 with ``patience = 3``, at commit
20402bb. It took 175 minutes, most of it in the timing audit, which walks
the 2,544 ports one at a time (about 80 minutes in each mode). It ended
FAIL with 22 checks passing and ``--record`` wrote its figures to
``runs/signoff.csv``.

============== ======= =================================================================
Check          Verdict Figure or cause
============== ======= =================================================================
slack          PASS    setup +49.0 ps (``u_list.engine_head_pc`` to ``target_before_next``),
                       hold +6.9 ps, shift hold +6.9 ps
sdc, clocks,   PASS    2 exceptions, 82,100 endpoints timed
constrained,
exceptions
electrical     PASS    every port now meets a buffer
structure      PASS    no undriven net after the re-stitch fix
drc            PASS    0 errors on 80 windows, 48,308 markers in rules stock blocks break
lvs, routing   PASS    register files taken as black boxes
equiv, rtl     PASS    with scan_en = 0
power          PASS    327.7 mW on the workload run, macros at the specification's mW
ir             FAIL    VDD 1.81%, VSS 1.88% at list macro 3 (limit 1%), see q5 above
bench          OPEN    the events run as it stood before the testbench work (listed then)
coverage,      FAIL    the same events run failed inside each of them
mutants,
gatesim
============== ======= =================================================================

The bench, coverage, mutant and gate-level checks in p3 ran the testbench
of commit 20402bb, whose events run did not yet make two exits in one
cycle. The testbench work that followed (b3) fixed that run; its own
sign-off runs at f3f426b pass the partition's bench (12 of 12) and reach
100% of lines and branches, and catch 25 of 30 mutants, one short of the
bar, which is listed. Gate-level simulation has not been rerun on the
new testbench.

Closure layouts q10 to q13
--------------------------

These layouts carry the writeback change of commit 2875546 (a repeated
writeback for one pending write is dropped as a stray), the rebudgeted
ports and more supply pins for the top's drop analysis.

===== ================================== ========= ======== ========== ===========================
Run   Change                             Setup     Hold     Router     Result
                                         (ps)      (ps)     violations
===== ================================== ========= ======== ========== ===========================
q10   repeat check, old budgets, pins     +24.8     +7.2     0          routed; the ``wb_reg``
      cut into segments (top test only)                                 compare is the worst path
q11   rebudget, wb 420 ps, M6 pins        -36.5 GR  --       1,118      not closed over the
      0.288 um at 5.4 um pitch                                          register files
q12   M6 pins 0.16 um at 5.4 um pitch,    +22.9     +6.1     0          routed; the first route
      two further router calls                                          call left 48
q13   q12 with each pin strap cut into    +22.9     +6.1     0          routed, same timing as q12
      5.4 um segments
===== ================================== ========= ======== ========== ===========================

q11 doubled the partition's M6 supply straps so that each of the top's
feed points takes half the current. M6 is the only horizontal layer over
the register files, and the router left 1,118 violations there. q12 keeps
the pitch with straps of 0.16 um, which block about as many tracks as the
old ones did at twice the pitch. Its first route call stopped at 48
violations when the count no longer fell, and the route stage now makes up
to two further calls from the router's own wires, which closed them. The
writeback ports keep their 420 ps budget, because the new compare from the
``wb_reg`` pins into the queue missed by 36 to 60 ps at global route
against 440 ps (q11, first attempt).

Clean sign-off run p7 (q14)
---------------------------

p7 is the partition's whole run in the ``make signoff`` of a clean checkout
at commit 1230c4e, with eight jobs and ``--record``. q14 is q13 rebuilt
from an empty ``build/``, with the same slack. p6 had run on q12, whose
pins were not yet cut into segments, with the testbench before its closure
changes. Excerpts are in ``excerpts/p7.txt``.

============== ======= ====== =================================================================
Check          p6      p7     Figure in p7
============== ======= ====== =================================================================
slack          PASS    PASS   setup +23.7 ps (list macro 3's read data to
                              ``u_list.entry_before``), hold +6.0 ps
ir             PASS    PASS   0.68% VDD, 0.79% VSS (limit 1%)
drc, lvs       PASS    PASS   no error, LVS clean
power          PASS    PASS   328.6 mW on the workload run
mutants        PASS    PASS   29 of 30 (all) and 19 of 20 (control); p6 27 and 19
coverage,      PASS    PASS   100% of 759 lines and 187 branches; 24 of 24 gate-level runs
gatesim
goals          PASS    PASS   die 37,791 um2 against 37,792
============== ======= ====== =================================================================

Every other check passed in both runs, and the verdict of each is SIGNOFF
PASS.
