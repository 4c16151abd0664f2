Release 1.2 bench on the five-collector derivative
===================================================

The release 1.2 unit testbench had not run at five collectors before these
two passes. Both ran it on the derivative ``wiu5`` as ``make wiu5-sources``
builds it from commit a5095f0. That is release 1.2's sources (``rtl/`` with
the ECO patch, ``tb/`` with the ECO bench patch) with the derivative's
patches ``wiu5/rtl.patch`` and ``wiu5/tb.patch``. The first pass ran before
that commit on the same patch, and the sources rebuilt from a5095f0 are
equal to the ones it used, file for file.

At that commit ``wiu5/tb.patch`` made only two changes to the release 1.2
bench. The DUT is the module ``wiu5``, and the bench expects ``ID``
0x57493502. A third change, the write order of the wbqueue run's held
program, came with the writeback pin registers (section Writeback
registered at the pins). The hunks carry no context lines. Cases added to
the ECO bench patch therefore leave the patch applying, at an offset where
lines come before, as long as the ``ID_VALUE`` line, the DUT's line and the
held program's write line stay. A copy of the bench that instantiates ``wiu5`` but keeps
the ID 0x57495502 fails the errors run on the derivative with ``ID: register
00 reads 57493502, expected 57495502`` and exit 1.

Each run is one simulation of the four-state simulator from the project's
root, six at a time. The file list names the derivative's RTL and then the
bench, in the order of the derivative's design description, with
``-y sim/macros``, ``-y sim/cells``, ``+libext+.sv`` and ``--timescale
1ns/1ps``::

    make wiu5-sources
    SIM_THREADS=1 tools/simulate.sh FILELIST wiu_tb +test=NAME

The first pass and the final pass used the same sources and the same
command, and every run passed in both. The two logs of each run are equal
line for line, cycle counts included. No run's stimulus was changed, and
the final bench is the first one.

============ ============ ============ ==============================================
Run          First result Final result Figure
============ ============ ============ ==============================================
latency      pass         pass         ``latency_cycles`` 7
stream       pass         pass         7 cycles for each of 41 operations, no bubble
banks        pass         pass         --
lists        pass         pass         longest wait for a dispatch 73 cycles
barrier      pass         pass         --
events       pass         pass         16, 12, 6 and 4 (see below)
collectors   pass         pass         --
wbqueue      pass         pass         --
errors       pass         pass         --
resets       pass         pass         --
cfgreset     pass         pass         --
workload     pass         pass         ``issue_rate`` 1.563
============ ============ ============ ==============================================

At five collectors the workload run gives an issue rate of 1.563 (1.559,
1.565, 1.564 and 1.562 over the four partitions), against the target of at
least 1.5. The latency run gives a worst latency of 7 cycles, against the
limit of 10. Release 1.2 at three collectors gives 1.181 and 7 cycles with
the same command on its own sources, as Unit testbench, section Results,
records for the sign-off.

The events run counts cycle coincidences that depend on the collector
count. At five collectors it saw 16 cycles with two barriers in one
quadrant, 12 with two exits in one quadrant, 6 resolutions within 3 cycles
of two exits and 4 cycles with exits in all four quadrants, where the run
fails on any 0. Release 1.2 at three collectors gives 8, 4, 4 and 6. Beyond
the two passes, the events run was also made at core clock periods of
0.8, 0.9, 1.0 and 1.25 ns and from three random start states of ``wiu5``,
and gave the same four counts each time.

Not run: the sign-off's bench check, coverage and mutants on the derivative
(the sign-off builds its bench with a two-state simulator), and the bench on
a synthesized netlist of ``wiu5``.

Writeback registered at the pins
--------------------------------

Commit fc3fcf4 registers ``wb_valid``, ``wb_reg`` and ``wb_mask`` at the
derivative partition's east pins, and the data beside the mask, before any
logic. The write stage therefore takes every writeback one cycle later than
in release 1.2, and the register write, the pending clear and the earliest
dependent issue all move by one cycle (Rohtak-WIU interface, section
Writeback timing). With that RTL the sign-off's bench check failed at both
levels in one run, wbqueue, while the other eleven passed with an issue
rate of 1.564 and a latency of 7 cycles::

    wbqueue held: at most 31 writes outstanding, longest run of same-bank pairs 16 cycles
    BENCH FAIL wbqueue: same-bank pairs for only 16 cycles in a row, 20 wanted

