Release 1.2 run
===============

Release 1.2 is commit 825de18. We cloned it into a fresh folder, linked
``build/`` to an empty folder and ran ``make -j 2 release`` at 01:40. The
target now runs ``make signoff`` with the sign-off's release bars on the
partition and on the ECO unit ``wiu_eco``: both levels to GDS, the ECO
round on the routed top and its GDS, ``signoff run --release`` of the
partition and then of the ECO unit, and the own checks on the partition
and the ECO unit. It then builds the hand-off views, the unit's from the
ECO database. It ended with exit 0 after 8,567 s.

================================= ============ ======== ==========================================
Step                              Run          Time (s) Result
================================= ============ ======== ==========================================
synthesis, both levels' flows to  q18, t23     about    same databases and GDS as q16 and t21
GDS, partition views                           900      (equal SHA-256)
patched sources, their synthesis, e3           about    same ECO database, DEF, netlist and GDS as
ECO round and GDS                              150      e2 (equal SHA-256)
release run, partition            p12          about    SIGNOFF PASS, 29 checks, ``record``
                                               5,600    among them
release run, ECO unit             w14          about    SIGNOFF PASS, 32 checks, ``frozen``,
                                               2,250    ``goals``, ``levels`` and ``record``
                                                        among them
own checks                        f15          --       all pass
hand-off views                    --           --       every view of the integration notes
================================= ============ ======== ==========================================

A release run allows nothing to be open and adds the ``record`` check,
which compares the main figures with ``runs/signoff.csv``. The partition's
figures are p10's and the ECO unit's w13's, and every one lay within 2%.
Since the layouts are the same files, p12 and w14 give the same figures as
p10 and w13:

=================================== ============= =============
Figure                              p12           w14
=================================== ============= =============
setup, slow corner                  +19.8 ps      +13.8 ps
hold, fast corner                   +6.6 ps       +8.2 ps
power, workload run                 123.7 mW      531.7 mW
static drop, VDD                    0.59%         0.79%
mutants caught, all and control     29/30, 19/20  29/30, 19/20
frozen: added, removed, resized,    --            66, 0, 0, 0,
moved cells, nets rerouted                        222
=================================== ============= =============

The own checks all passed on the release checkout: scan shift and the
four-state check of the partition, the memory wrapper test, scan shift
through the ECO netlist (chain 3 with 446 flops), the four-state check of
the patched RTL, flat run f15 across both levels with the ECO unit and the
targets script. f15's figures equal f14's (+21.6 ps setup, +6.8 ps hold,
490.2 ps insertion, 51.1 ps skew, ``runs/flat_f15.rst``). ``signoff/pending``
is empty.

The release target does not sign off the 1.1 top ``wiu``, since 1.2
replaces it. ``make signoff`` still does, and its databases are the ones
that w11 and w12 signed off (t23 equals t21). In this session the 1.1
top's lock, design and bench checks passed at 825de18, and no whole run of
it was made.

Lines from the reports::

   SIGNOFF PASS wiu_quad: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS wiu_eco: 32 passed; not applicable: antenna, faults
   PASS  frozen       7 of 7 items passed, 135 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   targets: PASS (0 failed)
   release exit 0 after 8567 s

``excerpts/release-1.2.txt`` holds both runs' summary lines.
