Clock tree and hold repair of the five-collector derivative
===========================================================

In the second pass of ``wiu5`` (partition dq2, top dt2), hold repair added
8,405 cells in the partition and 7,145 at the top, where the synthesized
netlist has 15,119 cells. Almost none of them mend skew between registers.
They pay for the ports' minimum budgets, scan shift and macro pins.
The figures come from the run's databases and reports, timed again with
``make wiu5-hold-classes`` (scripts ``hold_classes.tcl`` and
``hold_table.py``). Timing is the flow's (5% derates, 8 ps hold and 25 ps
setup uncertainty, 5 ps hold margin, estimated wires at the tree, extracted
wires after routing).

Hold before repair is timed on the clock-tree database with every cell named
``hold*`` removed. In the partition those are the 5,775 cells of the tree
stage's hold repair and 338 that its setup repair added. What remains is
the tree as built, with setup repair done. The top repairs hold only
after detailed routing, so its clock-tree database holds 56 such cells, all
from setup repair. The top's estimate (1,172 endpoints under the margin,
worst -51.3 ps) is close to what the routed repair found on extracted wires
(1,120 endpoints, worst -78.6 ps).

Hold endpoints by group and cause
---------------------------------

Each endpoint under the margin at the fast corner gets the first cause that
fits, in this order:

* Scan shift. The endpoint is a scan input (the flow leaves ``scan_en``
  free), split by whether the launching flop hangs on the same clock leaf.
* Input or output minimum budget. The path starts or ends at a port, whose
  ``-min`` budget is 0 from the mean register arrival.
* Macro or partition pin. The path ends at a macro's data pin or starts at
  one.
* Clock-gate branch or skew. The path would meet the margin at zero skew,
  with the launch and capture behind different clock gates or not.
* Short path. Everything else.

Skew in the tables is the capture clock's late arrival minus the launch
clock's early arrival, so it holds the 5% derates on the part of the tree
that the two do not share.

.. list-table:: Partition (dq2, clock-tree database, 6,113 hold cells removed), endpoints under 5 ps
   :header-rows: 1

   * - Register group
     - Input minimum
     - Scan input port
     - Scan shift, other leaf
     - Macro pin
     - All
   * - staging
     - 2,211
     - 7
     - 287
     -
     - 2,505
   * - slice writeback (``g_wb``)
     - 524
     -
     - 39
     -
     - 563
   * - slice collectors
     -
     -
     - 329
     -
     - 329
   * - slice queues
     -
     -
     - 262
     -
     - 262
   * - register-file macros
     -
     -
     -
     - 248
     - 248
   * - list engine
     - 59
     - 5
     - 63
     -
     - 127
   * - slice port registers
     -
     -
     - 64
     -
     - 64
   * - collector, slice control, scoreboard, writeback queue, events, issue
     -
     - 4
     - 53
     -
     - 57
   * - all
     - 2,794
     - 16
     - 1,097
     - 248
     - 4,155

.. list-table:: Partition, by cause
   :header-rows: 1

   * - Cause
     - Endpoints
     - Worst (ps)
     - Mean skew (ps)
     - Capture against mean (ps)
     - Sum of shortfalls (ps)
   * - input minimum budget
     - 2,794
     - -31.3
     - +24.6
     - +12.2
     - 35,868
   * - scan input port
     - 16
     - -43.5
     - +24.9
     - +13.4
     - 701
   * - scan shift, other leaf
     - 1,097
     - -18.4
     - +28.1
     - +14.0
     - 5,784
   * - macro pin
     - 248
     - -12.3
     - +30.1
     - +15.6
     - 1,264

No register-to-register path in the partition misses hold through skew
alone, and none is a plain short path. The tree itself is balanced. Port
registers and the other registers lie within -11.6 to +10.2 ps of the mean
at the fast corner, and gated and ungated registers differ by 1.7 ps on
average. The whole cost comes from three places:

* The broadcast inputs ``ib_op*`` (126 ports) reach 2,211 staging entries,
  each 4.4 ps short on average, and ``wb_data*`` reaches 509 writeback
  words (20.8 ps short on average). These two families account for 78% of
  the shortfall.
* Every scan shift miss is at a change of clock leaf. The 16 chains of 1,184
  flops cross 1,288 leaves, and almost every crossing misses by about 5 ps.
* The register files' write data from the ``g_wb`` words.

.. list-table:: Top (dt2, clock-tree database, 56 hold cells removed), endpoints under 5 ps
   :header-rows: 1

   * - Register group
     - Input minimum
     - Partition pin
     - Scan input port
     - Scan shift, other leaf
     - Macro pin
     - Skew
     - All
   * - spine sections (intake registers)
     - 561
     - 7
     - 4
     - 11
     -
     -
     - 583
   * - section buffer memories
     -
     -
     -
     -
     - 537
     -
     - 537
   * - shared table memory
     -
     -
     -
     -
     - 29
     -
     - 29
   * - configuration port, barrier, control
     - 16
     -
     - 3
     - 3
     -
     - 1
     - 23
   * - all
     - 577
     - 7
     - 7
     - 14
     - 566
     - 1
     - 1,172

