Runs
====

Each row is a run that decided something. Timing is at the slow corner
(setup) and the fast corner (hold) by the layout tool's own timer, with 5%
derates and 25 ps setup uncertainty; none of it is sign-off timing. Figures
that rest on the register-file macros rest on their typical-only Liberty and
are estimates.

===== ============ ====================== ============ ========== ========= ============== ========= ==========================
Run   Level        Stage reached          WNS (ps)     TNS (ps)   Hold (ps) Overflow       DRC       Area
===== ============ ====================== ============ ========== ========= ============== ========= ==========================
s1    wiu_quad     synthesis, 5/4/3 coll. see sizing   --         --        --             --        85,726 / 79,242 / 71,852
                                                                                                     cells
b1    wiu          bench, five collectors --           --         --        --             --        12 of 12 runs pass,
                                                                                                     issue rate 1.564
q1    wiu_quad     global route (five     +13.1        0          +7.5      none left      --        26,383 um2 cells, 68%
                   collectors)
t1    wiu          detailed route         +2.0         0          +8.3      none left      0         partition view of 203 um
                   (interim partition                                                                from q1's clock tree
                   view)
q2    wiu_quad     detailed route (three  +30.3        0          +5.4      none left      0         23,917 um2 cells, 66%,
                   collectors)                                                                       die 194.4 um square
b2    wiu          bench, three           --           --         --        --             --        11 of 12 runs pass
                   collectors                                                                        (events), issue rate 1.180
t2    wiu          clock tree, failed     --           --         --        --             --        tree of 110 levels, 2.2 ns
t3    wiu          detailed route (q2's   +24.5        0          +8.7      none left      0         die 220.8 x 806.0 um,
                   routed views)                                                                     channels 8.16 um
b3    wiu          bench, three           --           --         --        --             --        12 of 12 runs pass, issue
                   collectors, new cases                                                             rate 1.180, mutants 27/30
                                                                                                     and 18/20
f1    flat         t1 with q2 (mismatched -58.7        -470.1     -19.0     --             --        insertion 501 ps,
                   pair)                                                                             skew 89 ps
f2    flat         t3 with q2             +24.6 func   0          +0.5 func --             --        insertion 492 ps, skew
                                          (shift: hold                                               62 ps, partitions +6.7 to
                                          -333.5)                                                    +17.7 ps on the spine
t4    wiu          detailed route (shift  +17.2        0          +6.4      none left      0         die 220.8 x 806.0 um
                   crossings bounded)
f3    flat         t4 with q2             +20.9        0          +4.0      --             --        insertion 471 ps, skew
                                                                                                     58 ps, shift hold met
p1    wiu_quad     sign-off, whole run    +47.2        0          +3.0      --             0         FAIL: port buffers,
                   on q2                                                                             bench setup, time-out
q3    wiu_quad     detailed route (port   +51.3        0          +6.9      none left      0         one undriven net after
                   buffers)                                                                          the re-stitch
t5    wiu          detailed route (q3's   +32.1        0          +5.1      none left      0         7,539 hold cells
                   views)
f4    flat         t5 with q3             +32.4        0          +4.8      --             --        insertion 504 ps, skew
                                                                                                     66 ps
w0    wiu          sign-off layout and    --           --         --        --             --        all passed but 32
                   timing checks on t5                                                               constant outputs
q4    wiu_quad     detailed route         +44.2        0          +7.0      none left      0         24,012 um2 cells, 66%
                   (re-stitch fix)
t6    wiu          detailed route (q4's   +0.7         0          +9.2      none left      0         18,551 hold cells
                   views)
f5    flat         t6 with q4             +1.2         0          +3.2      --             --        insertion 508 ps, skew
                                                                                                     59 ps
p3    wiu_quad     sign-off, whole run    +49.0        0          +6.9      --             0         FAIL: IR 1.81/1.88%; old
                   on q4                                                                             events run; 22 passed
w1    wiu          sign-off, all layout,  +6.6         0          +9.0      --             --        18 checks pass; IR could
                   logic and timing                                                                  not run (old bump sites)
                   checks on t6
w2    wiu          sign-off power, IR     --           --         --        --             --        77.8 mW; VDD drop 2.19%
                   on t6                                                                             (limit 2%)
