Rohtak-WIU design plan
======================

Rohtak-WIU is the warp issue and reconvergence unit of one shader core. It
takes decoded operations from the front end, keeps a reconvergence list for
each warp, tracks pending register writes, collects operands from its
register file and dispatches up to two operations a cycle in each of its four
quadrants. We build it in ASAP7 at 1.175 GHz (0.851 ns) in two levels. The
quadrant partition ``wiu_quad`` is hardened once and placed four times, and
the unit top ``wiu`` adds the spine (``wiu_spine``) as its only logic.

The ports, formats and registers, and the outcome wherever two requests
meet, are defined in Rohtak-WIU interface. The sizes and budgets below are
derived from the design, and the measured figures are kept in the run
records.

Function
--------

A core runs 64 warps of eight threads, 16 in each quadrant. The four
partitions share one netlist and take no parameter. A partition therefore
knows only local warps 0 to 15, and the spine adds the quadrant bits
(global warp = 16q + local).

The spine takes eight operations a cycle from the front end, two per
quadrant, on a credit link. Intake lane ``i`` carries only warps of
instruction buffer ``i``, which means that two operations of one cycle
cannot meet on one buffer's write port. Each buffer holds 8 warps x 8
entries and has a refill engine. The engine reads one operation a cycle for
a warp that has room in its partition staging and sends it to the
partition. The spine also launches warps, holds the workgroup barrier and
contains the configuration port, which runs on a separate clock of at most
300 MHz.

In the partition, each warp has three staging entries. Two issue slots pick
among the staged warps, slot ``b`` among the eight warps of buffer ``b``,
greedy then oldest. A warp is eligible when its list is not busy, it waits
for no branch, barrier or event report, its valid sources and, if it writes,
its destination have no pending write, and its slot has a collector. All of
this is registered at issue, so one warp can issue on consecutive cycles.

Each warp has a reconvergence list of up to eight (PC, mask) entries sorted
by PC. The head and second entries are in flops, and entries 3 to 8 are in
the four list macros as a linked list. Operations issue with the head's mask
and the head PC advances by one for each plain or barrier operation. When it
advances onto the PC of the second entry, the two merge, and the operation
there issues with both masks. A branch holds the head until it resolves. The
resolution (taken mask T, target t) turns the head (p, H) into (p+1, H and
not T) and (t, T). An entry with an empty mask is dropped, and each
remaining one is placed by PC, merging with an entry of equal PC. For
example, a loop back-edge at PC 40 taken by threads 0 to 3 of a full warp
leaves (30, 0x0F) at the head and (41, 0xF0) behind it. A placement walks at
most six macro entries, and the warp is not eligible while it does.

One list engine per partition makes the placements, one warp at a time in
round-robin order. A placement holds the engine for at most 23 cycles: the
take, the compare, the placement against the flops, six macro entries of
three cycles each (read, capture, compare), the link and the end. A
resolution is taken at the earliest two cycles after it is on ``br_*``.
With all 16 warps placing into full lists it can wait for 15 others
(345 cycles), and after its own 22 cycles three registers bring its
redirect to ``fe_redirect``. A redirect therefore leaves at most 372
cycles after its resolution. Launches and exits set their redirects
without the engine.

The scoreboard holds one pending bit for each of the 16 x 64 registers. Issue
sets the destination's bit, and it clears when the register file write is
made. Operations of one warp leave the collectors in program order, which
removes write-after-read hazards. Barrier and exit operations also pass
through the collectors, and their events are raised when they are
dispatched. By the time a barrier is counted, all operations that the warp
issued before it have been dispatched. A partner warp that the barrier
releases therefore cannot read stale data.

The register file holds 16 warps x 64 registers x 8 lanes x 32 bits in eight
banks, with bank = (reg[2:0] + warp[2:0]) mod 8. A bank is four
``fakeregfile_128x64`` macros side by side, macro ``k`` holding lanes 2k and
2k+1. The number of operand collectors is the sizing parameter COLLECTORS.
It accepts values from 2 to 5, and the built design uses 3, chosen at RTL
freeze from the area at each value (section Throughput). Each collector
holds one operation and three 256-bit operands. A bank grants one read a
cycle to the oldest collector that requests it, even one that cannot leave
in that cycle because an older operation of its warp is still collecting
or two older collectors take both ports. Its grant is then withdrawn and
the read is made again later, and no other collector reads that bank in
that cycle. Ports go by age among the collectors whose reads are all
granted, one that waits for its warp included, so a port can stay idle for
a cycle.

Levels and memories
-------------------

======== ============== ===================== ============ ==========================
Level    Module         Instances             Cells (est.) Memories
======== ============== ===================== ============ ==========================
unit     ``wiu``        1                     20,000 spine 8 ``fakeregfile_64x64``,
                                                           1 ``fakeram7_64x28``
quadrant ``wiu_quad``   ``u_quad0`` (north)   75,000 each  32 ``fakeregfile_128x64``,
                        to ``u_quad3``                     4 ``fakeregfile_32x46``
======== ============== ===================== ============ ==========================

Each macro, clock gate and synchronizer is instantiated through a wrapper:

==================== ======================== ===== ===============================
Wrapper              Macro                    Count Use
==================== ======================== ===== ===============================
``wiu_rf_ram``       ``fakeregfile_128x64``   32    register file, 8 banks x 4
``wiu_list_ram``     ``fakeregfile_32x46``    4     list entries 3 to 8
``wiu_ib_ram``       ``fakeregfile_64x64``    8     instruction buffers (spine)
``wiu_warp_ram``     ``fakeram7_64x28``       1     warp table (spine)
``wiu_clock_gate``   ICG                            clock gates, one on each memory
                                                    clock, test enable on ``scan_en``