.. list-table:: Top, by cause
   :header-rows: 1

   * - Cause
     - Endpoints
     - Worst (ps)
     - Mean skew (ps)
     - Capture against mean (ps)
     - Sum of shortfalls (ps)
   * - input minimum budget
     - 577
     - -51.3
     - +40.9
     - +15.3
     - 27,849
   * - macro pin
     - 566
     - -40.7
     - +30.0
     - +12.7
     - 5,898
   * - scan shift and scan input
     - 21
     - -39.2
     - --
     - --
     - 281
   * - partition pin and skew
     - 8
     - -4.9
     - --
     - --
     - 46

At the top, 561 of the input misses are the front-end ports ``fe_op*`` and
``fe_warp*``, each wired to one intake register in a spine section. Those
registers sit behind the sections' ``u_intake_gate`` clock gates at a tree
depth of 15 to 17 buffers, and the worst of them are clocked 28.7 ps after
the mean::

    u_spine.g_section[3].u_section.g_buffer[1].u_buffer.intake_op[37]$_DFF_P_/D
      from fe_op[485]  slack -51.3  launch 273.6  capture 321.3  data 10.2

Their data path is only 10.7 ps on average, so each needs about 48 ps of
delay, which is 82% of the top's shortfall. The section buffers' write data
(505 ``wdata_in`` pins) make up the rest. The partition pins cost almost
nothing (7 endpoints).

What sets the floor
~~~~~~~~~~~~~~~~~~~

Port budgets count from the register that is clocked nearest the mean, and a
hold check takes that register's early arrival against the capture
register's late arrival. Because the reference pin and the capture register
share no path for reconvergence credit, the derates apply to the whole
insertion. At the fast corner this is 12.5 ps below the mean for the
reference (169.2 ps against 181.7 ps) and about 12 ps above it for a capture
register at the mean. With the specification's minimum budget of 0 ns on
every port (``input_ns = [0.0, ...]``), each input path therefore needs
about 24 ps of derate spread, 8 ps of uncertainty, the flop's hold time and
the 5 ps margin, or roughly 40 ps of data delay. That is a floor no tree can
remove. It can only be met with fewer cells, as proposed below. The scan
shift paths have a floor of the same kind, since a flop's Q wired straight to
its neighbour's SI is a few picoseconds long, and two different leaves give
no reconvergence credit below their common buffer.

Loss of setup at the clock tree
-------------------------------

dq2 placed at -5.6 ps and came out of the tree stage at -45.7 ps, on the
same path from ``wb_reg`` into the writeback queue and with the same 420 ps
input budget. The placed report times it with ideal clocks. After the tree,
the budget counts from the reference register
``u_slice3.g_port[0].g_operand[0].operand[11]``::

    placed:  0.0  clock network delay (ideal)
           420.0  input external delay             data at D 803.5
           851.0  capture clock (ideal)            required 798.0   slack -5.6
    tree:  327.8  u_slice3.g_port[0]...operand[11]$_DFF_P_/CLK   (late)
           747.8  input external delay             data at D 1126.3
          1127.9  u_write.queued[1]$_DFF_P_/CLK    (early)
             0.0  clock reconvergence pessimism    required 1080.6  slack -45.7

The capture register is clocked 50.9 ps before the reference. Only 4.3 ps of
that is real skew. At their midpoints the two are 303.5 ps and 299.2 ps
against a mean of 301.0 ps at the slow corner. The other 46.6 ps is the
late derate on the reference's full insertion and the early derate on the
capture's, with no reconvergence credit. The data path became 5.0 ps
shorter and the setup time 5.7 ps smaller, so the net loss is 40.1 ps.
Nothing in the tree moved these registers apart. A port path loses about
15% of the insertion delay at the slow corner whenever the clocks are
propagated, and the flow's allowance of -42.5 ps at placement covers that
only when placement ends well above it.

Port registers' clock arrival
-----------------------------

Sign-off of the first pass (dp1) found
``u_slice3.g_port[1].g_operand[0].operand[18]`` at 349.6 ps against a mean
of 301.4 ps at the slow corner, 48.2 ps late against the 42.6 ps allowed.
dq2 holds 7,877 port registers by the same definition (registers that a data
port reaches, or that reach an output).