q5    wiu_quad     detailed route (0.6 um +49.1        0          +5.7      none left      0         IR 1.12% VDD, 1.19% VSS
                   list-macro straps)                                                                (limit 1%)
t7    wiu          detailed route (q5's   -19.6        -625.3     +9.2      none left      0         scan_en into cfg_clk
                   views)                                                                            flops, flow mode only
t8    wiu          detailed route (q5's   +43.9        0          +5.2      none left      0         scan_en timed in each
                   views, scan_en by                                                                 clock's domain; 10,383
                   domain)                                                                           hold cells (main round)
q6    wiu_quad     detailed route (wide   +25.4        0          +6.1      none left      0         24,048 um2 cells, 67%
                   list-macro straps)
p4    wiu_quad     sign-off power, IR     --           --         --        --             --        327.8 mW; IR 0.89% VDD,
                   on q6                                                                             0.80% VSS (limit 1%)
t9    wiu          detailed route (q5's   +49.1        0          +5.4      none left      0         M5 and M6 straps over
                   views, memory grid)                                                               the spine macros
w3    wiu          sign-off power, IR     --           --         --        --             --        77.3 mW; IR 1.22% VDD,
                   on t9                                                                             1.09% VSS (limit 2%)
t10   wiu          detailed route (q6's   +45.3        0          +8.8      none left      0         4,354 hold cells in
                   views)                                                                            the last round
f6    flat         t10 with q6            +25.4        0          +6.1      --             --        insertion 476 ps, skew
                                                                                                     58 ps; targets pass
w4    wiu          sign-off, whole run    +54.1        0          +8.0      --             838       FAIL: gatesim, drc
                   on t10                                                                            (M4.W.3), record; 26
                                                                                                     passed
w5    wiu          sign-off gatesim on    --           --         --        --             --        24 of 24 runs pass
                   t10 (reset_seen)
q7    wiu_quad     detailed route (0.12   +30.7        0          +6.0      --             579       route not closed
                   um list straps)
q8    wiu_quad     global route (strays   -11.4        -23.9      +8.2      --             1,536     route not closed
                   dropped in arbiter)
q9    wiu_quad     detailed route         +32.2        0          +7.1      none left      0         72,654 cells
t12   wiu          detailed route (q9's   +31.6        0          +9.3      none left      0         18,231 hold cells
                   views)
f7    flat         t12 with q9            +32.0        0          +2.7      --             --        insertion 521 ps, skew
                                                                                                     67 ps; targets pass
w6    wiu          sign-off, whole run    --           --         --        --             --        IR 5.82% / 5.54% with the
                   on t12 (stopped)                                                                  partitions' power
t13   wiu          detailed route (mesh   +56.0        0          +9.8      none left      0         20,168 hold cells
                   and partition straps)
f8    flat         t13 with q9            +32.2        0          +7.1      --             --        insertion 517 ps, skew
                                                                                                     61 ps; targets pass
w7    wiu          sign-off, whole run    +64.2        0          +9.4      --             0         FAIL on ir alone (3.05% /
                   on t13                                                                            3.12%); 28 passed
p5    wiu_quad     sign-off, whole run    +35.3        0          +6.8      --             0         SIGNOFF PASS, 27 checks;
                   on q9                                                                             IR 0.81% / 0.83%
q10   wiu_quad     detailed route (repeat +24.8        0          +7.2      none left      0         72,708 cells; pins cut
                   check)                                                                            into segments
t14   wiu          detailed route (q10's  +12.0        0          +10.0     none left      0         17,020 hold cells, 12,990
                   views, intake gates                                                               of them on dsp_operand
                   moved up the tree)
t15   wiu          detailed route (hold   +23.6        0          +6.6      none left      0         7,430 hold cells
                   on extracted routes)
q11   wiu_quad     global route           -36.5        -67.2      +6.3      --             1,118     route not closed (M6
                   (rebudget, M6 pins at                                                             pins over the register
                   5.4 um)                                                                           files)
q12   wiu_quad     detailed route (0.16   +22.9        0          +6.1      none left      0         two further router calls
                   um pins at 5.4 um)                                                                closed 48 violations
t16   wiu          detailed route (q12's  +28.8        0          +5.1      none left      0         5,667 hold cells; IR
                   views, wide straps                                                                1.91% / 2.84%
                   over the middles)
