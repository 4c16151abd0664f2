Partition port budgets
======================

The partition ``wiu_quad`` is hardened once and placed four times, from
``u_quad0`` at the north to ``u_quad3`` at the south. One constraint set
must therefore hold in all four placed contexts. Each port has a budget that
counts from the mean clock arrival at the registers. Insertion delay then
cancels between the levels, as long as each partition's mean register
arrival stays close to the spine's. The budgets are derived in Rohtak-WIU
design plan, section Port budgets, and in section Rebudget below. They are
set in the partition's constraints and in its sign-off configuration.
``make budget-table`` writes the table below from both and stops if they
give any port a different budget.

.. include:: port_budgets.inc

This page is the budget record required by the block implementation
specification, section Budgets. For each port it gives the budget and the
worst slack through the port in each instance, measured by flat timing
across both levels. The slack is given before the rebudget and again after
both levels were rebuilt with the new budgets.

Flat timing
-----------

The sign-off command times each level on its own, with the partition as a
Liberty view at the top, and so does not see a path through a real partition
instance. We time the unit flat instead. The top's routed netlist is linked
with the partition's routed netlist as the hierarchical module ``wiu_quad``,
so all four instances share the same cells. The top's SPEF is read for the
top's nets and the partition's SPEF is read once for each instance, with
that instance's path. The partition's Liberty view is not loaded, so nothing
is timed through an abstract. The run stops if an instance is left as a box
or if any cell other than fill, taps and decaps has no timing model.

Each mode (``func`` and ``shift``) and corner (slow SS, fast FF and typical
TT) is timed in a separate session with the unit's constraints, propagated
clocks and the port budgets from the mean arrival over all registers of the
hierarchy. The unit's constraints derate only the spine's macros by 10%. The
script gives the partition's register-file and list macros the same 10%,
because they also have only a typical view. Figures that rest on these
macro paths are estimates.

Three measurements are taken beside the usual worst paths:

* Port slack is the worst slack of all paths through a partition pin of one
  instance, which is the timer's slack on that hierarchical pin. We take
  setup from the ``func`` slow session and hold from the ``func`` fast one.
* A register's clock arrival is the middle of its early and late arrival, as
  the port budgets count it. Macros and clock gates are no sinks and are left
  out. Each level's mean is compared with the spine's, against the 30 ps of
  the design plan.
* Insertion delay is the latest late arrival at any register. Skew is the
  spread between the earliest and the latest register arrival of ``clk``
  over both levels, which is stricter than the skew between launch and
  capture registers of real paths.

``make -j 4 flat-timing`` runs the six sessions four at a time, one thread
each, and takes about three minutes. ``make targets`` then checks the
result and the routed layouts against those targets of the specification
that the sign-off command does not measure.
``make budget-record RUN='flat run N'`` writes the slack table of this page
from the run's summary. The databases
come from the ``route`` stage of both levels unless ``FLAT_TOP_STAGE``,
``FLAT_PARTITION_STAGE`` or the single file variables in
``flow/timing.mk`` name others.

================================== ==========================================================
Output under ``build/flat/``       Contents
================================== ==========================================================
``report.txt``                     worst slack per session, clock arrival per level, port
                                   slack per group and instance
``summary.json``                   the same and every port's and bus's slack, for the scripts
``ports.tsv``                      ports by instances, setup and hold
``MODE_CORNER/paths.rpt``          the worst setup and hold paths of the session
``MODE_CORNER/clock.rpt``          the timer's latency and skew report
``MODE_CORNER/unannotated.txt``    drivers without parasitics
``spef/wiu.spef``                  the top's parasitics, extracted from its routed database
================================== ==========================================================

Flat run 1
----------

Flat run 1 is the first flat run with extracted parasitics at both levels.
It times the top's routed database and the partition's routed database, and
the router reported no violations on either. The partition's SPEF is the one
that its route stage writes. The top's route stage writes none yet, so the
top was extracted from its routed database by ``scripts/extract_spef.tcl``
with the PDK's extraction rules.

Note that the two databases come from different partition layouts. The top
was placed with a partition abstract of 203.04 x 203.04 um, and the routed
partition is 194.40 x 194.40 um. The partition's own paths and the top's own
nets are timed as routed, but the top's wires to the partition pins end
where the older pins were. This can move the boundary wires by a few
microns, which is small against the misses below but is not measured. The
outline check of ``make targets`` fails for this reason until the top is
rebuilt with the current abstract.

