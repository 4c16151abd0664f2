Rohtak-WIU integration
======================

The unit ``wiu`` is handed to the chip as a hard block of 220.752 x
806.016 um in ASAP7. It holds four copies of the hardened partition
``wiu_quad`` (194.40 um square, all in R0 at x = 21.168 um, ``u_quad0`` at
the north), the spine along the west edge and a 5.2 um strip of port
buffers along the east edge. This page gives what the chip needs to place,
power, clock, reset, time and test it, and how every view is rebuilt. Its
ports and registers are described in the Rohtak-WIU interface, and its
derivations in the Rohtak-WIU design plan.

Unless a figure names another run, it comes from the release 1.1 design:
flat run f12 (layouts t21 and q16, recorded in ``runs/flat_f12.rst``), the
whole sign-off runs p10 and w11, or the views that ``make handoff`` wrote
from those layouts. The release run's own record is ``runs/release_1.1.rst``.

Release 1.2
-----------

Release 1.2 changes the spine's function, as an ECO on the routed 1.1 top.
A ``LAUNCH`` into a workgroup whose ``WG_COUNT`` is 0 is dropped and sets
STATUS2[2], and ID reads 0x57495502 in place of 0x57495501 (Rohtak-WIU
interface, Configuration port). Software can tell the two releases by ID.
The ECO adds 66 cells in the spine, one of them the scan flop of STATUS2[2],
and moves, removes and resizes no cell, so pins, outline, placement and
clock tree are those of 1.1 (Rohtak-WIU design plan, Functional ECO of
release 1.1). Release 1.2 is commit 825de18. The ECO unit was signed off
by the whole run w13 and the release run w14, the partition by p10 and the
release run p12, and flat runs f14 and f15 timed both levels with the ECO
unit (``runs/eco_1.2.rst``, ``runs/release_1.2.rst``). Its figures equal
1.1's but for the top's setup (+13.8 ps), hold (+8.2 ps) and flat hold
(+6.8 ps).

===================================== =========================================================
View                                  Release 1.2
===================================== =========================================================
unit GDS, netlists, SPEF, SDC         new, from the ECO database ``build/wiu_eco/eco.odb``
unit Liberty and LEF                  written again from the ECO database. Pins and outline are
                                      unchanged
unit scan netlist and chain order     new. Chain 3 (``scan_*[3]``) holds 446 flops and no
                                      longer inverts, so its 1.1 patterns must be made again
partition views (all)                 unchanged, the partition's 1.1 sign-off stands
===================================== =========================================================

Pins
----

Every signal pin sits on the west or east edge, on M4 or M6, and the top
and bottom edges carry none. The unit routes signals on M1 to M7, and M8
and M9 hold its power mesh. The LEF blocks every layer from M1 to M9 over
the whole outline, so nothing of the chip can be routed across it.

============================================ ===== ============ =====================================
Ports                                        Edge  Layers       Placement
============================================ ===== ============ =====================================
``fe_op``, ``fe_warp``, ``fe_credit*``,      west  M4, M6       beside the spine section of each
``fe_redirect*``                                                quadrant
``clk``, ``cfg_clk``, ``rst_n``,             west  M4, M6       near mid-height, y = 391 to 415 um
``cfg_rst_n``, ``cfg_*``, ``fe_valid``,
``scan_en``
``scan_in``, ``scan_out`` (72 each)          west  M4, M6       along the whole edge
``dsp_*``, ``wb_*``, ``br_*``                east  M4, M6       in the y range of the partition slice
                                                                that drives or takes each bit
============================================ ===== ============ =====================================

The clock pins are ``clk`` at y = 398.3 um on M4 and ``cfg_clk`` at
y = 409.0 um on M6. The east edge carries 9,036 pins at about two thirds of
the M4 and M6 tracks, so the chip should bring each lane's wires straight
in at its own height. The exact pin shapes are in the LEF.

Power
-----

The supply enters from bumps on the M9 straps. M8 and M9 straps are 2.0 um
wide, VDD and VSS alternate 3 um apart, and each net repeats every 6 um.
M7 straps of 0.544 um, alternating every 2.7 um, take the current down to the spine's rails
and to the partitions. A partition's supply pins are M6 straps over its
whole area, each cut into 5.4 um segments, and over the partitions the M7
straps follow the partition's frame, with a strap of the segment's net over
the middle of every segment. Each rail has 120 bump sites of 16 um, in six columns 40 um apart in
x, with VDD at y = 13.0 + 40k um and VSS at y = 33.0 + 40k um (k = 0 to
19). ``signoff/wiu.bumps.toml`` lists every point of every M9 strap under a
pad, and these points are the sources of the sign-off's drop analysis. The
chip's bumps must sit on these sites, or the drop figures below no longer
hold. Note that the LEF's VDD and VSS pins are only the ends of the M9
straps at the north and south edges, so the connection to the bumps has to
be made by the chip's own bump cells over the straps.