f9    flat         t16 with q12           +22.9        0          +4.8      --             --        insertion 489 ps, skew
                                                                                                     48 ps; partitions -4.5
                                                                                                     to +6.5 ps on the spine
t16c  wiu          detailed route         +40.2        0          +8.5      none left      0         5,419 hold cells, not
                   (partition clock                                                                  kept
                   buffers)
t17   wiu          detailed route (wide   +28.8        0          +5.1      none left      0         IR 1.91% / 2.68%
                   VSS straps)
q13   wiu_quad     detailed route (q12,   +22.9        0          +6.1      none left      0         1,296 VDD and 1,332 VSS
                   pins in segments)                                                                 pin segments
t18   wiu          detailed route (q13's  +30.5        0          +5.1      none left      0         5,659 hold cells; IR
                   views, M7 over each                                                               0.92% / 0.61%
                   segment)
p6    wiu_quad     sign-off, whole run    +23.7        0          +6.0      --             0         SIGNOFF PASS, 28 checks;
                   on q12                                                                            IR 0.68% / 0.78%
q14   wiu_quad     detailed route, clean  +22.9        0          +6.1      none left      0         as q13, rebuilt from an
                   run at 1230c4e                                                                    empty build/
t19   wiu          detailed route, clean  +30.5        0          +5.1      none left      0         as t18; 5,659 hold cells
                   run at 1230c4e
p7    wiu_quad     sign-off, whole run    +23.7        0          +6.0      --             0         SIGNOFF PASS, 28 checks;
                   on q14                                                                            IR 0.68% / 0.79%
w8    wiu          sign-off, whole run    +23.3        0          +3.8      --             0         SIGNOFF PASS, 30 checks;
                   on t19                                                                            IR 0.92% / 0.61%
f10   flat         t19 with q14           +22.9        0          +4.8      --             --        insertion 489 ps, skew
                                                                                                     48 ps; targets pass
q15   wiu_quad     detailed route,        +22.9        0          +6.1      none left      0         route database and GDS
                   release run at aa0a791                                                            equal to q14's
t20   wiu          detailed route,        +30.5        0          +5.1      none left      0         route database and GDS
                   release run at aa0a791                                                            equal to t19's
p8    wiu_quad     sign-off, whole run    +23.7        0          +6.0      --             0         SIGNOFF PASS, 28 checks;
                   on q15                                                                            figures equal p7's
w9    wiu          sign-off, whole run    +23.3        0          +3.8      --             0         SIGNOFF PASS, 30 checks;
                   on t20                                                                            figures equal w8's
f11   flat         t20 with q15           +22.9        0          +4.8      --             --        summary equal to f10's;
                                                                                                     targets pass
p9    wiu_quad     sign-off, release run  +23.7        0          +6.0      --             0         SIGNOFF PASS, 29 checks
                   on q15                                                                            (record included)
w10   wiu          sign-off, release run  +23.3        0          +3.8      --             0         SIGNOFF PASS, 31 checks
                   on t20 with p9                                                                    (levels, record)
q16   wiu_quad     detailed route, memory +20.0        0          +6.8      none left      0         7,081 hold cells, 67%;
                   clocks gated (12ec8b3)                                                            memory clocks -14.5 to
                                                                                                     +19.7 ps of the mean
q16x  wiu_quad     global route (q16,     -22.9        -34.6      +8.6      none left      --        5,788 hold cells; not
                   gates one tree level                                                              used
                   higher)
t21   wiu          detailed route (q16's  +23.2        0          +9.5      none left      0         5,362 hold cells; memory
                   views, memory clocks                                                              clocks -13.7 to +26.9 ps
                   gated)                                                                            of the mean
f12   flat         t21 with q16           +21.6        0          +3.3      --             --        insertion 490 ps, skew
                                                                                                     51 ps; targets pass
p10   wiu_quad     sign-off, whole run    +19.8        0          +6.6      --             0         SIGNOFF PASS, 28 checks;
                   on q16                                                                            123.7 mW; IR 0.59% /
                                                                                                     0.58%
w11   wiu          sign-off, whole run    +13.5        0          +7.3      --             0         SIGNOFF PASS, 30 checks;
                   on t21 with p10                                                                   531.7 mW; IR 0.79% /
                                                                                                     0.49%
