Launch ECO of release 1.1
=========================

Release 1.2 drops a ``LAUNCH`` into a workgroup whose ``WG_COUNT`` is 0,
sets STATUS2[2] for it and reads 0x57495502 as ID. We made the change as
an ECO on the routed 1.1 top ``build/wiu/route.odb`` (layout t21, rebuilt
as t22 by the 1.1 release), as the Rohtak-WIU design plan describes in
Functional ECO of release 1.1. The partition is untouched: q16's database,
GDS and views, and its sign-off p10 and release run p11, stand.

Rounds
------

The first round (e1) used LVT gates of single drive for the count path,
with an inverter after the last multiplexer level. The flow's timing after
the route missed setup by 22.1 ps (TNS -80.0 ps), on paths from the count
registers through the new gates and the barrier's launch tree into
``warp_state``::

   group_count[85]/QN      108.0   573.7
   eco_count_low_12/Y       91.8   665.4   AND4x1, 7.8 fF of wire to the AO33
   eco_zero_16_6/Y          51.3   716.7
   eco_zero_17_3/Y          36.3   753.0
   eco_zero_18_1/Y          42.4   795.4
   eco_count_zero/Y         61.4   856.8
   eco_count_nonzero/Y      36.6   893.4
   eco_launch_write/Y       40.7   934.1
   ... barrier launch tree ...
   warp_state[61]/D               1251.1   required 1229.0, slack -22.1

The count registers sit across the spine, so the first gate drives a long
wire, and the path has seven levels where the warp-state multiplexer of the
busy check beside it has six. The second round (e2, kept) made the count
path's gates SLVT and of double drive and folded the inverter into the last
level (an AOI22 that gives "count nonzero"). The count path then keeps
113.5 ps, and the worst setup and hold of the whole top are those of 1.1.
Its frozen check first failed on a net and a cell of one name, which
Verilog does not allow, so the new nets take the suffix ``_net``.

======= ================================= ======== ======== ======== ===== ======= ===========
Round   Change                            WNS (ps) TNS (ps) Hold     Cells Nets    DRC after
                                                            (ps)     added touched route
======= ================================= ======== ======== ======== ===== ======= ===========
t22     the 1.1 top, before               +23.2    0        +9.5     --    --      0
e1      LVT gates of single drive         -22.1    -80.0    +10.0    66    199     0
e2      SLVT count path, AOI22 last level +23.2    0        +10.0    66    200     0
======= ================================= ======== ======== ======== ===== ======= ===========

These are the flow's timing (slow corner setup, fast corner hold, extracted
wires). Legalization moved 11 of the new cells by up to 11.4 um from their
starting points, because the spine is full near the count registers, and
the incremental detailed route took 10 s with no violation left. ``make
eco-route`` takes about two minutes in all.

Sign-off of the ECO
-------------------

The whole run w13 (``signoff run -j 8 signoff/wiu_eco.toml --record``, 2,510
s) ended SIGNOFF PASS with 31 checks, ``frozen``, ``goals`` and ``levels``
among them, and wrote its figures to ``runs/signoff.csv``. The bench and the
mutants ran on the bench patch as it stood before the resets run's check
was added to it (the release run has both). Against w11, the 1.1 top:

=================================== ============= =============
Figure                              w11 (1.1)     w13 (1.2)
=================================== ============= =============
setup, func, slow corner            +13.5 ps      +13.8 ps
hold, func, fast corner             +7.3 ps       +8.2 ps
power, workload run                 531.7 mW      531.7 mW
static drop, VDD and VSS            0.79%, 0.49%  0.79%, 0.49%
synthesized cells                   15,041        15,104
cell area                           3,547.9 um2   3,555.6 um2
timed endpoints                     34,470        34,474
mutants caught, all and control     29/30, 19/20  29/30, 19/20
=================================== ============= =============

Each worst path of w11's slack check, in every mode and corner, is the
worst path of w13 too, within 1.2 ps of its w11 slack, except the fast
corner's hold. There w11's worst path (``access_wdata[18]`` into the warp
table's ``wd_in[18]``) gained 7.3 ps in the flow's timing (9.5 to 16.8 ps),
because ``access_wdata[18]`` now drives two more gates, and w13's worst
hold (+8.2 ps) is the neighbouring bit 27. The mutant draw gained one
mutant in the patch (``request_zero`` stuck at 0), which the errors run
catches. The survivors are those of w11 (16, and 97 now numbered 98).
``excerpts/w13.txt`` holds the summary lines and the slack items against
w11.

Its ``frozen`` check compared e2 with the 1.1 top's route DEF:

============== ===== ====== ===========================================================
Figure         Goal  w13    Note
============== ===== ====== ===========================================================
cells added    76    66     the patch's cells, no hold cell needed
cells removed  0     0
cells resized  0     0
cells moved    0     0
nets rerouted  300   222    200 with a new or moved pin and 22 that the router moved
============== ===== ====== ===========================================================

Bench
-----

The patched bench passes all 12 runs on the patched RTL (design 14 of 14,
bench 16 of 16, in w13 and in the sign-off's bench check on the final
patch). On the 1.1 RTL with only ``eco/tb.patch`` applied, the errors,
resets and cfgreset runs fail, each first on the ID::

   errors:   BENCH FAIL ID: register 00 reads 57495501, expected 57495502
   resets:   BENCH FAIL first access after the configuration reset: register 00 reads 57495501, expected 57495502
   cfgreset: BENCH FAIL request held through a configuration reset: register 00 reads 57495501, expected 57495502

With the ID check left out in a scratch copy, the new checks fail on the
1.1 RTL themselves, because 1.1 launches the warp::

   errors:   BENCH FAIL cycle 21610: redirect for warp 17, which was never launched
   resets:   BENCH FAIL cycle 9078: redirect for warp 45, which was never launched

The errors run grew from 21,548 to 27,733 cycles and the resets run from
11,996 to 12,709. All 12 runs take about 20 to 26 s of simulation, and the
workload run is unchanged (10,218 cycles, issue rate 1.181).

Equivalence and own checks
--------------------------

The ECO netlist was proved equal to the patched RTL by the equivalence
tool (``make equiv-wiu_eco``, under a minute), and by the sign-off's equiv
and rtl checks in w13. The same proof against the 1.1 RTL found the
difference (``make equiv-wiu_eco-unpatched``): the read data output
``cfg_rdata[0]`` differs (the ID) and the new register has no partner. That target passes
only on a difference, and it failed as it should on the 1.1 netlist
against the 1.1 RTL, which are equal. With hints from the 1.1 synthesis the
proof against the patched RTL ended undecided after seven minutes, so the
hints now come from the patched RTL's synthesis. The tools' lines are in
``tools/excerpts/eco_equivalence.txt``.

The own checks passed on the ECO unit:

* scan shift of all 72 chains through the ECO netlist with the partition's
  routed netlist. Chain 3 holds 446 flops and no longer inverts, as the
  chain list that the ECO writes says.
* the four-state check on the patched RTL.
* flat run f14 (``runs/flat_f14.rst``): +21.6 ps setup, +6.8 ps hold,
  insertion 490.2 ps, skew 51.1 ps, partitions 5.0 to 12.1 ps before the
  spine. f12 gave +3.3 ps of hold, on ``scan_out[2]`` against its
  reference register. With one flop more at the top the register nearest
  the mean arrival, which the output budget counts from, is another one, and
  that path keeps more, so the worst hold is now inside a partition.
* the targets script on f14 and the ECO's DEF and netlist.
