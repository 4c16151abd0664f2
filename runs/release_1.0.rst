Release 1.0 run
===============

Release 1.0 is commit aa0a791. We cloned it into a fresh
folder, linked ``build/`` to an empty folder and ran ``make -j 2 release``.
The target runs ``make signoff``, keeps both whole runs' reports, runs both
levels again with ``signoff run --release`` (partition first, so that the
top's ``levels`` check reads the partition's release run), and then builds
the hand-off views with ``make handoff``. It ended with exit 0 after
12,773 s. The tree stayed clean, because the whole runs' ``--record``
wrote the same figures that ``runs/signoff.csv`` already held.

================================= ============ ======== ==========================================
Step                              Run          Time (s) Result
================================= ============ ======== ==========================================
synthesis, both levels' flows to  q15, t20     about    same route databases and GDS as q14 and
GDS, partition views                           390      t19 (equal SHA-256)
whole run, partition              p8           4,476    SIGNOFF PASS, 28 checks
whole run, top                    w9           2,081    SIGNOFF PASS, 30 checks
own checks                        f11          with w9  scan shift and four-state check of both
                                                        levels, flat timing, targets: all pass
release run, partition            p9           3,713    SIGNOFF PASS, 29 checks
release run, top                  w10          1,971    SIGNOFF PASS, 31 checks, ``levels``
                                                        among them
hand-off views                    --           106      every view of the integration notes
================================= ============ ======== ==========================================

A release run adds the ``record`` check, which compares the figures with
``runs/signoff.csv`` (16 figures for the partition, 17 for the top), and
allows nothing to be open. ``signoff/pending`` is empty. Every figure of p8,
w9, p9 and w10 equals the one of p7 and w8, and f11's summary equals f10's
line for line, since the layouts are the same files.

======================================= ================ ================
Figure                                  ``wiu_quad`` p9  ``wiu`` w10
======================================= ================ ================
setup slack, func, slow                 +23.7 ps         +23.3 ps
hold slack, fast                        +6.0 ps          +3.8 ps
static drop, VDD and VSS                0.68%, 0.79%     0.92%, 0.61%
power, workload run                     328.6 mW         1,392 mW
mutants caught, all and control         29/30, 19/20     29/30, 19/20
synthesized cells                       72,762           15,038
die area                                37,791 um2       177,930 um2
LVS                                     clean            clean
DRC markers outside the stock rules     0                0
======================================= ================ ================

Lines from the reports::

   SIGNOFF PASS wiu_quad: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS wiu: 31 passed; not applicable: frozen, antenna, faults
   item slack setup/func/SS | 0.023337 ns (at least 0), wb_reg[33] to u_quad1/wb_reg[13]
   item levels wiu_quad | build/signoff/wiu_quad/report.json says PASS

Flat run f11 (``runs/flat_f11.rst``) gives +22.9 ps of setup and +4.8 ps of
hold across both levels, 488.7 ps of insertion, 48.3 ps of skew and the
partitions' mean arrival -4.5 to +6.5 ps against the spine at the slow
corner. ``excerpts/release-1.0.txt`` holds the summary lines and chosen
items of p9 and w10.

What was not checked
--------------------

The sign-off's ``drc`` runs the deck on a fifth of the die's 10 um windows:
80 of 400 for the partition and 373 of 1,863 for the top, drawn by a seed.
The four sign-off runs used the default draw. To widen it we ran the drc
check once more at both levels with ``--seed 2`` on the same GDS, in the
release checkout (``signoff run -j 4 ... --only drc --seed 2`` with its own
``--out``). Both passed (partition 734 s, top 2,390 s), with 80 and 373
other windows drawn. The draws may overlap, so together they cover at most
two fifths of each die. The rest has not been checked by the deck.

The macros have abstracts only, so their contents are not in the GDS, and
every figure that touches a macro rests on its typical-only Liberty and is
an estimate. Open items are listed in the README.