q17   wiu_quad     detailed route,        +20.0        0          +6.8      none left      0         route database and GDS
                   release run at 1d34469                                                            equal to q16's
t22   wiu          detailed route,        +23.2        0          +9.5      none left      0         route database equal to
                   release run at 1d34469                                                            t21's
p11   wiu_quad     sign-off, release run  +19.8        0          +6.6      --             0         SIGNOFF PASS, 29 checks
                   on q17                                                                            (record included)
w12   wiu          sign-off, release run  +13.5        0          +7.3      --             0         SIGNOFF PASS, 31 checks
                   on t22 with p11                                                                   (levels, record)
f13   flat         t22 with q17           +21.6        0          +3.3      --             --        equal to f12; targets
                                                                                                     pass
e1    wiu          ECO round on t22, LVT  -22.1        -80.0      +10.0     none left      0         66 cells added; count
                   count path (not kept)                                                             path misses
e2    wiu          ECO round on t22, SLVT +23.2        0          +10.0     none left      0         66 cells added, 200 nets
                   count path                                                                        touched, none moved
w13   wiu_eco      sign-off, whole run    +13.8        0          +8.2      --             0         SIGNOFF PASS, 31 checks;
                   on e2 with p10                                                                    531.7 mW; IR 0.79% /
                                                                                                     0.49%; frozen 66/0/0/0,
                                                                                                     222 nets
f14   flat         e2 with q16            +21.6        0          +6.8      --             --        insertion 490 ps, skew
                                                                                                     51 ps; targets pass
q18   wiu_quad     detailed route,        +20.0        0          +6.8      none left      0         route database and GDS
                   release run at 825de18                                                            equal to q16's
t23   wiu          detailed route,        +23.2        0          +9.5      none left      0         route database equal to
                   release run at 825de18                                                            t21's
e3    wiu          ECO round, release run +23.2        0          +10.0     none left      0         ECO database, netlist
                   at 825de18                                                                        and GDS equal to e2's
p12   wiu_quad     sign-off, release run  +19.8        0          +6.6      --             0         SIGNOFF PASS, 29 checks
                   on q18                                                                            (record included)
w14   wiu_eco      sign-off, release run  +13.8        0          +8.2      --             0         SIGNOFF PASS, 32 checks
                   on e3 with p12                                                                    (frozen, levels, record)
f15   flat         e3 with q18            +21.6        0          +6.8      --             --        equal to f14; targets
                                                                                                     pass
ds1   wiu5_quad    synthesis, five        --           --         --        --             --        86,909 cells, 18,943
                   collectors                                                                        registers
db1   wiu5         1.2 bench at five      --           --         --        --             --        12 of 12 runs pass, issue
                   collectors                                                                        rate 1.563, latency 7
dq1   wiu5_quad    detailed route, global +15.6        0          +6.3      5,493 over the 0         26,901 um2, 68%; on every
                   routes off part of the                                   kept tracks              track 1 short was left
                   tracks
dt1   wiu5         detailed route (dq1's  -38.5        -1,818.7   +7.0      none left      0         229.392 x 840.576 um,
                   views)                                                                            8,290 hold cells
f16   flat         dt1 with dq1           -2.5         -4.8       -12.8     --             --        insertion 570.0 ps, skew
                                                                                                     78.6 ps, levels 48.0 ps
                                                                                                     apart
dp1   wiu5_quad    sign-off, whole run on +1.3         --         +6.0      --             0         FAIL: electrical, clocks,
                   dq1                                                                               record; 142.0 mW, IR 0.58
                                                                                                     / 0.61%
dq2   wiu5_quad    detailed route,        -36.0        -47.5      +6.8      5,509 over the 0         26,992 um2, 68%, 8,405
                   rebudgeted                                               kept tracks              hold cells
dt2   wiu5         detailed route (dq2's  -29.0        -675.1     +6.0      none left      0         7,145 hold cells
                   views)
f17   flat         dt2 with dq2           -28.2        -125.2     +6.0      --             --        insertion 538.7 ps, skew
                                                                                                     61.6 ps, levels 8.7 ps
                                                                                                     apart
dw1   wiu5         sign-off, whole run on -60.4        --         +0.1      --             0         FAIL: slack, levels,
                   dt1                                                                               record; 610.5 mW, IR 0.54
                                                                                                     / 0.42%