``wiu_sync``         two flops                      clock domain crossings
==================== ======================== ===== ===============================

The PDK has only typical-corner Liberty for these macros. We derate their
paths by 10%, and any figure below that rests on their timing or power is an
estimate. The warp table holds only the 28-bit start PC of each warp (in
units of four operations). Run state and workgroup are kept in resettable
flops, and the launch mask travels in the ``LAUNCH`` write.

Clocks, resets and modes
------------------------

===== ========= ======================== =========== ===========================
Mode  ``clk``   ``cfg_clk``              ``scan_en`` Corners
===== ========= ======================== =========== ===========================
func  0.851 ns  3.333 ns, asynchronous   0           SS setup, FF hold, TT power
shift 10 ns     10 ns                    1           SS setup, FF hold
===== ========= ======================== =========== ===========================

Setup is checked at SS (0.63 V, 100 C) with 25 ps of uncertainty and hold at
FF with 8 ps, both with 5% OCV.

Both resets are asynchronous at the pins and pass a two-flop synchronizer in
the spine, each in its clock domain. All registers reset synchronously,
because ASAP7 scan flops have no asynchronous reset. The core reset then
reaches the spine logic and all four partitions through two more register
stages of equal depth. All core registers therefore leave reset in the same
cycle, and the partition's ``rst_n`` is an ordinary timed input.

Pipeline and latency
--------------------

The table follows an operation of a ready warp that meets no bank conflict
and finds a collector free. Each row says what holds the operation during
that cycle.

===== ==================== ============================== =========================================
Cycle Place                Held in                        Work in the cycle
===== ==================== ============================== =========================================
0     unit west pins       ``fe_*``                       intake register samples lane and warp
1     spine                intake register                buffer write at the warp's write pointer
2     spine                instruction buffer entry       refill engine reads it (staging credit held)
3     spine to partition   buffer read data               crosses the hop, written into staging
4     partition            staging entry                  pick and scoreboard check
5     partition            collector                      bank arbitration, dispatch port claim
6     partition            register file read data        crossbar straight into the dispatch register
7     partition, east pins dispatch output register       drives ``dsp_*``
===== ==================== ============================== =========================================

An operation that is on ``fe_*`` in cycle 0 is on ``dsp_*`` in cycle 7. The
intake register samples it at the edge that ends cycle 0, the dispatch
register is loaded at the sixth edge after that, and the lanes sample it at
the seventh. That is 7 cycles (5.96 ns) against the specification's limit
of 10. We keep the three
spare cycles in reserve and put no register on the hop.

A collector claims a dispatch port when its last bank read is granted. The
last operand then goes from the crossbar straight into the dispatch
register, while the earlier ones come from the collector's registers. The
collector is released in that cycle and counts as free for that cycle's
pick. Without a conflict a collector is therefore held for two cycles (5
and 6).

Staging credit loop
~~~~~~~~~~~~~~~~~~~

The spine holds three staging credits per warp and sends a refill only
when it holds a credit for that warp. ``ib_free`` returns the credit from a
register, and the spine reads the buffer for that warp in the same cycle:

===== ================================================ =====================================
Cycle Partition                                        Spine
===== ================================================ =====================================
n     staged operation picked, entry freed
n+1   ``ib_free`` driven from its register             buffer read for that warp
n+2   staging entry written at the end of the cycle    read data crosses the hop
n+3   the new operation can be picked
===== ================================================ =====================================

An entry freed in cycle n is picked again in cycle n+3. A warp that issues
every cycle therefore needs an entry for each of cycles n, n+1 and n+2. With
only two entries a single streaming warp would issue in two of every three
cycles, and its ninth operation would leave the east pins 11 cycles after it
entered, beyond the limit. Three entries keep the latency at 7 cycles for a
warp streaming one operation a cycle.

Throughput
----------

Peak issue is two operations per cycle per partition, and bank conflicts and
list placements keep the rate below that. The collectors set a further
bound. By Little's law the issue rate is at most COLLECTORS divided by the
mean collector occupancy in cycles, and the occupancy is at least two
cycles.

========== ============================= =================================
COLLECTORS Bound at two-cycle occupancy  Mean occupancy allowed for 1.5
========== ============================= =================================
2          1.0                           not reachable
3          1.5                           2.0
4          2.0                           2.7
5          2.0 (2.5, capped by 2 slots)  3.3
========== ============================= =================================

With five collectors the sustained workload must average at least 1.5
issues a cycle, and bank conflicts may then stretch the mean occupancy to
3.3 cycles. Three collectors were chosen at RTL freeze, and the required
rate was set again for them as 1.5 scaled by the model's 1.175 / 1.607 and
rounded up. The model writes each bank's oldest queued write every cycle,
where the design writes only the queue's oldest entry (Writeback queue).
The model's figures in this plan are made with that rule.

The workload run (``+test=workload``) runs all 64 warps. Each operation has
two or three random sources and one random destination, a branch comes every
16 operations and a quarter of the branches diverge. Lane results return 8
cycles after dispatch whatever their bank, and the front end sends whenever
it holds a credit and resumes a warp 4 cycles after its redirect. The run
reports the issue rate per partition over 4,000 cycles after warm-up as
``FIGURE issue_rate``. With three collectors it must be at least 1.10.

Writeback queue
---------------