Cause
~~~~~

The held program's launches come about 172 cycles apart, so the 16 warps of
quadrant 1 write one after another. Warp j issues its 24 writes, all held,
and the first seven writes of warp j+1 bring the count to 31. The lane
model then returns two held results of one bank a cycle, oldest first,
while warp j+1 adds one write a cycle as soon as the write count has
fallen. For 8 cycles warp j's results pair among themselves, and for 8 more
its last eight pair with warp j+1's first eight. After that, each result of
warp j+1 can pair only with the write eight places later, which is in the
same bank. With release 1.2's timing that write reached the lane model in
the cycle in which it was needed, with no cycle to spare. In the
derivative the count falls a cycle later, warp j+1 resumes a cycle later,
and the partner of its ninth result is missing in cycle 17 of the release.
The run then ends after 16 cycles, in each of the eight releases.

Fix
~~~

``wiu5/tb.patch`` now changes the write order of the held program, and
nothing else in the run. Writes 0 to 7 of each warp still go to banks 0 to
7. Writes 8 to 23 take each bank's two later registers back to back (k = 8,
16, 9, 17 and so on to 15, 23), so the same 24 registers are written and
read back. Warp j's results still pair among themselves and then with warp
j+1's first eight. After that each result of warp j+1 pairs with the next
one, and the pairs go on until the drain of two a cycle has used up the
backlog that the refill of one a cycle leaves. The check and its bars (20
cycles of pairs, 31 writes outstanding) are those of release 1.2, whose
bench keeps the old order.

=================== ================= ========= ================ ==========
Held program        RTL               Run of    wbqueue          Source
                                      pairs
=================== ================= ========= ================ ==========
release 1.2 order   derivative before 24        pass             trial
                    fc3fcf4
release 1.2 order   fc3fcf4           16        BENCH FAIL, both sign-off
                                                levels
new order           fc3fcf4           23        pass, both       sign-off
                                                levels
new order           derivative before 24        pass             trial
                    fc3fcf4
=================== ================= ========= ================ ==========

The trials ran the bench on the two-state simulator outside the sign-off,
with the command of Unit testbench, section Running, and the derivative's
file list. The sign-off rows are the bench check of
``signoff/wiu5_quad.toml`` and ``signoff/wiu5.toml`` with the RTL of
fc3fcf4, first with the bench of that commit and then with that of commit
275aff6. The new order gives 23 cycles at the derivative's timing and 24
at release 1.2's. Every run's cycle
count at 275aff6 equals that at fc3fcf4 but for wbqueue, which now ends at
cycle 29,754 (29,746 before fc3fcf4).

============ ============== ============ ============= =========
Level        Bench items    Issue rate   Latency       Verdict
============ ============== ============ ============= =========
wiu5_quad    15 of 15 pass  1.564        7 cycles      PASS
wiu5         16 of 16 pass  1.564        7 cycles      PASS
============ ============== ============ ============= =========

The four partitions issued 1.560, 1.577, 1.554 and 1.567 operations a
cycle (1.559, 1.565, 1.564 and 1.562 before fc3fcf4), against the target of
at least 1.5. The latency limit is 10 cycles.