ds2   wiu5_quad    synthesis, writeback   --           --         --        --             --        88,367 cells, 19,493
                   pin registers                                                                     registers
dq3   wiu5_quad    detailed route,        -4.1         -4.1       +0.6      4,747 over the 0         26,993 um2, 67%, 8,577
                   writeback at 545 ps,                                     kept tracks              hold cells
                   205.20 um outline
dq4   wiu5_quad    detailed route,        +29.3        0          +6.8      2,126 over the 0         27,031 um2, 67%, 7,554
                   writeback at 480 ps,                                     kept tracks              hold cells
                   205.20 um outline
dt3   wiu5         detailed route (dq4's  +79.0        0          +7.1      none left      0         231.552 x 849.024 um,
                   views)                                                                            8,495 hold cells
f18   flat         dt3 with dq4           +29.3        0          +6.8      --             --        insertion 534.4 ps, skew
                                                                                                     62.6 ps, levels 16.5 ps
                                                                                                     apart
dp2   wiu5_quad    sign-off, whole run on +42.7        --         +7.1      --             0         FAIL: goals (die 42,107
                   dq4's equal (clean                                                                um2); 27 passed; 141.6 mW,
                   make signoff, b73726b)                                                            IR 0.67 / 0.68%
dq5   wiu5_quad    detailed route, fixed  +11.6        0          +1.2      6,388 over the 0         27,105 um2, 69%, 8,623
                   203.04 um outline                                        kept tracks              hold cells
dt4   wiu5         detailed route (dq5's  +75.8        0          +6.3      none left      0         229.392 x 840.576 um,
                   views)                                                                            8,511 hold cells
f19   flat         dt4 with dq5           +11.6        0          +0.5      --             --        partitions 31.4 ps before
                                                                                                     the spine (30 allowed)
dt5   wiu5         detailed route, clock  +64.5        0          +5.5      none left      0         8,501 hold cells
                   buffers on u_quad0/1
f20   flat         dt5 with dq5           +11.6        0          +1.2      --             --        insertion 534.0 ps, skew
                                                                                                     62.6 ps, levels 18.6 ps
                                                                                                     apart; own checks pass
dp3   wiu5_quad    sign-off, whole run on +11.6        --         -1.5      --             0         FAIL: slack (one hold
                   dq5 (clean, d5731c9)                                                              endpoint); stopped in its
                                                                                                     timing audits
dq6   wiu5_quad    detailed route, hold   +11.8        0          +8.4      6,388 over the 0         27,187 um2, 69%, 9,736
                   repaired on the routed                                   kept tracks              hold cells
                   wires
dt6   wiu5         detailed route (dq6's  +59.9        0          +5.4      none left      0         6,873 hold cells
                   views)
f21   flat         dt6 with dq6           +11.8        0          +5.4      --             --        insertion 513.2 ps, skew
                                                                                                     72.4 ps, levels 15.9 ps
                                                                                                     apart; own checks pass
dp4   wiu5_quad    sign-off, whole run on +20.3        --         +8.3      --             0         SIGNOFF PASS, 28 checks;
                   dq6 (clean, ac8053d)                                                              142.2 mW, IR 0.84 / 0.84%
dw2   wiu5         sign-off, whole run on +66.8        --         +3.0      --             0         SIGNOFF PASS, 30 checks;
                   dt6 (clean, ac8053d)                                                              611.1 mW, IR 0.45 / 0.30%
sb1   wiu_eco,     bench, stray case on   --           --         --        --             --        FAIL: wbqueue, count
      wiu5         the earlier write                                                                 assertion at 32, both
                   stage (scratch)                                                                   units
sb2   wiu_eco,     bench, stray case      --           --         --        --             --        12 of 12 runs pass on
      wiu5,        (3252be2)                                                                         each, 22.3 to 24.4 s
      wiu5_quad
se1   wiu_eco      sign-off function      --           --         --        --             --        PASS: bench 16 of 16,
                   checks (0145049)                                                                  mutants 29/30 and 19/20,
                                                                                                     gatesim 24 of 24
dp5   wiu5_quad    sign-off, whole run on +20.3        --         +8.3      --             0         SIGNOFF PASS, 28 checks;
                   dq6 rebuilt (clean,                                                               figures equal dp4's
                   0145049)