Each bank makes one write a cycle, but the lanes can return two writebacks a
cycle to any banks. A writeback that loses its bank waits in a 16-entry
writeback queue. The queue's oldest entry goes first if it is for that
bank, then port 0, then port 1. Writes that lose join the queue, port 0
first. The queue writes its oldest entry every cycle, so a later entry
waits even when its bank is free, and an arrival can be written ahead of
it. A stray (below) bids for its bank's port like any writeback, so a
writeback that loses the port to it is queued although nothing is written
in its bank.

The partition keeps a write count C. It is the number of issued writes not
yet made in the register file plus the number waiting in the queue, which
means that a queued write counts twice. A register-writing operation issues
only while C is at most 30, and at most two issue in a cycle. Issue can
therefore raise C to 32 but no higher, and the issued writes not yet made
never exceed 32. In any cycle a bank that queues k arrivals also makes one
write, unless a stray holds its port. If that write comes from the queue,
C changes by k - 2 with k at most 2. If it is an arrival, the queue's
oldest entry is for another bank and k is at most 1, so C changes by k - 1.
A cycle with a queued write never raises C. Only in a cycle that starts
with the queue empty, when C equals the writes not yet made, can a stray
that holds a bank's port make C rise, by one. C therefore stays at or below
33, and because each queued write adds two to it, the queue cannot hold
more than 16 entries.

For example, 32 loads whose results all go to bank 0 return two a cycle. The
queue grows by one each cycle while C stays at 32, so no writer issues, and
after 16 cycles the queue holds 16 and drains from there. A writeback to a
register with no pending write, or a second writeback for one pending write,
is dropped as a stray and never enters the queue, so the bound holds
whatever the lanes return. The write stage asserts C <= 33.

Floorplan
---------

Unit
~~~~

The four partitions stack north to south, ``u_quad0`` at the north, all in
R0. The spine is a strip along the west edge, and a strip about 5 um wide
along the east edge holds the port buffers, because each unit port is
buffered at the top. Each quadrant has a spine section beside its
partition. The section contains the quadrant's two intake lanes, its two
instruction buffers with their pins facing the partition, the refill
engines and the credit and redirect registers. The hop is then the same
short wire in every instance, and the northern and southern partitions are
no farther from their buffers than the middle ones.

The shared logic (configuration port, synchronizers, warp table, barrier and
launch) is placed at mid-height. Its signals to the outer quadrants are
registered on the way, and none of them is on the latency path.

::

    west                                             east
    +-------------+------------------------------+----+
    | section 0   | u_quad0                      |    |
    +-------------+------------------------------+    |
    | section 1   | u_quad1                      |    |
    +-------------+                              |port|
    | shared      +------------------------------+buf |
    +-------------+                              |    |
    | section 2   | u_quad2                      |    |
    +-------------+------------------------------+    |
    | section 3   | u_quad3                      |    |
    +-------------+------------------------------+----+

The sketch is not to scale and leaves out the 8 um channels.

Partitions route on M1 to M6 with pins on M4 and M6. The top routes on M1 to
M7 in the spine and on M7 over the partitions, and M8 and M9 carry the top's
power mesh.

Partition
~~~~~~~~~

The partition is roughly square, and data flows through it from west to
east. The west band holds the control: staging, scheduler, scoreboard, list
controller with the four list macros, bank arbiter and collector control.
East of it lie four lane-pair slices stacked north to south, each 46.5 um
tall. Slice ``k`` holds macro ``k`` of every bank, eight macros in pairs
whose pin edges face a shared channel. East of the macros are its part of
the crossbar and the collectors, and at the east edge its dispatch operand
registers, writeback input registers and part of the writeback queue. The
crossbar therefore stays within a 64-bit slice.

The 384 operand bits and 128 writeback data bits of a slice use pins within
the slice's y range. The operation, mask, register and branch pins sit in
the middle of the east edge.

Sizes
-----

Macro area
~~~~~~~~~~

====================== ================ ===== ============ ==========
Macro                  Size (um)        Count Partition    Top
====================== ================ ===== ============ ==========
``fakeregfile_128x64`` 8.36 x 33.6      32    8,988.7 um2
``fakeregfile_32x46``  6.08 x 16.8      4     408.6 um2
``fakeregfile_64x64``  8.36 x 28.0      8                  1,872.6 um2
``fakeram7_64x28``     14.63 x 6.0      1                  87.8 um2
total                                         9,397.2 um2  1,960.4 um2
====================== ================ ===== ============ ==========

Standard cells and flops
~~~~~~~~~~~~~~~~~~~~~~~~

Most of the partition's flops can be counted from the storage that the
design names. With three collectors:

================================================== ======
Storage                                            Flops
================================================== ======
staging, 16 warps x 3 entries x 64 bits            3,072
collectors, 3 x (64 + 3 x 256)                     2,496
writeback queue, 16 x (10 + 8 + 256)               4,384
dispatch output registers, 2 x (1 + 64 + 768)      1,666
list head and second, 16 x 2 x (30 + 8)            1,216
scoreboard, 16 x 64                                1,024
resolution queue, 16 x (4 + 8 + 30)                672
writeback input registers, 2 x (1 + 10 + 8 + 256)  550
total, before control state                        15,080
================================================== ======

Control state, the list controller's walk registers, the pipeline's valid
and warp fields and the reset stages add about 2,000 more. Synthesis gives
17,053 registers and 72,762 cells for the partition (p7), and 73,822 cells
once the memory clock gates were added (p10). Before the freeze
we planned on five collectors, 75,000 cells and about 12,000 um2 of cells
(17,000 scan flops at 0.36 um2 for ``SDFHx1`` and 58,000 other cells at
0.10 um2). The freeze's three collectors gave 12,671 um2 of cells in the
scan netlist at the floorplan.