The specification's static drop limit of 3% a rail (21 mV at 0.7 V) is
shared between the levels:

========= ======= ========================================= ======
Level     Share   Measured, VDD and VSS                     Run
========= ======= ========================================= ======
partition 1.0%    0.59% and 0.58%                           p10
top       2.0%    0.79% and 0.49%                           w11
========= ======= ========================================= ======

Both levels meet their shares, so the unit meets the 3% with bumps at these
sites. The sign-off run w11 took 531.7 mW for the unit on the workload run,
each partition at p10's 123.7 mW (release 1.0: 1,392 mW and 328.6 mW). Each
memory is clocked only in the cycles in which it reads or writes. The
figures rest on the memories' stand-in models and are estimates.

Clocks
------

``clk`` (1.175 GHz) and ``cfg_clk`` (at most 300 MHz) are asynchronous to each
other. Each enters at its pin and reaches its registers through the unit's
own tree. The partitions take ``clk`` at the middle of their west edge.

Every port budget counts from the mean clock arrival at the unit's
registers, so the chip should publish the unit's latency as that mean and
balance its own clock against it. Skew is the spread between the earliest
and the latest register arrival over both levels.

=========================================== ============ ============ ============
``clk`` in flat run f12                     Slow         Typical      Fast
=========================================== ============ ============ ============
mean arrival, spine registers               431.1 ps     323.9 ps     263.4 ps
mean arrival, partitions against the spine  -12.1 to     -5.9 to      -1.4 to
                                            -5.0 ps      +1.0 ps      +5.3 ps
insertion (latest register)                 490.1 ps     375.3 ps     311.1 ps
skew over both levels                       51.1 ps      43.5 ps      39.9 ps
=========================================== ============ ============ ============

The specification allows 650 ps of insertion and 120 ps of skew. The
unit's Liberty gives the same tree as ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs. At the sharpest input edge these are 383.4
and 455.8 ps for ``clk`` and 42.3 and 47.5 ps for ``cfg_clk`` at the slow
corner, and 240.9 and 291.2 ps and 26.1 and 29.6 ps at the fast corner.

Change from release 1.0
~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 gates every memory clock, which changed both trees:

=========================================== ========= ==========
Figure, slow corner                         f11 (1.0) f12 (1.1)
=========================================== ========= ==========
``clk`` mean arrival, spine registers       425.6 ps  431.1 ps
``clk`` insertion                           488.7 ps  490.1 ps
``clk`` skew over both levels               48.3 ps   51.1 ps
worst setup slack, flat                     +22.9 ps  +21.6 ps
worst hold slack, flat                      +4.8 ps   +3.3 ps
static drop, top and partition (VDD)        0.92%,    0.79%,
                                            0.68%     0.59%
=========================================== ========= ==========

Resets
------

Both resets are active low and asynchronous at the pin. Each passes a
two-flop synchronizer in its own domain, and every register resets
synchronously behind it. The constraints bound the wire from each reset
pin to its first stage to 851 ps and check no hold on it.

============= ======================== =======================================================
Reset         Minimum length           What it does alone
============= ======================== =======================================================
``rst_n``     16 ``clk`` cycles        clears every core register of the spine and the
              (13.6 ns)                partitions at the fifth ``clk`` edge after ``rst_n`` is
                                       sampled low. From then until the fifth edge after it
                                       is sampled high, ``fe_credit``, ``fe_redirect``,
                                       ``dsp_valid`` and the configuration acknowledge are
                                       low and ``fe_valid``, ``wb_valid`` and ``br_valid``
                                       are ignored. Until that fifth edge the unit works on,
                                       so outputs can still be active and inputs sampled at
                                       the first four edges can still take effect. A
                                       configuration request is held until the reset ends
``cfg_rst_n`` 4 ``cfg_clk`` cycles     returns the configuration port to idle and drops
              (13.3 ns)                ``cfg_ack``; a write that the core has taken stays
                                       applied
============= ======================== =======================================================