dw3   wiu5         sign-off, whole run on +66.8        --         +3.0      --             0         SIGNOFF PASS, 30 checks;
                   dt6 rebuilt (clean,                                                               figures equal dw2's
                   0145049)
===== ============ ====================== ============ ========== ========= ============== ========= ==========================

``stray_write.rst`` records the write count's bound with a stray beside
an accepted writeback (runs sb1, sb2, se1, dp5 and dw3), the rebuilds that
show no netlist changed, and CI's derivative gates failing on bad inputs.

Release 1.1 gates every memory clock (commit 12ec8b3). Layouts q16 and t21
were signed off by the whole runs p10 and w11, both SIGNOFF PASS, whose
figures ``signoff.csv`` holds, and flat run f12 passed with the other own
checks. q16x was a scratch layout of another clock placement, not used.
``power_1.1.rst`` records the power before and after, the memories'
clock activity and their clock arrivals and hold cells at both levels.

Release 1.0 comes from one ``make release`` in a clean checkout of commit
aa0a791 with ``build/`` linked to an empty folder (12,773 s). It rebuilt
both levels (q15 and t20, whose route databases and GDS equal those of q14
and t19), ran the whole runs p8 and w9, the own checks with flat run f11,
the release runs p9 and w10 and the hand-off views. All four sign-off runs
ended SIGNOFF PASS. ``release_1.0.rst`` records it, and
``excerpts/release-1.0.txt`` holds the release runs' summary lines.

Before it, the signed-off state came from one ``make signoff`` in a clean checkout
of commit 1230c4e with ``build/`` linked to an empty folder. It took 6,218 s:
both levels' flows (q14 and t19, the same layouts as q13 and t18), the
partition's whole run p7 (SIGNOFF PASS), the top's whole run w8 (SIGNOFF
PASS), and the own checks: scan shift of every chain of both routed
netlists, the four-state reset check of both levels, flat run f10 and the
targets script, all passing. Both whole runs recorded their figures in
``signoff.csv``. Excerpts are in ``excerpts/p7.txt`` and ``excerpts/w8.txt``.

A clean checkout ran ``.ci/run`` with an empty HOME at commit 3200fdc and
passed in about 12 minutes: synthesis and size 13 s, both levels through
detailed routing with the floorplan, routed-slack, scan-shift, four-state
and budget checks and the partition's early check 340 s, the top's early
check 77 s, equivalence of both levels 33 s, and the sign-off's lock,
design, bench, mutant and coverage checks 705 s beside them. The commit
after it changes this paragraph only.

Release 1.2 is an ECO on the routed 1.1 top. The round e1 missed setup on
the new count path and e2, kept, met it with SLVT gates. The whole run w13
signed off e2 as ``wiu_eco`` with the top's limits, its ``frozen`` check
and the ECO's goals, and wrote its figures to ``signoff.csv``. Flat run f14
and the own checks passed on the ECO unit. ``eco_1.2.rst`` records it, and
``wiu_eco_cells.png`` shows the new cells beside the registers that they
read (``make eco-cells-picture``). A clean checkout ran ``.ci/run`` with an
empty HOME at commit 9b36ddc, the ECO's round, bench and equivalence
included, and passed in about 18 minutes (flow and checks 891 s, the
sign-off's function checks 939 s beside them). It passed again at commit
71d960c in about 14 minutes (flow and checks 523 s, function checks 807 s
beside them). The commit after it changes this paragraph only.

Release 1.2 comes from one ``make release`` in a clean checkout of commit
825de18 with ``build/`` linked to an empty folder (8,567 s). It rebuilt
both levels and the ECO (q18, t23 and e3, equal to q16, t21 and e2), ran
the release runs p12 and w14, both SIGNOFF PASS, the own checks with flat
run f15 and the hand-off views. ``release_1.2.rst`` records it.

The derivative's first full pass is recorded in ``wiu5.rst`` (ds1, db1,
dq1, dt1, f16, dp1, dq2, dt2, f17, dw1), its bench at five collectors in
``wiu5_bench.rst`` and its flat runs in ``flat_f16.rst`` and
``flat_f17.rst``. ``wiu5_quad_place.png`` and ``wiu5_quad_congestion.png``
show dq2's placement and the global router's use of each gcell on it, and
``wiu5_gds.png`` the assembled unit from dt2's GDS. ``release_1.2.sha256``
holds the SHA-256 of release 1.2's 41 layouts, netlists and views from the
clean rebuild of 825de18, and ``excerpts/release-1.2-compare.txt`` the
comparison passing on that rebuild and failing on a changed file. A clean
checkout ran ``.ci/run`` with an empty HOME at commit 2c5212f, the first
with the derivative in it, and passed in 1,092 s (about 18 minutes):
synthesis and size of all levels 35 s, both units through detailed routing
with the floorplan, routed-slack, scan-shift, four-state and budget checks
and the partition's early check 691 s, the top's early check 85 s,
equivalence of every level 77 s, of the ECO netlist 9 s, and the release
1.2 comparison 1 s (15 files the same, the rest not built in CI), with the
two units' function checks side by side beside them in 1,092 s. Its
derivative layouts are file for file those of dq2 and dt2. The commits
after it change documents, records and one picture target only. CI
passed again at commit a25fe77 in 1,156 s (flow and checks 695 s, function
checks 1,156 s beside them), and the commit after it changes this
paragraph only.