The top synthesizes to 15,038 cells (w8) against the 20,000 planned, and
its 10,032 ports other than the two clocks each get a port buffer of about
0.09 um2 outside that count. The top's cells take 3,557 um2 once routed
(w8), hold buffers included.

Outline
~~~~~~~

Utilization is the standard-cell area of the scan netlist plus the macro
area, over the core area. At the specification's starting utilization of
62%, the partition needs (12,671 + 9,397) / 0.62 = 35,594 um2, a square of
188.7 um. The core is 190.08 um square (704 rows of 0.27 um), which gives
61.3% at the floorplan, and the die adds 2.16 um on each side for the
partition's pin and grid margin. The outline of 194.40 um square (37,791
um2) was fixed at RTL freeze and is now the partition's area goal. Each
extra 1,000 um2 of cells would widen the side by about 4.3 um. After
repair, clock tree and routing the partition holds 14,682 um2 of cells,
67.3% of the core (p10).

The unit is 220.752 x 806.016 um. The four partitions take 4 x 194.40 =
777.60 um of its height, the three channels between them 8.16 to 8.35 um
against the specification's limit of 12 um, and the rest is margin at the
north and south ends. The partitions start at x = 21.168 um, so the spine
strip is 21.2 um wide, and the port buffer strip along the east edge is
5.2 um wide. The top's cells (about 3,600 um2 with the port buffers) and
the spine's macros (1,960 um2) would fill about a third of the spine strip. Its width is set by the columns of buffer
macros and the hop wiring rather than by area.

Pins
~~~~

============= ========================================================= =====
Edge          Ports                                                     Pins
============= ========================================================= =====
east          ``dsp_valid`` 2, ``dsp_op`` 128, ``dsp_operand`` 1,536    1,666
east          ``wb_valid`` 2, ``wb_reg`` 20, ``wb_mask`` 16,            550
              ``wb_data`` 512
east          ``br_valid`` 1, ``br_warp`` 4, ``br_taken`` 8,            43
              ``br_target`` 30
**east**                                                                **2,259**
west          ``clk``, ``rst_n``                                        2
west          ``ib_*`` (2 + 6 + 128 in, 2 + 6 out)                      144
west          ``wc_launch*`` 43, ``wc_release`` 16                      59
west          ``wc_redirect*`` 35, ``wc_barrier*`` 5, ``wc_exit*`` 5,   49
              ``wc_error`` 4
west          ``scan_en``, ``scan_in``, ``scan_out``                    33
**west**                                                                **287**
============= ========================================================= =====

With pins on every second track of M4 (48 nm pitch) and M6 (64 nm), the
194.40 um east edge offers about 3,540 pin sites, and its 2,259 pins use two
thirds of them (64%). The west edge is lightly loaded. The unit's east edge
carries 4 x 2,259 = 9,036 pins at the same density, each in its partition's
y range, and the unit's west edge carries 996.

Clocking
--------

``clk`` enters on M4 at y = 398.3 um, near the middle of the unit's west
edge, and ``cfg_clk`` clocks only the configuration port's flops at
mid-height. At both levels the tree builder makes the tree from a
``BUFx12f`` root with ``BUFx4``, ``BUFx8`` and ``BUFx12f`` buffers, priced
as if routed on M5 and above, because clock nets route there and the PDK's
default mix of layers overstates their resistance. The partition's tree
starts at its clock pin in the middle of its west edge and aims at 50 ps of
skew. The top's tree aims at 40 ps and has the spine's registers and
memories and the four partition clock pins as sinks. Each partition pin is
balanced with the clock latency of the partition's timing view, so that
the partition's registers come out close to the spine's mean arrival. The
spine's memories stay on the register tree behind their gates, because hung
on register leaves after the tree was built they came out later than the
registers and needed more hold buffers.

Every memory clock is gated by the enable of its port. Each register-file,
list and instruction-buffer macro takes ``rclk`` through a gate enabled by
its read enable and ``wclk`` through a gate enabled by its write enable, and
the warp table takes ``clk`` through a gate on its chip enable. That makes
72 gates in each partition and 17 in the spine. The gates sit in the memory
wrappers, and ``scan_en`` opens them in shift as it opens every other gate.
The enables still drive the macros' own enable pins, so a macro reads and
writes in the same cycles as before, and its read data holds through the
cycles in which its read clock is gated. We gate the memory clocks because
the macros' Liberty charges 1.345 pJ on every edge of a clock pin, enabled
or not. Free-running, the memory clocks of a partition drew 227.6 mW on the
workload, far more than all its standard cells together.

The memory clock pins are sinks of the register tree behind their gates,
and the tree builder balances them to the registers' target. We keep that
on purpose. Two other placements were laid out and are not used. With the
gate driving the macro pin alone, without the builder's buffer behind it,
the macro clocks came out up to 19 ps later. With each gate hung one tree
level higher they came out earlier and the partition needed 1,293 fewer
hold cells, but its writeback inputs then missed setup by 22.9 ps at global
route (``runs/power_1.1.rst``). The measured arrivals at the slow corner,
in the flow's own timing of the routed layouts, are:

=================================== ===== ================= ======
Memory clock pins                   Pins  Against the mean  Layout
                                          register arrival
=================================== ===== ================= ======
partition, register files and lists 72    -14.5 to +19.7 ps q16
spine, instruction buffers, table   17    -13.7 to +26.9 ps t21
=================================== ===== ================= ======

