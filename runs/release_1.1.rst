Release 1.1 run
===============

Release 1.1 is commit 1d34469. We cloned it into a fresh folder, linked
``build/`` to an empty folder and ran ``make -j 2 release`` at 21:38. The
target runs ``make signoff`` with the sign-off's release bars in place of
``--record``: both levels to GDS, ``signoff run --release`` of the
partition and then of the top, and the own checks. It then builds the
hand-off views with ``make handoff``. It ended with exit 0 after 8,500 s.

================================= ============ ======== ==========================================
Step                              Run          Time (s) Result
================================= ============ ======== ==========================================
synthesis, both levels' flows to  q17, t22     about    same route databases and GDS as q16 and
GDS, partition views                           850      t21 (equal SHA-256)
release run, partition            p11          5,302    SIGNOFF PASS, 29 checks, ``record``
                                                        among them
release run, top                  w12          2,332    SIGNOFF PASS, 31 checks, ``levels`` and
                                                        ``record`` among them
own checks                        f13          --       all pass
hand-off views                    --           --       every view of the integration notes
================================= ============ ======== ==========================================

A release run allows nothing to be open and adds the ``record`` check,
which compares the main figures with ``runs/signoff.csv``, where the whole
runs p10 and w11 wrote them. Every recorded figure lay within 2%, and p11
and w12 give the same figures as p10 and w11, since the layouts are the
same files (partition 123.7 mW, +19.8/+6.6 ps; unit 531.7 mW,
+13.5/+7.3 ps). ``signoff/pending`` is empty.

The own checks and ``make handoff`` were also started by hand in the same
checkout beside the top's release run, so the target found the views built
and ran the own checks again after w12: scan shift and the
four-state check of both levels, the memory wrapper test, flat run f13 and
the targets script all passed. f13's figures equal f12's (+21.6 ps setup,
+3.3 ps hold, 490.1 ps insertion, 51.1 ps skew).

Lines from the reports::

   SIGNOFF PASS wiu_quad: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS wiu: 31 passed; not applicable: frozen, antenna, faults
   targets: PASS (0 failed)