======== ========= ========= ======== ========= ========= ========
Session  Setup WNS Setup TNS Failing  Hold WNS  Hold TNS  Failing
======== ========= ========= ======== ========= ========= ========
func SS  -58.7     -470.1    24       -19.0     -19.0     1
func FF  206.6     0.0       0        -15.0     -25.8     18
func TT  114.8     0.0       0        -16.7     -16.7     1
shift SS 801.1     0.0       0        -330.1    -12,961.1 43
shift FF 824.2     0.0       0        -214.4    -8,569.8  60
shift TT 816.6     0.0       0        -253.2    -10,150.0 43
======== ========= ========= ======== ========= ========= ========

Times are in ps, and the failing columns count endpoints. The clock
arrivals at the registers in flat run 1 were as follows:

======== ========= ============= ============ ============= ============
Level    Registers Mean SS (ps)  Against top  Mean FF (ps)  Against top
======== ========= ============= ============ ============= ============
top      3,122     399.6                      248.3
u_quad0  17,103    434.5         +34.9        274.5         +26.2
u_quad1  17,103    437.5         +38.0        263.3         +15.0
u_quad2  17,103    413.9         +14.4        249.1         +0.9
u_quad3  17,103    435.3         +35.8        275.2         +26.9
======== ========= ============= ============ ============= ============

The insertion delay is 501.2 ps and the skew across the hierarchy is
89.1 ps, both at the slow corner, against the specification's 650 ps and
120 ps. Three of the four partitions clock 35 to 38 ps after the spine at
the slow corner, which is more than the 30 ps of the design plan.

.. include:: budget_slack.inc

What fails in flat run 1
~~~~~~~~~~~~~~~~~~~~~~~~

Dispatch outputs miss setup in ``u_quad1``, ``u_quad2`` and ``u_quad3``.
The partition is not the cause. In the worst path the dispatch register
clocks at 463.4 ps and the pin is reached at 647.3 ps, well inside the
partition's budget. The top then spends 299 ps to the unit pin, where the
plan gave it 40 ps, because its hold repair put four delay cells on the
output after the port buffer::

   706.1 v output7883/Y (BUFx2_ASAP7_75t_L)
   784.5 v hold12810/Y (HB4xp67_ASAP7_75t_L)
   814.6 v hold12811/Y (HB1xp67_ASAP7_75t_L)
   856.4 v hold20311/Y (HB2xp67_ASAP7_75t_L)
   945.7 v hold23193/Y (HB3xp67_ASAP7_75t_L)
   -58.7   slack (VIOLATED)   dsp_operand[3914], from u_quad2

On this path the same four cells leave 160.5 ps of hold slack at the fast
corner, so they are not needed against the current partition. They came
from the top's hold repair against the older partition view that the top
was built with. Other dispatch outputs of ``u_quad2`` have no delay cells
and miss hold at the fast corner by up to 1.5 ps (17 endpoints, in both
modes). Their registers clock behind the slot's clock gate, 53 ps ahead of
the register at the mean arrival. The hold delay that a dispatch output
needs therefore depends on the instance, and the top must place it from the
current partition's timing.

``ib_free_warp`` misses by 42.8 ps from ``u_quad1`` and by 22.6 ps from
``u_quad2``, as the design plan expected of ``ib_free``. The partition delivers
the bit 135 ps after its register's clock. Behind the pin the top takes
622 ps to the spine register, 146 ps of it in the pin's buffer and three
delay cells, and the partition register clocks 91 ps after the spine
register that captures. The design plan holds the two ends of the hop
within 40 ps.

``br_warp`` misses by 21.3 ps into ``u_quad0`` and by 10.6 ps into
``u_quad3``. At the top, a weak delay cell drives the long wire to the
partition pin (``hold26934``, HB1xp67, 21.7 fF, 407.8 ps slew, 181 ps).