``make memory-clocks`` lists every pin with the registers on either side.
The gate and the builder's buffer behind it make a memory's branch later
than the registers that launch its write data, which often sit behind
gates of their own. The hold repair therefore puts more cells in front of
the memories than before, 719 against 293 in the partition and 1,112
against 611 in the spine.

Port budgets count from the mean clock arrival at the registers, so
insertion delay cancels between the levels. That holds only while the top's
tree keeps each partition's mean register arrival close to the spine's. The
hop also needs its two ends close, because the buffer macros drive the
staging registers with no register in between.

The measured figures are at the slow corner, from flat run f12 and the
partition's run p10:

======================================================= ========= =========== =======================
Item                                                    Budget    Limit       Measured
======================================================= ========= =========== =======================
insertion delay, top (to the partition pins)            300 ps                about 170 ps
insertion delay, partition (mean register arrival)      300 ps                261.8 ps
insertion delay, total (latest register)                600 ps    650 ps      490.1 ps
skew inside the partition                               60 ps                 43.4 ps
skew across the hierarchy                               120 ps    120 ps      51.1 ps
partition mean register arrival against the spine's     30 ps                 -12.1 to -5.0 ps
hop ends (buffer leaf against the staging registers)    40 ps                 not measured alone
======================================================= ========= =========== =======================

The top's share is the spine's mean arrival (431.1 ps) less the partition's
own mean. The hop's two ends are judged by the slack of the refill inputs
instead, which is at least 130.7 ps for setup and 61.3 ps for hold in every
instance in f12.

Port budgets
------------

The partition has one constraint set, which must hold in all four placed
contexts. The initial budgets were revised once, from the port slack of
flat runs 2 and 8, and set after trial layouts q10 and q11. The table gives
both.
Partition port budgets, section Rebudget, derives the new figures from the
slack on each side of the hop. That record also gives each port's budget
and its worst slack per instance, before and after.

.. list-table:: Port budgets after the rebudget
   :header-rows: 1
   :widths: 28 6 8 8 50

   * - Partition ports
     - Dir
     - Initial
     - Budget
     - Derivation
   * - ``ib_valid``, ``ib_warp``, ``ib_op``
     - in
     - 340 ps
     - 340 ps
     - 240 ps macro clock to output (218 ps typical plus 10% derate)
       + 25 ps hop + 35 ps OCV on the unshared clock paths + 40 ps skew
   * - ``wc_launch*``, ``wc_release``, ``rst_n``
     - in
     - 200 ps
     - 270 ps
     - 25 ps hop + 35 ps OCV + 40 ps skew, and 170 ps for a spine flop's
       clock to output, drive and wire, as far as the reset's path in the
       partition allows
   * - ``ib_free*``
     - out
     - 200 ps
     - 630 ps
     - the same 100 ps of boundary, and 530 ps for the spine's warp select
       and the buffer macro's address setup
   * - ``wc_redirect*``, ``wc_barrier*``, ``wc_exit*``, ``wc_error``
     - out
     - 200 ps
     - 380 ps
     - the same 100 ps of boundary, and 280 ps for the spine's logic and
       setup
   * - ``dsp_*``
     - out
     - 380 ps
     - 450 ps
     - the unit's 340 ps + 110 ps for the top buffer and wire and the
       partition's mean clock arrival against the spine's
   * - ``wb_*``
     - in
     - 420 ps
     - 420 ps
     - the unit's 380 ps + 40 ps, unchanged, since the partition's
       repeated-writeback check runs from these pins
   * - ``br_*``
     - in
     - 440 ps
     - 530 ps
     - the unit's 400 ps + 130 ps

The scan ports keep the budget of the spine ports they sit with in the
functional mode, and 30% of the period in shift. The ``ib_*`` figure rests
on the typical-only macro Liberty and is an estimate.

The unit's budgets are set by the specification:

================================== ====== ==================================
Unit ports                         Dir    Budget
================================== ====== ==================================
``fe_*``                           in     300 ps
``fe_credit*``, ``fe_redirect*``   out    340 ps
``dsp_*``                          out    340 ps
``wb_*``                           in     380 ps
``br_*``                           in     400 ps
configuration port                 in/out half the 3.333 ns ``cfg_clk``
                                          period
================================== ====== ==================================

Only the top's share of a lane budget moved in the rebudget.

Note that ``ib_free`` leaves a partition register and uses little of the
partition's part of the cycle, while the spine must select the warp and
meet the 50 ps address setup of the buffer macro in the same cycle. It was
the first port to look at in the rebudget, and it became a separate
group.

Power grid and IR drop
----------------------

The top's mesh on M8 and M9 is fed from bump sites on a 40 um pitch for each
rail, and these are the sources given to the IR analysis. Each bump is a
16 um pad that feeds the M9 straps of its net that lie under it. M8 and M9
straps are 2.0 um wide at a 6 um pitch, and M7 straps 0.544 um wide
alternate every 2.7 um.

The partition's supply pins are M6 straps over its whole area, 0.16 um wide
at a 5.4 um pitch, with M5 straps over the macros to reach their M4 pins.
The drop analysis at the top feeds a block's current into the middle of each
of its pin shapes. Each strap's pin is therefore cut into 5.4 um segments,
with VSS half a segment after VDD. Over the partitions the top's M7 straps
follow the partition's frame, with a strap of each segment's net over its
middle. A partition's current then enters the top grid at some 1,400 vias a
rail, none carrying more than 2 mA.

The specification's static IR limit of 3% per rail is split between the
levels, because their drops add:

========= ======= ===================
Level     Share   At the nominal 0.7 V
========= ======= ===================
top       2.0%    14 mV
partition 1.0%    7 mV
total     3.0%    21 mV
========= ======= ===================

