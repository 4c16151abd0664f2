Memory clock gating (release 1.1)
=================================

Release 1.0 drew 328.6 mW per partition (p9) and 1,392 mW for the unit
(w10) on the workload run. The power report put 233.2 mW of each
partition's 258.6 mW of cells into the 36 memory macros, and 227.6 mW of
that was internal power on ``rclk`` and ``wclk``. The kit's register-file
models charge 1.345 pJ on each edge of a clock pin whether the port is
enabled or not, and every memory clock ran in every cycle. Commit 12ec8b3
gates each memory clock by its port's enable, 72 gates in each partition
and 17 in the spine (Rohtak-WIU design plan, Clocking). The bench is
unchanged, so the workload is the same run (latency 7 cycles, issue rate
1.181).

We laid both levels out again (q16, t21) and ran the whole sign-off of each
(p10, w11), both SIGNOFF PASS. The power check ran as in release 1.0, with
the same ``[power]`` settings, the whole workload and ``power.macro_mw`` as
locked. Every macro figure rests on the kit's stand-in memory models and
the specification's per-macro estimates, so the power and drop figures
below are estimates.

Memory clock activity
---------------------

``scripts/macro_activity.py`` counts, from each power run's activity, the
share of cycles in which a memory's clock pins are clocked and its enables
are high, averaged over the memories of each kind:

==================== ===== ================ ================ ==============
Memory               Count Enables high     Clocked, 1.0     Clocked, 1.1
                           (read, write)    (p9, w10)        (p10, w11)
==================== ===== ================ ================ ==============
register-file bank   32    17.0%, 6.7%      100%, 100%       17.0%, 6.7%
list macro           4     0.0%, 0.0%       100%, 100%       0.0%, 0.0%
instruction buffer   8     27.0%, 27.3%     100%, 100%       27.0%, 27.3%
warp table           1     1.3% (chip)      100%             1.3%
==================== ===== ================ ================ ==============

After the change each memory is clocked in exactly the cycles in which it
reads or writes. The workload never reaches the list macros, which hold
list entries 3 to 8.

Power
-----

The cell groups come from ``power/instances.tsv`` of each run, before the
locked macro figures are added (70 mW per partition and 13 mW in the spine):

=============================== =============== =============== =============== ===============
Group, mW                       partition p9    partition p10   top w10         top w11
=============================== =============== =============== =============== ===============
memory macros (Liberty)         233.2           29.6            55.0            15.1
flops                           10.1            10.0            3.7             3.7
clock tree buffers, inverters   6.8             5.4             2.7             2.4
clock gates                     0.1             0.2             0.0             0.0
hold cells                      0.8             0.9             0.6             0.6
other logic and buffers         7.7             7.6             2.0             2.0
total in the file               258.6           53.7            64.1            23.8
=============================== =============== =============== =============== ===============

The figures of ``report.json``:

=============================== =============== =============== =============== ===============
Figure, mW                      partition p9    partition p10   unit w10        unit w11
=============================== =============== =============== =============== ===============
``power_mw``                    328.6           123.7           1,391.6         531.7
``internal_power_mw``           242.7           38.5            59.5            19.4
``switching_power_mw``          11.1            10.3            3.4             3.3
``leakage_power_mw``            4.9             4.9             1.2             1.2
``clock_power_mw``              6.9             5.6             2.8             2.4
``sequential_power_mw``         10.1            10.0            3.7             3.7
``combinational_power_mw``      8.5             8.6             2.7             2.6
``macro_power_mw``              303.2           99.6            1,382.5         523.0
=============================== =============== =============== =============== ===============

At the top, ``macro_power_mw`` holds the four partitions at their own run's
figure as well as the spine's memories. The unit's 531.7 mW are four
partitions at 123.7 mW and 36.8 mW for the spine, of which 13 mW are the
locked memory estimate. Both levels meet the targets of 165 mW per
partition and 700 mW for the unit, with 62% less power than release 1.0 at
both levels. The top's 5,362 hold cells
take 0.6 mW, so the hold repair remains an area item.

Memory clocks and hold repair
-----------------------------

``make memory-clocks`` reads each routed layout at the slow corner. The
memory clock pins sit behind their gates on the register tree, balanced by
the tree builder:

=============================== =========== =========== =========== ===========
Figure                          q15         q16         t20         t21
=============================== =========== =========== =========== ===========
mean register arrival           303.5 ps    281.7 ps    297.8 ps    276.1 ps
memory clocks against the mean  -17.3 to    -14.5 to    -15.5 to    -13.7 to
                                +10.0 ps    +19.7 ps    +5.2 ps     +26.9 ps
worst path from a memory        +22.9 ps    +24.2 ps    +270.9 ps   +195.7 ps
worst path into a memory        +36.2 ps    +68.3 ps    +116.1 ps   +87.1 ps
hold cells at memory inputs     293         719         611         1,112
hold cells in all               6,317       7,081       5,659       5,362
=============================== =========== =========== =========== ===========

The worst path from a memory is still the list macro read into
``u_list.entry_before``. List macro 3's read clock reaches the macro at
278.3 ps, 41.7 ps after the capturing register, and the path keeps
+24.2 ps in the flow's timing. It is no longer the partition's worst path.
In p10 that is a writeback input (``wb_reg[3]`` to ``u_write.queued[0]``,
+19.8 ps, against +23.7 ps for the list read path in p9). The hold
cells at the memory inputs rose because a gate and the builder's buffer
behind it make a memory's branch later than the registers that launch its
write data. At ``u_slice1.g_bank[7]`` the write clock arrives 40 ps after
the writeback register ``g_wb[0].word[64]`` at the fast corner, against the
macro's 50 ps hold, and 216 hold cells sit in front of that bank.

Two other placements of the memory clocks were laid out and set aside:

* Each gate driving its macro pin alone, without the buffer behind it,
  sized ICGx3 or ICGx5 (clock tree stage, estimated wires). List macro 3's
  read clock came 19 ps (ICGx3) and 7 ps (ICGx5) later than with the
  buffer, with 81 ps and 52 ps of slew, and the list read path fell to
  +8.1 ps and +20.4 ps.
* Each gate hung one tree level higher after the tree was built, in a
  scratch build from q16's placement (q16x). At global route the partition
  needed 5,788 hold cells against 7,081, but the writeback inputs missed
  setup by 22.9 ps (-34.6 ps in all), and detailed routing left one cut
  spacing violation. It was not taken further.

Flat run f12 on t21 and q16 gives +21.6 ps of setup and +3.3 ps of hold
across both levels, 490.1 ps of insertion, 51.1 ps of skew and the
partitions' mean arrival 5.0 to 12.1 ps before the spine's
(``flat_f12.rst``).

Not checked
-----------

The power figures leave out glitch power, since the activity comes from a
run without cell delays, and the macros' power is only what their Liberty
and the locked estimates state. The clocked shares above come from the
zero-delay activity as well. The list macros are not exercised by the
workload, so their gated power is untested under load.