The remaining misses lie in the top alone and do not touch a partition pin.
In ``func`` it is the hold miss of ``scan_in[7]`` into the configuration
acknowledge synchronizer. In ``shift`` both clocks run at 10 ns and the
paths between ``cfg_clk`` and ``clk`` in the configuration port are timed
for hold, which gives 43 failing endpoints (``access_addr``,
``access_wdata``, ``access_write`` and both synchronizers' first stages).
These belong to the constraints and layout of the top.

Flat run 1 did not measure the hop ends of each quadrant's spine leaf
against the staging registers they feed, the boundary wire lengths against
the current partition pins, or crosstalk (couplings are timed as ground).

Flat run 2
----------

Flat run 2 times the same partition layout (194.40 um, three collectors)
with a top that was placed and routed against the timing views written
from that partition's routed database. Both routes reported no violations. This
is the first flat run in which the two levels match, so it is the "before"
of the rebudget.

======== ========= ========= ======== ========= ========= ========
Session  Setup WNS Setup TNS Failing  Hold WNS  Hold TNS  Failing
======== ========= ========= ======== ========= ========= ========
func SS  24.6      0.0       0        16.7      0.0       0
func FF  231.4     0.0       0        0.5       0.0       0
func TT  169.5     0.0       0        10.4      0.0       0
shift SS 804.5     0.0       0        -333.5    -13,381.2 42
shift FF 825.7     0.0       0        -212.6    -8,630.2  42
shift TT 818.9     0.0       0        -255.0    -10,371.2 42
======== ========= ========= ======== ========= ========= ========

The functional mode meets setup and hold at every corner. The partitions'
mean register arrival is 6.7 to 17.7 ps after the spine's (30 ps in the
design plan), insertion delay is 491.8 ps and skew across the hierarchy
61.7 ps. All partition port groups have positive slack in all four
instances, and the least is 28.8 ps, on the outputs to the spine from
``u_quad1``.

The shift-mode hold misses are in the top alone. With both clocks at 10 ns
the paths between ``cfg_clk`` and ``clk`` in the configuration port are
timed for hold, and the top's shift constraints have no exception for them
yet (42 endpoints). They are listed as open.

.. include:: budget_slack_run2.inc

Flat runs 3 to 5
----------------

These runs follow the layouts of the first full pass. Flat run 3 times t4
with q2, after the top's shift constraints bounded the crossings between
``cfg_clk`` and ``clk``. Flat run 4 times t5 with q3 (partition port
buffers), and flat run 5 times t6 with q4 (the re-stitch fix), the pair
that went to sign-off.

====== ============ ========= ========= =========== ====== ============
Run    Func SS      Func FF   Shift FF  Insertion   Skew   Partitions
       setup (ps)   hold (ps) hold (ps) (ps)        (ps)   vs spine (ps)
====== ============ ========= ========= =========== ====== ============
3      +20.9        +4.0      +4.0      470.5       58.0   +0.8 to +15.6
4      +32.4        +4.8      +4.8      503.7       65.6   +18.0 to +20.1
5      +1.2         +3.2      +3.2      507.9       58.7   +9.7 to +15.2
====== ============ ========= ========= =========== ====== ============

No session of these runs has a failing endpoint. In flat run 5 the worst
setup path is the ``ib_free`` hop from ``u_quad2`` to its spine section
(``u_staging.ib_free_warp[1]`` to the section's buffer macro), and the
outputs to the spine from ``u_quad2`` keep only 1.2 ps. The worst hold is
on a top output, ``fe_redirect_pc[91]``. Worst slack of each port group in
flat run 5 (setup at func SS, hold at func FF, over all four instances):

================= ======== ========== ======== ========
Group             Budget   Least      Most     Hold
================= ======== ========== ======== ========
refill inputs     340      174.9      192.2    56.4
spine inputs      200      119.2      153.4    23.2
spine outputs     200      1.2        52.1     46.8
dispatch outputs  380      46.1       88.7     21.9
writeback inputs  420      88.6       94.3     14.3
branch inputs     440      130.2      137.7    24.9
================= ======== ========== ======== ========

Flat runs 6 to 8
----------------

Flat run 6 times t10 with q6, flat run 7 times t12 with q9, and flat run 8
times t13 with q9, the pair that the flow built at that time (wide list-macro
straps with two-cut V4 vias, spine macro grid, strengthened top mesh,
``scan_en`` timed by domain, stray writebacks dropped). No session of these
runs has a failing endpoint.

====== ============ ========= ========= =========== ====== ============
Run    Func SS      Func FF   Shift FF  Insertion   Skew   Partitions
       setup (ps)   hold (ps) hold (ps) (ps)        (ps)   vs spine (ps)
====== ============ ========= ========= =========== ====== ============
6      +25.4        +6.1      +6.1      476.4       58.1   -23.2 to -7.3
7      +32.0        +2.7      +2.7      520.8       67.2   -28.4 to -24.0
8      +32.2        +7.1      +7.1      517.2       60.9   -24.3 to -18.2
====== ============ ========= ========= =========== ====== ============

In flat run 8 the partitions reach their registers 18.2 to 24.3 ps before
the spine, inside the 30 ps budget. The worst setup path lies inside
``u_quad2``, from list macro 1's read data to ``u_list.entry_before``, and
the worst hold path inside ``u_quad1``'s scoreboard. Worst slack of each
port group in flat run 8 (setup at func SS, hold at func FF, over all four
instances):

================= ======== ========== ======== ========
Group             Budget   Least      Most     Hold
================= ======== ========== ======== ========
refill inputs     340      165.3      172.0    61.7
spine inputs      200      109.5      166.1    11.7
spine outputs     200      72.1       76.8     31.8
dispatch outputs  380      84.7       108.8    18.7
writeback inputs  420      86.5       92.1     12.0
branch inputs     440      122.5      129.4    15.1
================= ======== ========== ======== ========

Rebudget
--------

A flat run gives the whole slack of a path through a partition pin, but not
how it splits between the levels. The split comes from timing the partition
alone. ``make port-slack`` opens the partition's routed database (q9, the
partition of flat run 8), reads its SPEF and the functional constraints as
the route stage sets them up, and reports the partition's own slack
against the budget of every port, setup at the slow corner and hold at the
fast one. It takes a few seconds per corner. With the flat slack s_f of a
port in one instance and the partition's slack s_p, the top's slack against
its share is s_t = s_f - s_p. This is exact for flat run 8, which times
q9. Flat run 2 timed an earlier partition, so its s_t also carries
whatever the partition gained or lost since. We therefore take the lower
s_t of the two runs.