The analysis takes macro power from the specification's estimate, which is
2 mW per ``fakeregfile_128x64``, 1.5 mW per other 1R1W macro and 1 mW for
the ``fakeram7_64x28``. That gives 32 x 2 + 4 x 1.5 = 70 mW per partition and
8 x 1.5 + 1 = 13 mW in the spine.

Power
-----

On the workload run a partition draws 123.7 mW (p10) and the unit 531.7 mW
(w11), against targets of 165 mW and 700 mW. The locked memory estimates
above are 70 of the partition's milliwatts. Of the rest, the memories'
Liberty accounts for 29.6 mW, the flops for 10.0 mW, the clock tree for
5.4 mW and the other cells for 8.7 mW. The register-file banks read in 17%
of cycles and write in 7%, and with their clocks gated they are clocked in
exactly those cycles. Before the memory clocks were gated, a partition drew
328.6 mW and the unit 1,392 mW (p9, w10). Every figure here rests on the
memories' stand-in models and is an estimate.

Scan and threshold voltage
--------------------------

We use full scan and clock gating throughout, with the test enable of each
clock gate on ``scan_en``. Each partition has 16 chains and the top 8. The
partition's 17,053 flops give chains of 1,065 and 1,066 flops, which shift
in about 11 us at 100 MHz (f10). The top's ``cfg_clk`` flops form a separate
chain, so that no chain mixes clocks. Flops are swapped to scan flops after
the floorplan, and the chains are stitched by location after global
placement.

Cells are LVT. SLVT is used on critical paths, up to the specification's
limit of 25% of all cells. The routed partition has 8.6% SLVT cells and the
top 0.4% (q16, t21).

Functional ECO of release 1.1
-----------------------------

Release 1.2 is release 1.1 with one change to the spine, made as an ECO on
the routed 1.1 top. A ``LAUNCH`` write whose workgroup has a ``WG_COUNT`` of
0 is dropped and sets STATUS2[2], and ID reads 0x57495502 (Rohtak-WIU
interface, Configuration port). In release 1.1 such a warp was launched and
then waited at its first barrier for good, because a workgroup of count 0
never completes. The 1.1 sources, constraints and flow stay as they are, so
make still builds the 1.1 databases. The RTL and bench changes are the
patches ``eco/rtl.patch`` and ``eco/tb.patch``, which make applies to a copy
in ``build/eco/src`` (``make eco-sources``). That copy is synthesized as the
reference of the equivalence checks (``make eco-synth``), and
``flow/wiu/eco.tcl`` makes the change on ``build/wiu/route.odb``
(``make eco-route``). The partition is not touched. 1.1 has no spare cells,
so this is an ECO in the base layers and not a metal-only one.

The patch is written by hand against the 1.1 netlist, so that no standing
cell changes. Synthesis of the patched RTL shows where the change lands, but
its gates and nets carry other names than the layout's, and copying its
cones would replace far more than the change needs. The script finds each
point of the 1.1 netlist from a register (for example the AO33 that sets
STATUS2[1], which gives the core reset, write finish and select launch) and
stops when a cell there is not of the expected kind. The scan flops have
only an inverted output, so the count and select registers give their
complements directly.

============================== ===== =====================================================
Part                           Cells Gates
============================== ===== =====================================================
count of 0, per workgroup      32    AND4 and AND3 of the seven inverted count bits
workgroup select by LAUNCH     20    4 inverters, 8 AO33 (bit 16 and the two halves),
[19:16]                              6 AO22, 1 AOI22 that gives "count nonzero", 1 inverter
launch accept                  1     AND2 of (write finish and select launch) with
                                     "count nonzero", on the two launch accept gates
STATUS2[2]                     4     OR3 (no clear), AO33 (set or hold, under reset),
                                     the scan flop, an inverter for its output
read data                      9     ID's and STATUS2's win terms of the read multiplexer,
                                     and a gate in front of ``access_rdata[0..2]``
============================== ===== =====================================================

The ID change moves one bit of the read multiplexer, so instead of finding
the ID term inside the multiplexer the patch gates its output. ID wins when
``finish`` and ``select_id`` are set and none of the six later selects is,
and then bit 0 is forced to 0 and bit 1 to 1. STATUS2 wins bit 2 when
``finish`` and ``select_status2`` are set and neither ``select_count``,
``select_group_state`` nor ``select_warp_pc`` is. The multiplexer gives
selects that come later in the RTL priority over earlier ones, and the
patch keeps that for every combination of the select registers, because the
equivalence check starts the two designs from any matching state.

Only the two loads of (write finish and select launch) that accept a
launch move to the gated term: the AND3 that drives the launch gate's
enable and the ``launch_valid`` gates, and the AND4 at the head of the
barrier's launch tree. The set terms of STATUS2[0] and [1] keep the
ungated term, so a launch with several reasons sets each of their bits.
The count path runs from the count registers through seven gates into the
barrier's launch tree, so its gates are SLVT, and all but the last (an
AOI22 of single drive) are of double drive. With LVT gates of single drive
and an inverter more it missed setup by 22 ps in the flow's timing after
the route (first round, not kept), and with the gates above it keeps
113.5 ps.

STATUS2[2] is a scan flop (``SDFHx1``) on the clock leaf of STATUS2[1] and
right after it in scan chain 3, which gets 1 flop longer (446). Each scan
flop passes its inverted output to the next, so the chain, which inverted
with 445 flops, no longer does, and any 1.1 patterns of chain 3 must be
made again. The ECO writes the chain list with the new flop in
``build/wiu_eco/reports/scan_chains.txt``.

