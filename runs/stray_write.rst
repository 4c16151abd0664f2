Stray writeback and the write count
===================================

A writeback to a register with no pending write is dropped as a stray and
pulses ``wc_error[1]``. The write stage still let it win its bank's write
port, because the port arbitration is built from the writebacks that
arrive, not from the ones that are accepted, which keeps the pending lookup
off the arbitration path. With a stray on port 0 and an accepted writeback
to the same bank on port 1, the accepted one was queued and nothing was
written in that bank. When the queue was empty and the write count stood at
32, the count rose to 33 and the write stage's assertion ``count <= 32``
stopped the simulation, on input whose handling the interface specifies.
With few writes outstanding, the same pair put port 1's reader one cycle
after the Writeback timing table.

The count cannot pass 33. Writes not yet made stay at or below 32, because
a writer issues only at a count of 30 or less. Writebacks raise the count
only in a cycle that starts with the queue empty, when the count equals the
writes not yet made, and a cycle with a queued write never raises it. The
queue still holds at most 16, since each queued write counts twice.

Mend
----

The arbitration stays, so no netlist changes. The write stage's assertion
allows 33 with its reason beside it, as a hunk of ``eco/rtl.patch`` that the
derivative takes through the ECO copy (commit 48f9e1e). The released
``rtl/`` is unchanged. The interface (Requests that meet, and the write
count below that table) and the plan (Writeback queue) say that a stray
bids for its bank's write port and that the count stays at or below 33.

The ECO bench patch adds the case to the wbqueue run of both units
(``eco/tb.patch``, described in the testbench README, Stray beside a
writeback). With few writes outstanding, local warp 2 of quadrant 0 reads
three registers whose writebacks come back on port 1 alone, beside a stray
to another bank, and beside a stray to their own bank. At the write limit,
all 16 warps write until the count stops them, and the oldest held result
comes back beside a stray to its bank.

Bench
-----

Run sb1 is the wbqueue run with the new bench on the write stage before
48f9e1e, in a scratch copy, through the sign-off's bench check. It was made
with the bench of 3252be2 and again with that of 0145049
(``excerpts/sb1.txt``), and fails in both units on the count assertion, in
the limit case:

============ ====== ===================================================================
Unit         T      Failure
============ ====== ===================================================================
release 1.2  34,674 ``assert (count <= 6'd32)``, ``wiu_quad_write.sv`` line 259, in
                    ``u_quad0.u_write``, at the edge that ends cycle 34,676 (T+2)
``wiu5``     34,644 the same assertion, at the edge that ends cycle 34,647 (T+3)
============ ====== ===================================================================

Run sb2 is the bench of 3252be2, with the mend. Every run passes on all
three configurations that carry the change:

============= =============================== ====================
Configuration Sign-off's design and bench     Simulation, 12 runs
============= =============================== ====================
``wiu_eco``   14 of 14, 16 of 16 (12 runs)    22.3 s
``wiu5``      14 of 14, 16 of 16 (12 runs)    24.4 s
``wiu5_quad`` 14 of 14, 15 of 15 (12 runs)    23.9 s
============= =============================== ====================

The wbqueue run grows from 29,789 to 37,939 cycles in release 1.2 (37,892
in ``wiu5``). The cycles below were read in a trace outside the sign-off,
with T the cycle of the writeback on the pins. The bench checks the
readers' cycles. It cannot check the ``wc_error[1]`` pulse, which does not
reach the unit's pins, and sees the stray through STATUS only.

========================================= ============= ==========
Event                                     Release 1.2   ``wiu5``
========================================= ============= ==========
reader, writeback alone                   T+5           T+6
reader, stray to another bank beside it   T+5           T+6
reader, stray to the same bank beside it  T+6           T+7
``wc_error[1]`` pulse of each stray       T+2           T+3
count at 33, limit case                   T+2           T+3
========================================= ============= ==========

Sign-off
--------

Run se1 is the sign-off's function group of the ECO unit at 0145049, whose
netlists are release 1.2's: lock, design, bench (16 of 16, the 12 runs
included), coverage, mutants (29 of 30 and 19 of 20, survivors 16 and 98 as
in w13) and gatesim (24 of 24, the 12 runs on the synthesized and the ECO
netlists), each PASS. The ECO unit's whole run was not made again, because
its ``levels`` check needs release 1.2's partition run first and its
netlists did not change.