The core takes its first intake at the fifth ``clk`` edge after ``rst_n``
is sampled high, and the configuration port its first request at the third
``cfg_clk`` edge after ``cfg_rst_n``. The macros are not reset, and the
front end and the lanes must share the core reset.

Port budgets
------------

Each budget is the most time the chip may use outside the unit, measured
from the unit's mean register arrival. Inputs must also hold until that
arrival (minimum delay 0). Every input is timed behind a ``BUFx4`` driver
and every output into 4 fF.

================================================== ===== ========================================
Ports                                              Dir   Budget
================================================== ===== ========================================
``fe_valid``, ``fe_op``, ``fe_warp``               in    300 ps
``fe_credit*``, ``fe_redirect*``                   out   340 ps
``dsp_*``                                          out   340 ps
``wb_*``                                           in    380 ps
``br_*``                                           in    400 ps
``cfg_req``, ``cfg_write``, ``cfg_addr``,          in    1,666.5 ps of ``cfg_clk``
``cfg_wdata``
``cfg_ack``, ``cfg_rdata``                         out   1,666.5 ps of ``cfg_clk``
``scan_en``, ``scan_in``, ``scan_out``             both  30% of the period of the chain's clock
================================================== ===== ========================================

The hand-off SDC states each budget against a reference register whose
clock arrives nearest the mean at all three corners (``-reference_pin``),
so it must be read with the unit's netlist.

Configuration port
------------------

The configuration port is a four-phase handshake on ``cfg_clk``. The
master raises ``cfg_req`` with ``cfg_write``, ``cfg_addr`` and
``cfg_wdata`` stable, waits for ``cfg_ack``, drops ``cfg_req`` and waits
for ``cfg_ack`` to drop. Address and data must stay stable from the rise of
``cfg_req`` to the fall of ``cfg_ack``, and ``cfg_rdata`` is valid and
steady while ``cfg_ack`` is high. Inside, the request and the acknowledge cross between
``cfg_clk`` and ``clk`` through two-flop synchronizers, and the data
qualified by them is held across the crossing, so those paths are bounded
to one ``clk`` period with no hold check. The chip sees only ``cfg_clk``
timing at these pins. Registers and addresses are listed in the interface.

Scan
----

``scan_en`` at 1 shifts every chain. The shift constraints run both clocks
at 10 ns, and no chain mixes clocks, so no lockup latch is needed.

====================== ====================== =========== ====== ==============
Unit ports             Chains                 Clock       Chains Flops each
====================== ====================== =========== ====== ==============
``scan_*[6:0]``        the spine's own        ``clk``     7      444 to 446
``scan_*[7]``          the ``cfg_clk`` flops  ``cfg_clk`` 1      81
``scan_*[23:8]``       ``u_quad0``            ``clk``     16     1,065 to 1,066
``scan_*[39:24]``      ``u_quad1``            ``clk``     16     1,065 to 1,066
``scan_*[55:40]``      ``u_quad2``            ``clk``     16     1,065 to 1,066
``scan_*[71:56]``      ``u_quad3``            ``clk``     16     1,065 to 1,066
====================== ====================== =========== ====== ==============

The longest chain shifts in about 10.7 us at 100 MHz. Each flop feeds the
next from its inverting output, so a chain inverts its data at every
stage, and a chain with an odd number of flops inverts from end to end.
Release 1.2 puts one flop more into chain 3 (446), which then no longer
inverts. The chain order is in the ``*_scan_chains.txt`` views. On q16 and t21 every
chain was traced from its scan output back to its scan input through its
flops on the routed netlists.

Estimates
---------

Every macro (``fakeregfile_128x64``, ``fakeregfile_32x46``,
``fakeregfile_64x64`` and ``fakeram7_64x28``) has a typical Liberty view
only, which stands in at every corner with a 10% derate. Every path that
starts or ends at a macro is therefore an estimate, as are the arcs of the
Liberty views that cross one. Among them are the ``ib_*`` budget inside the
unit, the list macro read path, which was the worst setup path of release 1.0, and the
slow and fast models of both levels. The macro power is the specification's
estimate, so the power figure and the static drop are estimates too. The
macros have an abstract only, and their cells in the GDS are empty.

Known weaknesses and open items
-------------------------------

* The top's hold repair still inserts 5,362 delay cells (t21), about a
  third of the top's own cells. They sit on the intake registers, the
  buffer macros' write ports, the dispatch outputs and the partitions'
  writeback inputs, whose ports have a minimum delay of 0 against the mean
  arrival. The top's run record gives the analysis.