The plan's figures, derived from the patch before the first round, are the
ECO's goals in the sign-off:

=================== ====== ===================================================
Figure              Goal   Derivation
=================== ====== ===================================================
cells added         76     66 cells of the patch and at most 2 hold cells on
                           each of the 5 register inputs that it changes
cells removed       0      the patch removes nothing
cells resized       0      no standing cell is resized
cells moved         0      every standing cell is locked while the new ones
                           are legalized
nets rerouted       300    199 signal nets with a new or moved pin (the 66
                           new nets and 133 standing ones, 112 of them the
                           count registers' outputs), and half as many again
                           for neighbours that the router moves aside
=================== ====== ===================================================

The round removes the fill, places each new cell at the mean of the
standing cells that it connects to and legalizes it with every standing
cell locked, puts the fill back, destroys the wires of the touched signal
nets and routes them again incrementally. The clock leaf of STATUS2[1] also
gains a pin, the new flop's. It keeps its wire, and the router adds the
branch, so 200 nets have a new or moved pin in all
(``reports/eco_nets.txt``). The sign-off counts 222 nets whose wires
changed, with the neighbours that the router moved. Supplies are connected again, and the GDS
is merged from the ECO's DEF as at the top. The sign-off configuration
``signoff/wiu_eco.toml`` signs off the result with the top's limits and a
``[frozen]`` table that keeps ports, pins, pin order, outline, placement and
clock tree against the 1.1 top, with the new flop as the one exception.

Five-collector derivative
-------------------------

The derivative is the unit at five collectors per partition, for a shader
core that needs the throughput. It carries the function of release 1.2 and
is built afresh through the whole flow. Both of its cells are named apart
from release 1.2's, so that one library can hold the views of both, and
software tells them apart by ID.

=========== =============== ============ ========== ===========
Level       Cell            Collectors   ID         Released as
=========== =============== ============ ========== ===========
partition   ``wiu5_quad``   5            --         not yet
unit top    ``wiu5``        --           0x57493502 not yet
partition   ``wiu_quad``    3            --         1.2
unit top    ``wiu``         --           0x57495502 1.2
=========== =============== ============ ========== ===========

Clocks, resets, modes, ports and every register but ID are release 1.2's.
The derivative's sources are release 1.2's (``rtl/`` with ``eco/rtl.patch``)
with one more patch, ``wiu5/rtl.patch``, which make applies to a second copy
in ``build/wiu5_src`` (``make wiu5-sources``). It sets ``COLLECTORS`` to 5 in
the partition, which the top instantiates with no parameter override,
renames the two modules and changes ID. The bench is release 1.2's with
``wiu5/tb.patch``, which names the DUT ``wiu5``, expects its ID and
changes the write order of the wbqueue run's held program for the
derivative's writeback timing (Release 1.2 bench on the five-collector
derivative, Writeback registered at the pins).

The flow runs the 1.x stage scripts with the derivative's settings file
sourced last (``flow/wiu5_quad/setup.tcl`` and ``flow/wiu5/setup.tcl``). It
has separate make files (``flow/wiu5_quad.mk``, ``flow/wiu5.mk``) and build
folders (``build/wiu5_quad`` and ``build/wiu5``). The top keeps the unit's
constraints, and the partition starts from the 1.x partition's rebudgeted
constraints in ``constraints/wiu5_quad.sdc``.

Size
~~~~

The first synthesis of ``wiu5_quad`` (run ds1, commit c6ed830) gives 86,909
cells, 17 of them buffers and ties, and 18,943 registers, with 13,330 um2
of cells beside 9,397 um2 of macros. That count replaces the
specification's 75,000 as the derivative's planned size in the size check
(``make size``), which allows 1.5 times the plan. It is 17.7% above release
1.2's 73,822, close to the 85,726 that five collectors gave before the
memory clock gates. The top synthesizes to 15,132 cells.

Outline
~~~~~~~

The scan netlist at the floorplan holds 14,972 um2 of cells. With the
macros that makes 24,369 um2, and at the starting utilization of 62% the
core needs 39,305 um2, a square of 198.26 um. The core is 198.72 um square
(736 rows of 0.27 um), which gives 61.7% at the floorplan, and the die adds
2.16 um on each side as in 1.x:

======================== ============ =========== ==============
Figure                   Derivative   Release 1.2 Plan estimate
======================== ============ =========== ==============
scan netlist cells       14,972 um2   12,671 um2  --
macros                   9,397 um2    9,397 um2   9,397 um2
core side                198.72 um    190.08 um   --
die side                 203.04 um    194.40 um   205.20 um
die area                 41,225 um2   37,791 um2  42,107 um2
utilization at floorplan 61.7%        61.3%       62%
======================== ============ =========== ==============

This outline is fixed from here on, and it is the die-area goal of
``wiu5_quad`` (``signoff/wiu5_quad.limits.toml``).

Floorplan
~~~~~~~~~

The partition keeps the 1.x arrangement, and the same stage scripts place
it from the larger outline. The control band is 54.9 um wide for its
6,471 um2 of cells and the list macros (1.x: 55.7 um). The four slices are
49.7 um tall (1.x: 47.5 um), and the channels between the macros of a pair
are 16.0 um wide (1.x: 13.8 um). The 287 spine ports take the west edge
and the 2,259 lane ports the east edge, as in 1.x, and every floorplan and
scan target of ``make wiu5_quad-check`` holds on the placed design (16
chains of 1,183 to 1,184 flops).