Before the rebudget
~~~~~~~~~~~~~~~~~~~

The table gives the least setup slack of each group and instance, and the
worst hold slack over the four instances, in flat run 2 (t3 with q2) and
flat run 8 (t13 with q9). The credits ``ib_free*`` are shown as a separate
group, as they become below. Times are in ps.

================= ====== === ======= ======= ======= ======= =====
Group             Budget Run u_quad0 u_quad1 u_quad2 u_quad3 Hold
================= ====== === ======= ======= ======= ======= =====
refill inputs     340    2   248.9   235.4   238.0   242.5   47.7
\                        8   172.0   165.7   165.6   165.3   61.7
spine inputs      200    2   124.8   157.7   132.4   130.5   31.7
\                        8   166.1   109.5   138.5   135.0   11.7
credit outputs    200    2   75.5    28.8    61.3    54.4    42.9
\                        8   73.0    72.1    73.5    76.8    32.8
spine outputs     200    2   327.2   332.0   274.1   320.8   19.9
\                        8   241.2   208.8   214.8   267.9   31.8
dispatch outputs  380    2   134.8   150.5   136.2   128.0   17.7
\                        8   108.8   99.8    86.7    84.7    18.7
writeback inputs  420    2   49.1    93.0    105.3   66.6    29.4
\                        8   92.1    86.5    88.6    90.5    12.0
branch inputs     440    2   77.3    116.8   119.3   79.8    31.5
\                        8   128.2   122.5   129.4   126.4   15.1
================= ====== === ======= ======= ======= ======= =====

The least slack of the spine outputs is that of ``scan_out``. In the
functional mode the scan ports run to the unit's scan pins, which the top
budgets at 30% of the period. They are therefore not a hop, and the
derivation below leaves them out. They keep the budget of their group.
Without them the spine outputs have 438.6 ps or more in both runs.

Derivation
~~~~~~~~~~

A port's budget is the share of the cycle that lies outside the partition,
counted from its mean clock arrival, and the partition has the remaining
851 - 25 = 826 ps. Raising a budget by d takes d from the partition's slack
and gives it to the top's. For each group we choose d so that the least
slack of the two sides, over the group's buses, both runs and all four
instances, comes out even. This gives d = (least s_p - least s_t) / 2,
rounded to 10 ps. The minimum delays stay at 0.

================= === ======== ======== ======== ====== === ======== ========
Group             Old s_p      s_t      s_t      d      New s_p      s_t
                      (q9)     run 2    run 8                 after    after
================= === ======== ======== ======== ====== === ======== ========
refill inputs     340 72.1     150.3    80.2     -4.1   340 72.1     80.2
spine inputs      200 115.9    -39.1    -63.7    89.8   290 25.9     26.3
credit outputs    200 456.0    -427.2   -383.9   441.6  640 16.0     12.8
spine outputs     200 364.5    12.8     -2.7     183.6  380 184.5    177.3
dispatch outputs  380 94.0     2.6      -38.5    66.2   450 24.0     31.5
writeback inputs  420 89.9     -83.5    -11.8    86.7   510 -0.1     6.5
branch inputs     440 131.0    -78.1    -12.7    104.5  540 31.0     21.9
================= === ======== ======== ======== ====== === ======== ========