* The writeback inputs kept their budget of 420 ps in the rebudget, because
  the partition's repeated-writeback check runs from those pins.
* The partitions' ``wc_error`` pulses do not reach the unit's pins. The
  protocol errors show only in the sticky STATUS bits.
* The unit's constraints have no switch to leave out the port drivers, so
  the script that writes the unit's Liberty holds ``set_driving_cell`` back
  while it reads them. A switch in the constraints, as the partition has,
  would remove that workaround.
* The Liberty writer leaves out exceptions with ``-through`` or ``-to``, so
  the unit's model can be tighter than the unit on paths that such
  exceptions relax.
* The sign-off's drc check covers a fifth of each die's windows, so the
  rest of both GDS files has not been checked by the deck.
* The PDK has one set of extraction rules, so there is one SPEF a level for
  every corner, and couplings are timed as capacitance to ground.

Hand-off views
--------------

``make -j 4 handoff`` writes the views of both units from the routed
databases of both levels and their GDS: release 1.2's into
``build/handoff/`` (``make handoff-1.2``) and the five-collector
derivative's into ``build/handoff-wiu5/`` (``make handoff-wiu5``). Each
target lists its files at the end. Make redoes any stage of the flow whose
inputs have changed first, so on a fresh checkout the target runs the whole
flow. Each view can also be made by the target in the table.

=============================== ==================== ========================= =========================
View                            Release 1.2 target   Derivative target         Files
=============================== ==================== ========================= =========================
GDS, the unit's with the        ``handoff-gds``      ``handoff-wiu5-gds``      ``LEVEL.gds``
partition's GDS in its four
instances
LEF abstract                    ``handoff-lef``      ``handoff-wiu5-lef``      ``LEVEL.lef``
Liberty, slow, typical and fast ``handoff-liberty``  ``handoff-wiu5-liberty``  ``LEVEL_slow.lib``,
                                                                               ``LEVEL_typical.lib``,
                                                                               ``LEVEL_fast.lib``
routed netlist without fill,    ``handoff-netlists`` ``handoff-wiu5-netlists`` ``LEVEL.v``
decaps and taps
routed netlist with every cell  ``handoff-netlists`` ``handoff-wiu5-netlists`` ``LEVEL_physical.v``
and the supplies
scan-inserted netlist and chain ``handoff-netlists`` ``handoff-wiu5-netlists`` ``LEVEL_scan.v``,
order                                                                          ``LEVEL_scan_chains.txt``
SPEF, one extraction corner     ``handoff-spef``     ``handoff-wiu5-spef``     ``LEVEL.spef``
SDC of the functional and shift ``handoff-sdc``      ``handoff-wiu5-sdc``      ``LEVEL_func.sdc``,
modes                                                                          ``LEVEL_shift.sdc``
=============================== ==================== ========================= =========================

``LEVEL`` is ``wiu_quad`` or ``wiu`` in ``build/handoff/``, and
``wiu5_quad`` or ``wiu5`` in ``build/handoff-wiu5/``. The rest of this
section up to the derivative's views describes release 1.2's. The GDS files
are the ones that the flow streams for each level, which the sign-off's drc
and lvs checks read at both levels. On the layouts q16 and t21, p10 found
the partition's with no DRC error and LVS clean, and w11 found the unit's
LVS clean with no DRC error beyond the markers that the PDK's stock blocks
also raise. The deck ran on a fifth of each die's 10 um windows (80 of 400
and 373 of 1,863), as the sign-off draws them. The partition's LEF is the
abstract that the top was built with. Each Liberty view is written in a
session of its own corner from the functional constraints without port
drivers, and the unit's links the partition's view of the same corner. The
partition's scan-inserted netlist is the clock tree stage's, because the
chains are stitched after global placement and stitched again by clock leaf
with the clock tree. The unit's is the ECO's routed netlist, which has the
new flop in chain 3. The SDC is each level's constraints read as the
sign-off reads them, with the routed tree in place, and written out. No
view is committed.

The derivative's views
~~~~~~~~~~~~~~~~~~~~~~