Five collectors widen each slice's crossbar from 9 to 15 source slots of 64
bits, and the dispatch select from 3:1 to 5:1, so the crossbar needs about
5/3 of its 1.x routing in a slice that is only 4% taller. The global route
after placement has no overflow, but 22.6% of the die is above what
detailed routing can fill, against 17.1% in 1.x, and the crowded places are
the crossbar strips between the slices' macro rows and the channels of the
two eastern macro pairs in the southern slices (``runs/wiu5_quad_congestion.png``).

The first placement (dq1) reached -33.0 ps of setup at the slow corner with
scan flops, clock gates, 5% OCV and 25 ps of uncertainty in, within the 5%
of the period (-42.5 ps) that the plan allows before the clock tree. Only
two paths missed, both from ``wb_reg`` to the writeback queue's
``queued`` flags. The tree met setup (+0.3 ps) and hold (+5.6 ps), and so
did the global routes (-1.0 and +6.6 ps).

With the global routes on every track, the detailed router left one short
in the crossbar of slice 3 after three calls and an hour on four threads,
and a second try on eight threads still had three after 45 minutes. The
router's knots sat where the congestion map is hottest. The flow now keeps
25% of M2's tracks, 15% of M3's and 10% of M4 to M6 out of the global routes
of the partition, so that the crossbar's wires spread before detailed
routing, and the same tree then routed with no violation in 15 minutes on
eight threads (+15.6 ps setup, +6.3 ps hold in the flow's timing). A
separate utilization for the control band (narrower control band, wider
channels) helped the placement's congestion a little (21.1% against 22.6%
of the die above full). It cost 46 ps of setup at the global route and is
not used.

Unit
~~~~

The top stacks the four ``wiu5_quad`` north to south against the spine with
the stage scripts of 1.x. The unit is 229.392 x 840.576 um (1.x: 220.752 x
806.016 um), the channels are 8.16 um, and each quadrant's spine section
lies beside its partition at the new pitch of 211.2 um. The partition's
clock insertion grew from 290 to 345 ps. The top's tree therefore clocks
the spine later than in 1.x to keep the two levels' mean arrivals
together.

Budgets and the first pass
~~~~~~~~~~~~~~~~~~~~~~~~~~

The first pass (dq1 in dt1) was timed flat in f16 and rebudgeted once
(Partition port budgets of the derivative). The launch, release and scan
inputs moved from 270 to 445 ps, ``scan_out`` from 380 to 535 ps, the
credits from 630 to 665 ps and the branch inputs from 530 to 495 ps, and
``rst_n`` got a separate budget of 275 ps. The rebudgeted pass (dq2 in dt2)
is what the flow now builds. Flat run f17 gives 538.7 ps of insertion and
61.6 ps of skew, and it meets hold (+6.0 ps). It misses setup by 28.2 ps at
the writeback inputs and by 6.7 ps at the credits. Both paths were short on
both sides of the pins before the rebudget. Their closure, ahead of release
2.0, is described below.

Closure
~~~~~~~

Both short paths were fixed where they arose. The partition now registers
``wb_valid``, ``wb_reg`` and ``wb_mask`` at its east pins before any logic,
and each slice registers its 64 data bits and 2 mask bits of each port
beside them. That adds 550 flops (88,367 cells and 19,493 registers in
ds2) and one cycle from a writeback to its register write and pending
clear (Rohtak-WIU interface, Writeback timing). The throughput model gives
1.615 issues a cycle at five collectors with the extra cycle, and the bench
1.564. The goal of 1.5 still holds with 4% to spare. The latency of 7
cycles does not change, since it counts from the west pins to the east
pins.

The hop from the unit's pin to the first flop is now a port buffer and a
wire to the farthest slice. The period of 851 ps, less 25 ps of
uncertainty and the unit's 380 ps input budget, leaves 446 ps for the hop.
The partition's budget of 480 ps splits this into 100 ps for the top,
whose wires took 40 ps, and 346 ps for the partition, whose farthest path
took 226 ps at dq3.

In the spine, the refill engine's count, pointer and credit sums are now
made from registers, and the freed credit only selects among them, which
takes a 240 ps adder chain off the credit path. The credit budget gives
45 ps of it back to the partition (665 to 620 ps). The partition's flow
holds its port nets once buffered, repairs slew and load again after
timing repair with 20% of each limit kept, and bounds the tree's skew at
40 ps, so that the port registers stay within the 42.6 ps allowed.

The floorplan stage sized the core from the netlist, so the pin registers
had rounded the partition up one step, to 205.20 um, and the sign-off
caught it on the die-area goal. The derivative's settings now fix the core
at 198.72 um (203.04 um die), where the grown netlist starts at 62.1%. In
that outline the top's tree clocked the northern two partitions 31 ps
before the spine, so their clock pins each get a buffer after the tree.
The sign-off then read one routed hold path 2.7 ps lower than the flow, so
the partition's route stage repairs hold once more on the routed wires, to
6 ps. The partition dq6 routes at +11.8 ps setup and +8.4 ps hold in the
flow's timing, and flat run f21 (dq6 in the top dt6) meets timing in every
mode and corner (``runs/wiu5_closure.rst``):

========================================= ============== =========
Figure                                    f21            Allowed
========================================= ============== =========
setup, slow corner                        +11.8 ps       --
hold, fast corner                         +5.4 ps        --
insertion                                 513.2 ps       650 ps
skew                                      72.4 ps        120 ps
partitions' mean arrival to the spine's   within 15.9 ps 30 ps
========================================= ============== =========

The derivative's RTL is frozen at its state of commit eb86ad2. A later
change to its sources needs a reason from a report, a review or a failing
test, and is recorded with it.