The derivative's closure is recorded in ``wiu5_closure.rst`` (ds2, dq3,
dq4, dt3, f18, dp2, dq5, dt4, f19, dt5, f20, dp3, dq6, dt6, f21, dp4, dw2), its bench change in
``wiu5_bench.rst``, its hold and clock classes in ``wiu5_clock.rst``, its
mutant proofs in ``wiu5_mutants.rst`` and its flat runs in ``flat_f18.rst``
and ``flat_f20.rst``. ``wiu5_quad_place.png`` and
``wiu5_quad_congestion.png`` now show dq4's placement and congestion, and
``wiu5_gds.png`` the assembled unit from dt5's GDS. A clean ``make -j 2
signoff`` of commit b73726b ran both partitions' whole runs side by side,
ran out of the machine's 47 GB, and lost release 1.2's partition run to the
memory killer. The derivative's run of it, dp2, failed only the die-area
goal, since the floorplan had rounded the outline up. In that checkout all
41 of release 1.2's files rebuilt equal to ``release_1.2.sha256``. The
outline was then fixed, and the derivative's signed-off layouts come from a
clean checkout of commit ac8053d (dq6 and dt6, and the whole runs dp4 and dw2, both SIGNOFF PASS). A clean checkout
ran ``.ci/run`` with an empty HOME at commit f120228 and passed in 1,190 s,
and again at commit 1a29de0, with every flow change of the closure in it,
in 1,226 s.

Records: ``wiu5_closure.rst`` (ds2, dq3 to dq5, dt3 to dt5, f18 to f21, dp2 to dp4, dw2), ``wiu5.rst`` (ds1, db1, dq1, dt1, f16, dp1, dq2, dt2, f17, dw1), ``release_1.2.rst`` (q18, t23, e3, p12, w14, f15), ``eco_1.2.rst`` (e1, e2, w13, f14), ``release_1.1.rst`` (q17, t22, p11, w12, f13), ``power_1.1.rst`` (q16, q16x, t21, f12, p10, w11), ``release_1.0.rst`` (q15, t20, p8, w9, f11, p9, w10), ``sizing.rst`` (s1, b1, b2), the unit testbench's Results (b3),
``wiu_quad.rst`` (q1 to q14, p1 to p7) and ``wiu.rst`` (t1 to t19, w0 to
w8). The flat runs f1 to f10 are recorded in the port budget record, and
``flat_f8.rst``, ``flat_f10.rst``, ``flat_f11.rst``, ``flat_f12.rst``, ``flat_f14.rst`` and ``flat_f15.rst`` are summaries as ``make flat-record``
writes them. ``signoff.csv`` holds the figures that p10, w11 and w13 recorded
(``signoff run --record``), against which later runs are compared.
``wiu_gds.png`` is the assembled unit from w11's GDS
(``make wiu-gds-picture``), ``wiu_place.png`` t3's placement, ``wiu_quad_route.png``
q16's routed partition and ``wiu_route.png`` the routed top t21 (partitions
as abstracts). ``excerpts/`` holds short excerpts of the sign-off reports
and flat timing.