Both derivative levels carry the change and were signed off again by whole
runs in a clean checkout of 0145049 with ``build/`` empty (``make -j 2
signoff-wiu5_quad signoff-wiu5 own-checks-wiu5``, 8,431 s). The layouts
rebuilt equal to those of dq6 and dt6, and the figures equal dp4's and
dw2's, which ``signoff.csv`` already held:

========================= ============================ ============================
Figure                    dp5, ``wiu5_quad``           dw3, ``wiu5``
========================= ============================ ============================
Verdict                   SIGNOFF PASS, 28 checks      SIGNOFF PASS, 30 checks,
                                                       ``levels`` on dp5
Setup, hold               +20.3 ps, +8.3 ps            +66.8 ps, +3.0 ps
Power, IR (VDD, VSS)      142.2 mW, 0.84%, 0.84%       611.1 mW, 0.45%, 0.30%
Mutants caught            29 of 30, 19 of 20           28 of 30, 18 of 20
Issue rate                1.564                        1.564
========================= ============================ ============================

The top's survivors are the same four mutants as in dw2, now numbered 17,
26, 99 and 101 (25, 98 and 100 before). The own checks passed with the
same lines as at ac8053d (``excerpts/wiu5-checks-0145049.txt``), flat
timing included (+11.8 ps setup, +5.4 ps hold).

Netlists
--------

Assertions are not synthesized, so every netlist and layout should rebuild
unchanged, and did. A clean checkout of 17ab4ef (the assertion hunk in,
before the bench change) rebuilt release 1.2's 41 layouts, netlists and
hand-off views equal to ``release_1.2.sha256`` (``make
release-1.2-compare``: 41 same). Clean checkouts of bb30417, before the
mend, of 17ab4ef and of 0145049 (the whole runs' checkout) built the
derivative's files byte for byte alike (15 of 15 SHA-256 equal, the last
checked on its DEF, GDS, netlists and a view):

* ``wiu5_quad``: the synthesized, tree and routed netlists, the routed DEF,
  the GDS, the LEF and the three timing views
* ``wiu5``: the synthesized, tree and routed netlists, the routed DEF and
  the GDS
* ``wiu_eco``: the synthesized netlist

In the checkout of 17ab4ef the equivalence check proved the routed netlists of
``wiu5_quad`` and ``wiu5`` equal to the mended RTL, and the ECO netlist to
the patched RTL (``make equiv-wiu5_quad equiv-wiu5 equiv-wiu_eco``, each
EQUIVALENT). The bench change alters no RTL file.

CI
--

``make route-slack`` now reads the routed reports of ``wiu5_quad`` and
``wiu5`` beside release 1.2's, and CI runs ``signoff run --early`` on the
derivative's placed partition (``ci-early-wiu5_quad``) and on its top
(``early-wiu5``). In the checkout of 17ab4ef all five levels' routed slack
passed (``wiu5_quad`` +11.8 / +8.4 ps, ``wiu5`` +59.9 / +5.4 ps) and all
four early checks ended SIGNOFF PARTIAL with every check run passing. Each
new gate was then seen to fail on a bad input
(``excerpts/ci-derivative-gates.txt``):

================================= ======================================== ================================
Gate                              Bad input                                Result
================================= ======================================== ================================
route-slack, ``wiu5_quad``        routed report with ``wns -3.0``          FAIL, setup -3.0 ps, make exits 2
route-slack, ``wiu5``             routed report with ``hold_wns -1.0``     FAIL, hold -1.0 ps
early check, ``wiu5_quad``        writeback inputs' ``set_input_delay``    SIGNOFF FAIL, constrained: 550
                                  lines left out of its SDC                inputs with no input delay
early check, ``wiu5``             the same in the top's SDC                SIGNOFF FAIL, constrained: 2,200
                                                                           inputs with no input delay
================================= ======================================== ================================

CI passed with both gates in a clean checkout of da1e047, with an empty
home folder, in 1,522 s (routed slack of all five levels, four early
checks each SIGNOFF PARTIAL with no failure, release 1.2 comparison 15
same), and again at 1d00dde in 1,528 s.

Not done
--------

* A stray on port 1 beside an accepted writeback to its bank on port 0 is
  not driven. Port 0 wins that bank in either case.
* The reader's cycle is checked with few writes outstanding, and the limit
  case separately.
* The bench tells the derivative by its ID, so a new ID needs the bench's
  ``WRITEBACK_DELAY`` to follow.
* The limit case reaches 32 only if a warp that issues alone stops the
  count at 31 first. If a later bench change moves the launches so that it
  does not, the run fails rather than skipping the case.