The least s_p comes from ``ib_warp``, ``rst_n``, ``ib_free_warp``,
``wc_error``, ``dsp_op``, ``wb_valid`` and ``br_valid``. The least s_t comes
from ``ib_op``, ``wc_launch_mask`` and ``wc_launch_pc`` on the spine inputs,
``ib_free_warp``, ``wc_exit``, ``dsp_operand``, ``wb_mask`` and
``br_target``. The "after" columns are the same measurements against the new
budgets, before either level is rebuilt (``make port-slack`` on q9 gives the
s_p column). The refill inputs are already even and keep 340 ps, which still
rests on the typical-only macro view.

Hold is left as it is. All groups keep positive hold slack through all
instances in both runs (11.7 ps least, on the spine inputs in flat run 8),
and the partition's own hold slack against the minimum of 0 is 8.2 ps or
more. On the lane ports the top's side of hold is negative (down to
-43.2 ps on ``dsp_op`` in flat run 2), which the partition's side covers.

Most of the move is toward the top. On the spine inputs the reset is the
partition's long path (510 ps of its 626 ps), while the top spends up to
264 ps on the launch inputs against their 200 ps, so one budget can only
split the difference. The other spine outputs need 203 ps at the top and
262 ps in the partition, which leaves both sides about 180 ps after the
move. The writeback input ``wb_valid`` ends 0.1 ps short on q9, which the
partition's rebuild must close. It enables the writeback clock gates, whose
clock pins are about 125 ps ahead of the mean register arrival. The
sign-off's timing of q9 with the new constraints and its own extraction
gives this path +0.4 ps at the slow corner::

   0.8081 ^ input external delay
   0.9416 ^ u_slice0.g_wb[1].u_wb_gate.u_icg/ENA (ICGx1_ASAP7_75t_L)
   0.0004   slack (MET)

That sign-off run was limited to the constraint check (``--only sdc``),
and all 20 items of the check passed with the new budgets.

The credits
~~~~~~~~~~~

The design plan named ``ib_free`` as the first port to look at, and it needs
a separate group. It leaves a register in the partition, which delivers it
170 ps after the mean clock arrival, and the spine then selects the warp and
meets the buffer macro's address setup in the same cycle. With the credits
among the spine outputs, the least s_p of that group (``wc_error``, 364.5
ps) and the least s_t (``ib_free_warp``, -427.2 ps) add up to -62.7 ps, so
no single budget keeps both sides positive. As a separate group they get 640
ps, and the partition keeps 186 ps for its register, port buffer and wire.
The SDC gives them a separate ``set_output_delay``. In the sign-off
configuration they take the output budget of ``ib_*``, since they are the
only ``ib_*`` outputs.

Flat run 5 left the credits 1.2 ps from ``u_quad2``. That run timed other
layouts and cannot be split, but it shows that the top's side of this hop
moves most from layout to layout.

The lane ports
~~~~~~~~~~~~~~

The budgets of ``dsp_*``, ``wb_*`` and ``br_*`` are the unit's budgets
from the specification (340, 380 and 400 ps) plus the top's share for the
port buffer and the wire to the unit's pin. Only the top's share can move.
It was 40 ps, and the derivation moves it to 110, 130 and 140 ps. The
shares as set are 110, 40 and 130 ps (section Figures as set). That share must also cover
the partitions' mean clock arrival against the spine's, which was 18.2 to
24.3 ps early in flat run 8 (budget 30 ps).

Hop check
~~~~~~~~~

Each hop between the partition and the spine must fit in the period less
the setup uncertainty (25 ps), the OCV on the clock paths that the two ends
do not share (35 ps) and the skew between the hop's ends (40 ps). The two
sides may therefore use 751 ps together. The budget includes the OCV and
the skew (75 ps together), and the top's share for its logic and wire is
the budget less 75 ps. A lane port
ends at the unit's pin instead. There the unit's budget counts from the
unit's mean arrival, the top's share is the budget less the unit's, and
the three parts add up to 826 ps.

================= ====== ========= ========= ===== ===== ========= =========
Group             Budget Partition Top       Sum   Limit Partition Top
                         share     share                 need      need