.. list-table:: Port registers in dq2, midpoint arrival against the mean of all registers (ps)
   :header-rows: 1

   * - Database, corner
     - Mean arrival
     - Earliest
     - Mean
     - Latest
     - Over 42.6
   * - clock tree, fast
     - 181.7
     - -11.6
     - -0.6
     - +8.6
     - 0
   * - clock tree, slow
     - 301.0
     - -13.7
     - -0.5
     - +9.0
     - 0
   * - route, fast
     - 176.0
     - -12.9
     - -1.7
     - +25.1
     - 0
   * - route, slow
     - 291.1
     - -20.3
     - -2.2
     - +36.1
     - 0

In dq2 the register of the dp1 failure is at +1.6 ps at the slow corner. Its
clock gate, ``u_slice3.g_port[1].u_dispatch_gate``, stands at x = 145 um
and drives seven leaves from x = 104 um to x = 196 um. The east leaves, with
most of the port registers beside the dispatch pins, arrive at +0.1 to
+4.3 ps after routing, while the two west leaves arrive at +11.3 and
+12.3 ps. The latest port registers in dq2 show the same pattern more
strongly. Seven words of ``u_slice2.g_wb[1]`` hang on
``clkbuf_leaf_0_u_slice2__03142_`` at x = 111 um, 61 um west of their gate
(x = 167 um) and of the branch's root buffer, and they spread over 31 um of
height. They are estimated at +3.7 ps at the tree and extracted at +36.1 ps
after routing. A leaf that sits far from its gate comes out late once the
clock is routed, and the estimates at the tree do not show it. dq1's
databases are not kept, and the tree of the dp1 register could not be read.
The tail it shows, 48.2 ps with 5 ps to spare at dq2's tree, fits this
mechanism.

Proposed changes
----------------

None of these changes has been run. The effects are estimates from the
figures above.

.. list-table::
   :header-rows: 1

   * - Change
     - Expected effect
   * - Repair hold on the trunk of the broadcast inputs before the loads.
       After ``buffer_ports`` at placement, replace each ``ib_op*`` and
       ``wb_data*`` input buffer with a delay cell (``replace_cell`` to
       ``HB2xp67_ASAP7_75t_L``, let in for that step as the top does with
       ``design(hold_cells)``).
     - Clears most of 2,735 partition endpoints with about 190 cells instead
       of one or more per load, since the loads are short by 4 to 21 ps.
       The setup cost on these inputs was not checked.
   * - Stitch each chain's clock-leaf groups in order of arrival, latest
       first (``serpentine`` sorted by the mean leaf arrival instead of mean
       x in ``scan_stitch``, run after the tree as now).
     - Each leaf crossing goes from a later to an earlier leaf, so the
       capture skew changes sign for most of the 1,097 partition shift
       misses (about 5.8 ns of shortfall). Wire length of the chains grows.
   * - Top: bring the intake gates' branches forward. Place each
       ``u_intake_gate`` beside its section's trunk buffer and let the
       tree drive it with ``ICGx2_ASAP7_75t_L``, so that its branch loses
       one or two levels.
     - The 561 intake registers move from +23 ps toward the mean, which
       roughly halves their shortfall of about 48 ps each (27.8 ns in all,
       82% of the top's).
   * - Partition: route the clock where it is estimated. Set
       ``design(min_clock_layer) M5`` in ``flow/wiu5_quad/setup.tcl``, or
       estimate with ``set_wire_rc -clock -layer M4``.
     - The far leaves' lateness shows at the tree, where repair can still
       react. The route tail (+36.1 ps) should come back near the tree's
       +9 ps. Not checked against routing congestion.
   * - Partition: bound the leaves' spread with
       ``clock_tree_synthesis ... -sink_clustering_enable
       -sink_clustering_max_diameter 20``.
     - Leaves like ``clkbuf_leaf_0_u_slice2__03142_`` (31 um of height)
       split. The 61 um trunk from the gate remains, so this helps less than
       the routing layer.
   * - Time port paths at placement against the tree's derates. Add the
       insertion's derate spread (about 47 ps at the slow corner) to the
       ``-max`` port budgets in the flow mode alone, before
       ``clock_tree_built``.
     - Placement repairs the ``wb_reg`` paths for what the tree takes, so
       the 40 ps loss of dq2 shows up at placement.

The input minimum budgets (0 ns by the specification), the derate spread on
the insertion and the register files' hold requirement are floors. The
partition's 2,794 input endpoints and the top's 577 will always need delay,
and the changes above only make that delay cheaper.

Not done or not checked
-----------------------

* The placed database was not given a fresh tree. The tree database with
  its hold cells removed was used instead, which keeps the setup repair's
  other changes.
* The top's hold before repair is timed with placement estimates, not on
  extracted wires, which repair used.
* The dp1 outlier's clock path was not read, because dq1's databases are
  not kept.
* None of the proposed changes was run.