The derivative's views are written by the same scripts in the same way,
from ``build/wiu5_quad/route.odb`` and ``build/wiu5/route.odb``. An ECO
stage after either route can take the route's place through
``HANDOFF_WIU5_QUAD_STAGE`` or ``HANDOFF_WIU5_STAGE``, with
``HANDOFF_WIU5_QUAD_BUILD`` or ``HANDOFF_WIU5_BUILD`` where the ECO has a
build folder of its own, as ``HANDOFF_UNIT_STAGE`` does for release 1.2's
ECO unit. The scan-inserted netlists and chain lists of both levels are
their clock tree stage's, and an ECO that changes a chain must be named in
``HANDOFF_WIU5_QUAD_SCAN_STAGE`` or ``HANDOFF_WIU5_SCAN_STAGE``. The
partition's LEF is the abstract in ``build/wiu5_quad/views/`` that the top
was built with, and on dq2 its Liberty views equal the ones there byte for
byte. The unit's GDS is the one that the derivative's flow streams, with
the partition's GDS in all four instances. No derivative layout has passed
the sign-off yet, so these views serve floorplanning only.

Every derivative view must be named ``wiu5_quad`` or ``wiu5`` and carry no
release 1.2 name, so that a library can hold both units. At the end of
``make handoff-wiu5`` the name check (``scripts/check_view_names.py``, on
its own ``make handoff-wiu5-names``) reads each view and fails if it finds
``wiu_quad`` or ``wiu`` or a name built on them, if a view is named for the
other level, or if it cannot read a view. Names are built on the design's
name where the GDS writer names via and macro cells
(``wiu5_quad_VIA_VIA12`` in the derivative's GDS) and where a Liberty view
names its library (``wiu_quad_slow``). Instance and signal names are not
read.

=============== ==================================================================
View            Names that the check reads
=============== ==================================================================
GDS             every cell and the top cell, and in the unit's GDS the
                placements of the partition cell
LEF             every ``MACRO``
Liberty         the ``library`` and every ``cell`` group
Verilog         every module and the cell of every instance
SPEF            ``*DESIGN`` and any ``*DEFINE``
SDC             ``current_design``, any ``-library`` and the Liberty files that
                ``write_sdc`` lists in its header
chain order     none, since it lists instances only, but its format is read
=============== ==================================================================

``make handoff-wiu5-names-test`` puts a release 1.2 name back into copies
of six views (the partition's LEF ``MACRO``, the unit's slow Liberty
library, the cell of ``u_quad2`` in the unit's netlist, the partition's
SPEF ``*DESIGN``, the unit's functional ``current_design`` and the
partition cell in the unit's GDS), cuts a copy of the partition's GDS
short, and passes only if the check fails on all seven
(``runs/excerpts/handoff-wiu5-names.txt``).

Five-collector derivative
-------------------------

The derivative ``wiu5`` is the unit at five collectors per partition. It
has the same ports, clocks, resets, modes, scan ports, port budgets and
register map as release 1.2, and nothing on this page above applies to it
unless this section says so. Its figures come from the layouts dq6 and dt6
of commit ac8053d and the whole runs dp4 and dw2 on them, and from flat run
f21 (``runs/wiu5_closure.rst``).

=============================== ======================== ========================
Figure                          ``wiu5``                 ``wiu`` (1.2)
=============================== ======================== ========================
unit cell, partition cell       ``wiu5``, ``wiu5_quad``  ``wiu``, ``wiu_quad``
ID                              0x57493502               0x57495502
collectors per partition        5                        3
issue rate, workload run        1.564                    1.181
writeback to register write     2 cycles                 1 cycle
=============================== ======================== ========================

A writeback on the ``wb_*`` pins in cycle T is written, and its register's
pending bit cleared, in cycle T+2, against T+1 in release 1.2, and a stray
writeback's ``wc_error[1]`` pulse comes a cycle later too (Rohtak-WIU
interface, Writeback timing). Every other cycle at the pins is release
1.2's.

Outline and pins
~~~~~~~~~~~~~~~~

==================================== ======================= ======================
Figure                               ``wiu5``                ``wiu`` (1.2)
==================================== ======================= ======================
unit outline                         229.392 x 840.576 um    220.752 x 806.016 um
partition outline                    203.04 um square        194.40 um square
partition pitch, north to south      211.20 um               202.56 um
channels                             8.16 um                 8.16 to 8.35 um
``clk``, ``cfg_clk`` pins            y = 416.4 um, M4 / M6   y = 398.3 / 409.0 um
configuration and reset pins         y = 408.3 to 432.3 um   y = 391 to 415 um
east edge pins                       9,038                   9,036
==================================== ======================= ======================

Pin sides and layers are release 1.2's. The lane pins of each quadrant
follow their partition slice at the new pitch, so they lie higher than in
1.2, counted from the south edge, by up to about 35 um in quadrant 0. The
exact shapes are in the derivative's LEF.

Power
~~~~~

The supply is connected as in release 1.2: bumps on the M9 straps, M8 and
M9 straps of 2.0 um, M7 straps down to the spine's rails and the
partitions, and each partition's supply pins as M6 straps over its whole
area. Each rail has 126 bump sites of 16 um, in six columns 40 um apart and
21 rows, listed point by point in ``signoff/wiu5.bumps.toml``, the sources
of the sign-off's drop analysis. The chip's bumps must sit on these sites.

The specification's static drop limit of 3% a rail is shared as for
release 1.2, 1% in the partition and 2% at the top:

========= ======= ========================================= ======
Level     Share   Measured, VDD and VSS                     Run
========= ======= ========================================= ======
partition 1.0%    0.84% and 0.84%                           dp4
top       2.0%    0.45% and 0.30%                           dw2
========= ======= ========================================= ======

The partition takes 142.2 mW on the workload run (dp4, release 1.2's
123.7 mW) against its 165 mW, and the unit 611.1 mW (dw2) against 700 mW. The
figures rest on the memories' stand-in models and are estimates.

Clocks
~~~~~~

``clk`` enters at its pin on the west edge, and each partition takes it at
the middle of its own west edge (y = 102.6 um of the partition, on M6). The
chip should publish the unit's latency as the mean register arrival, since
every port budget counts from it.

=========================================== ============ ============ ============
``clk`` in flat run f21                     Slow         Typical      Fast
=========================================== ============ ============ ============
mean arrival, spine registers               434.6 ps     325.8 ps     264.1 ps
mean arrival, partitions against the spine  -15.9 to     -10.1 to     -6.0 to
                                            +9.0 ps      +10.6 ps     +12.0 ps
insertion (latest register)                 513.2 ps     393.1 ps     324.9 ps
skew over both levels                       72.4 ps      62.5 ps      56.3 ps
=========================================== ============ ============ ============

Against release 1.2 (f14, slow corner: 431.1 ps mean, 490.2 ps insertion,
51.1 ps skew) the taller partitions and the longer spine add about 23 ps of
insertion. The partitions' own trees are bounded at 40 ps of skew (1.2:
50 ps), so that the port registers stay within the 42.6 ps allowed, and
the clock pins of ``u_quad0`` and ``u_quad1`` each get a buffer after the
top's tree, without which the two came 31 ps before the spine.