Checks that count the writeback's cycle
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We read every check of the derivative's bench (the bench after both
patches) that depends on the cycle in which a writeback takes effect. The
bench sees the unit only at its pins, so none of them names the write
stage's cycle directly. Only the wbqueue run's stimulus needed a change.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Why it needed no change, or what changed
   * - wbqueue: write limit reached and 20 cycles of same-bank pairs
       (held program)
     - Its stimulus relied on the write count falling one cycle after a
       writeback. Write order changed as above, bars unchanged.
   * - wbqueue: 15 cycles of same-bank pairs in every quadrant (queue
       fill)
     - All 32 results of a quadrant are held and returned with no refill,
       so the pairs depend on the lane model's order alone. 15 in every
       quadrant at both timings.
   * - lane model: at most 32 writes dispatched and not yet returned
     - The count is taken at the pins. The unit counts a write until it is
       made, which is later in the derivative, so the bench's count stays
       at or below the unit's, whose limit is the same.
   * - wbqueue and errors: one writer stops at exactly 31 outstanding
       writes (three times)
     - Every writeback is held while the writer runs, and the count starts
       empty after the configuration accesses before the launch. Stays
       exact, 31 in every quadrant.
   * - wbqueue: each other warp passes the held writers with six
       operations that write nothing (count limit)
     - Every writeback is held during the check.
   * - wbqueue: 48 writebacks with no pending write leave STATUS at
       0x22220000 and the count alone (stray burst)
     - STATUS is read 40 cycles after the burst, and a stray is flagged
       one cycle later than in 1.2. The write limit that follows stays at
       31.
   * - errors: strays to r7 and r15 of a waiting warp, STATUS and the
       warp's own values
     - The strays come 20 cycles after the lane model is idle, long after
       both writes are made, and STATUS is read 20 cycles after them.
   * - errors: repeated writebacks, rows (a) and 1 to 6 in consecutive
       cycles, STATUS and the first data
     - Every writeback passes the same pin register, so the write stage
       sees the same sequence one cycle later. In a trace of quadrant 0
       the repeat of r45 met the dequeue of its first at the write stage
       in cycle 9,689 before fc3fcf4 and 9,690 after, with the queue and
       the count alike cycle for cycle.
   * - resets: writebacks during the core reset and at edges 2 to 4
       ignored, the one sampled at edge 5 flagged (STATUS 0x12000002)
     - The pin register resets with the write stage, so the first
       writeback taken is still the one sampled at edge 5, and the check
       stays exact. On a copy of the derivative RTL whose ``wb_pin_valid``
       has no reset, the run failed with ``register 01 reads 12020002,
       expected 12000002``.
   * - every run: operand check of every dispatch
     - A reader that issued before its register is written would read the
       old value and fail, whatever cycle the unit writes in. In a trace of
       the banks run the earliest dependent issue came 2 cycles after the
       writeback at the pins before fc3fcf4 and 3 after.
   * - events: two barriers, two exits, a resolution beside two exits and
       exits in all four quadrants, each seen at least once
     - These coincidences depend on writeback timing, but the bars are
       only nonzero. The counts stay 16, 12, 6 and 4.

The bench still has no check that a dependent operation issues no later
than the interface allows. A late pending clear would show only as a lower
issue rate in the workload run.

Function checks
~~~~~~~~~~~~~~~

``make function-wiu5`` ran the sign-off's lock, design, bench, mutants and
coverage checks of both derivative levels at commit 275aff6, with the RTL of
fc3fcf4. Every check passed, in 23 minutes on four threads.

========== ============ ============ ============ ============ ================
Level      Lines        Branches     All mutants  Control      Survivors
                                                  mutants
========== ============ ============ ============ ============ ================
wiu5_quad  768 of 768   189 of 189   29 of 30     19 of 20     16, 92
wiu5       1,081 of     293 of 293   28 of 30     18 of 20     17, 25, 98, 100
           1,081
========== ============ ============ ============ ============ ================

The partition's survivors are the earlier ones. At the top, survivor 17 is
the earlier survivor 16 under a new number. It is a list macro's read
enable stuck at 1 in quadrant 2 (``wiu_list_ram.sv``,
``u_quad2.u_list.g_ram[3]``). The draw now holds a mutant on the new pin register ahead of it, number 6
at the top (port 0's writeback valid stuck at 0 where it enters
``wb_pin_valid`` in quadrant 1, caught by the barrier run) and number 10 in
the partition (``wb_pin_valid`` held in reset, caught by the banks run).
Top survivors 25, 98 and 100 are the same changes as before, and the
reasons in Unit testbench, section Mutants of the five-collector
derivative, hold for all six.

Not run: the bench on the four-state simulator at the new timing, and the
sign-off's gate-level check. The wbqueue run's margin is 3 cycles over its
bar of 20. We did not try a writeback path longer than the derivative's.