================= ====== ========= ========= ===== ===== ========= =========
refill inputs     340    486       265       751   751   413.9     259.8
spine inputs      290    536       215       751   751   510.1     263.7
credit outputs    640    186       565       751   751   170.0     627.2
spine outputs     380    446       305       751   751   261.5     202.7
dispatch outputs  450    376       110       826   826   352.0     78.5
writeback inputs  510    316       130       826   826   316.1     123.5
branch inputs     540    286       140       826   826   255.0     118.1
================= ====== ========= ========= ===== ===== ========= =========

For the lane ports the sum includes the unit's budget. Each sum equals its
limit, because a budget only moves time from one side to the other. The
needs are measured on q9 and in the worse of flat runs 2 and 8. All
partition needs fit their new shares except that of the writeback inputs,
which is 0.1 ps over. The top's need is its delay from the mean arrival in
the flat run. It includes the real clock offsets and OCV that the 75 ps
stand for, and on the hops it is therefore held against the whole budget
(for the refill inputs, 259.8 ps of need against 340). On the spine inputs
and the credits it is larger than the top's share alone, so those hops rely
on the levels' real clock offsets being smaller than the reserve. Both flat
runs show that they are, with positive slack on each instance.

Figures as set
~~~~~~~~~~~~~~

The table above was derived on q9. The partition that follows it, q10,
also drops a writeback whose register is already written or queued, and
the comparison for that runs from the ``wb_reg`` pins into the queue's
entries. We ran ``make port-slack`` again on q10 and moved four groups
less, or not at all:

================= ====== ======= ====== ===============================================
Group             Old    Derived Set    Reason
================= ====== ======= ====== ===============================================
refill inputs     340    340     340
spine inputs      200    290     270    q10's ``rst_n`` keeps 77 ps at 200, not 116
credit outputs    200    640     630    q10's ``ib_free_warp`` keeps 442 ps at 200
spine outputs     200    380     380
dispatch outputs  380    450     450
writeback inputs  420    510     420    the ``wb_reg`` compare missed by 36 to 60 ps
                                        at global route against 440 (q11)
branch inputs     440    540     530    q10's ``br_valid`` keeps 7 ps at 540
================= ====== ======= ====== ===============================================

On q12, the partition built with these figures, each group keeps 26 ps or
more of setup slack on the partition's side and 7 ps or more of hold slack
(``make port-slack``). The writeback inputs stay where they were, so the
top's side of them is still short by up to 45 ps against its share in
flat run 8. That hop still has positive slack in each instance, because
the partition's side covers it.

After the rebudget
~~~~~~~~~~~~~~~~~~

Flat run 10 times the layouts of the clean sign-off run at commit 1230c4e
(top t19 with partition q14, both built with these budgets). All sessions
meet, with +22.9 ps of setup and +4.8 ps of hold at worst, and the
partitions clock within 12 ps of the spine. Its summary is
``runs/flat_f10.rst``.

The table gives the least setup slack over the four instances, and the worst
hold slack, before (flat run 8) and after (flat run 10). Both the budgets
and the layouts of both levels changed between the two, and the partition of
flat run 10 also carries the repeated-writeback check. Times are in ps.

================= ====== ====== ======== ======== ====== ======
Group             Budget Budget Setup    Setup    Hold   Hold
                  before after  before   after    before after
================= ====== ====== ======== ======== ====== ======
refill inputs     340    340    165.3    199.5    61.7   43.6
spine inputs      200    270    109.5    68.9     11.7   9.4
credit outputs    200    630    72.1     39.1     32.8   31.9
spine outputs     200    380    208.8    288.8    31.8   24.6
dispatch outputs  380    450    84.7     103.9    18.7   21.2
writeback inputs  420    420    86.5     25.9     12.0   8.6
branch inputs     440    530    122.5    132.9    15.1   11.8
================= ====== ====== ======== ======== ====== ======

The credits and the spine inputs now carry less slack in total, because
both levels' layouts changed with the closure work, but each side of them
keeps a margin (``make port-slack`` on q12 gives the partition 31.9 and
63.7 ps). The writeback inputs lost most of theirs to the partition's new
compare from the ``wb_reg`` pins, which sets the top's worst sign-off path
in w8 (+23.3 ps, ``wb_reg[33]`` into ``u_quad1``). The table below gives
each port and instance of flat run 10.

.. include:: budget_slack_after.inc