Scan
~~~~

The unit's scan ports and modes are release 1.2's, with longer partition
chains:

====================== ====================== =========== ====== ==============
Unit ports             Chains                 Clock       Chains Flops each
====================== ====================== =========== ====== ==============
``scan_*[6:0]``        the spine's own        ``clk``     7      444 to 445
``scan_*[7]``          the ``cfg_clk`` flops  ``cfg_clk`` 1      81
``scan_*[23:8]``       ``u_quad0``            ``clk``     16     1,218 to 1,219
``scan_*[39:24]``      ``u_quad1``            ``clk``     16     1,218 to 1,219
``scan_*[55:40]``      ``u_quad2``            ``clk``     16     1,218 to 1,219
``scan_*[71:56]``      ``u_quad3``            ``clk``     16     1,218 to 1,219
====================== ====================== =========== ====== ==============

The longest chain shifts in about 12.2 us at 100 MHz.

Estimates and open items
~~~~~~~~~~~~~~~~~~~~~~~~

The macros are release 1.2's, with a typical Liberty view only, so every
path that starts or ends at a macro, the power and the static drop are
estimates, as for release 1.2 (section Estimates).

* The top's hold repair inserts 6,873 cells (dt6) beside its 15,132
  synthesized cells. Most sit on the front-end inputs, whose intake
  registers hang behind each section's intake clock gate about 18 ps after
  the mean arrival, and on the section memories' write pins. The intake
  registers' lateness is the tree's and is not yet fixed.
* The partition's hold repair inserts 9,736 cells (dq6). The floor is the
  inputs' minimum delay of 0, the derates on the whole insertion and the
  scan chains' crossings between clock leaves (``runs/wiu5_closure.rst``).
* Three mutant survivors (partition 16, top 17 and 98) are reasoned
  unobservable but not proved (``runs/wiu5_mutants.rst``).
* The release 1.2 items of Known weaknesses and open items apply to the
  derivative too, but for the writeback inputs, whose budget is now set
  from their pin registers.
* Release 2.0 has not been made. The derivative's views come from the
  layouts dq6 and dt6, but no ``make release`` has run on them.
