Design review
=============

The design plan was reviewed before any design work started, by working
concrete cases through it step by step. The cases covered area and pin
counts against the floorplan, budgets across the partition boundary and the
corners, the clock and power plans, and the hazards of the design itself.
Only faults that could be shown with a failing case were kept. Each fix
below is part of Rohtak-WIU design plan and Rohtak-WIU interface. A later
change to the architecture gets the same review, and its cases are added
here.

The last column names the testbench run (``+test=NAME``) or flow run that
is meant to cover each case. The results of the covering runs are recorded
in the run records.

Review of the plan
------------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 32 18

   * - Id
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covering run
   * - R1
     - high
     - A backward branch from PC 40 to 30 taken by all eight threads put
       (41, 0x00) at the head and (30, 0xFF) behind it. The code after the
       loop then issued with no threads, and the list was out of order.
       Eight forward branches that no thread took left eight empty entries,
       and a ninth overflowed the list.
     - Entries with an empty mask are dropped, and each new entry is placed
       by PC and merged with an entry of equal PC, so the head always has
       the lowest PC.
     - ``+test=lists``
   * - R2
     - high
     - In an if-else whose first path ends with a jump to the join, issuing
       the jump advanced the head onto the else path and merged the two
       before the jump had resolved. The resolution then lost threads 4
       to 7.
     - A branch neither advances nor merges the head. Its resolution turns
       (p, H) into (p+1, H and not T) and (t, T).
     - ``+test=lists``
   * - R3
     - high
     - A collector was held from cycle 5 to 7 and offered again only to the
       pick of cycle 8. Five collectors then gave at most 1.25 issues a
       cycle, and about 1.4 with one cycle saved, below the required 1.5.
     - The dispatch port is claimed at the last bank grant, the last operand
       goes from the crossbar straight into the dispatch register, and the
       collector is free for that cycle's pick. Occupancy is two cycles at
       least and latency is 7 cycles.
     - ``+test=collectors``, ``+test=latency``, ``+test=workload``
       (issue rate at least 1.5)
   * - R4
     - high
     - With one collector free, both issue slots saw a free collector and
       wrote the same one. One operation was lost and its pending bit was
       not cleared.
     - The slot with first choice, which alternates, takes the lowest free
       collector and the other slot the next one. The second slot therefore
       issues only when two are free.
     - ``+test=collectors`` (all but one collector busy, with an assertion
       against double allocation)
   * - R5
     - high
     - The first warp of a workgroup reached a barrier before its partner
       was launched (a launch takes about 32 core cycles), and the spine
       released it with only itself arrived.
     - The warp count is written before the first launch, and release waits
       until arrivals equal the count less the warps that have exited.
     - ``+test=barrier`` (barrier as first operation, partners launched
       later)
   * - R6
     - medium
     - Both slots issued a barrier in one cycle, or two exits met a
       resolution. Each ``wc_*`` output carries one event a cycle, so an
       event was lost, a count fell short and the workgroup hung.
     - Each warp has a pending bit for each event kind. One event of each
       kind is reported a cycle in round-robin order, and a warp with an
       event pending does not issue.
     - ``+test=events``
   * - R7
     - medium
     - Warp 0 writing r1 and warp 9 writing r0 both use bank 1. Dispatched
       together, their results came back in one cycle and one was dropped.
       Its pending bit was not cleared, and the warp hung.
     - The losing write waits in a 16-entry writeback queue and is made when
       its bank's write port is idle. Issue of writers is limited so that
       the queue cannot overflow (the limit was later replaced, see R12).
     - ``+test=wbqueue``, ``+test=banks``
   * - R8
     - medium
     - Run state kept in the single-port warp-table macro was still
       "running" after a core reset and unknown after power-up, and four
       exits in one cycle needed four writes to it.
     - Run state and workgroup are resettable flops. The macro holds only
       launch data, written by the configuration port.
     - ``+test=resets`` (core reset in traffic, then state read-back),
       ``+test=events`` (four exits in one cycle), four-state reset
       simulation in the sign-off run
   * - R9
     - medium
     - The hop's 300 ps input budget held the 240 ps macro clock to
       output and 25 ps of wire, but neither the 35 ps of OCV on the clock
       paths that the two ends do not share nor any skew. A 150 ps budget on
       ports from spine flops failed for the same reason.
     - ``ib_*`` inputs get 340 ps, and other spine inputs and the outputs to
       the spine 200 ps. The hop's two clock ends are held within 40 ps.
     - Flat timing script (worst slack per port and instance, before and
       after the rebudget)
   * - R10
     - medium
     - Unit outputs appeared to miss their 340 ps output delay behind
       600 ps of insertion delay.
     - None as stated, because port budgets count from the mean clock
       arrival at the registers and insertion delay cancels. The part that
       holds is fixed by a top clock tree that keeps each partition's mean
       register arrival within 30 ps of the spine's.
     - Flat timing script (mean arrival per level, unit output slack per
       instance)
   * - R11
     - low
     - 12,000 um2 of cells and 9,397 um2 of macros at 62% need 34,511 um2,
       a 185.8 um square rather than 183 um. The top's estimate of 20,000
       cells also left out about 10,000 port buffers (about 900 um2).
     - The partition outline is 186 x 186 um as an estimate, the unit about
       768 um tall, and the port buffers count in the top's area. The
       outline is fixed from the measured area at RTL freeze.
     - Floorplan check in CI (utilization and outline), and the outline
       target added at RTL freeze

Later cases
-----------

These cases were found in the plan after its review. Each applied to the
plan as reviewed, and Rohtak-WIU interface carries the fix.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 32 18

   * - Id
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covering run
   * - R12
     - high
     - With writers limited only to 32 outstanding writes, 32 loads all
       writing bank 0 return two a cycle. The queue gains one entry a cycle
       and is full after 16 cycles, while 16 writes made have let 16 more
       writers issue. The 17th conflicting pair loses a result and the warp
       hangs.
     - The write count counts each queued write twice, and a writer issues
       only at a count of 30 or less. The count then stays at or below 33
       (Rohtak-WIU design plan, Writeback queue), and the queue needs no
       more than 16 entries.
     - ``+test=wbqueue``
   * - R13
     - high
     - A barrier arrival or an exit was reported at issue while earlier
       stores of the same warp still waited in the collectors. A partner
       warp released by the barrier could then read old data.
     - Barrier and exit operations pass through the collectors in program
       order, and their events are raised when they are dispatched.
     - ``+test=barrier``, ``+test=events``
   * - R14
     - medium
     - Two staging entries per warp could not cover the three-cycle
       ``ib_free`` loop. A single warp streaming independent operations
       issued in two of every three cycles, and its ninth operation left the
       east edge 11 cycles after entering, beyond the specification's limit
       of 10.
     - Three staging entries per warp.
     - ``+test=stream``
   * - R15
     - medium
     - The 28-bit warp-table row could not hold both the start PC in units
       of four operations (28 bits) and the 8-bit launch mask, so a start
       PC above 2^22 was truncated.
     - The row holds only the 28-bit start PC. The mask travels in the
       ``LAUNCH`` write to the partition.
     - ``+test=lists`` (launch above 2^22)

Closure findings
----------------

These cases were found while the design was taken to sign-off, by runs and
by reading the design against its specification.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 32 18

   * - Id
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covering run
   * - C1
     - high
     - A lane repeated the writeback of one pending write, on both ports
       in one cycle or while the first waited in the writeback queue. The
       repeat found its register still pending, was written or queued
       again, and the write count fell twice. The count could then let a
       writer issue past the queue's 16 entries.
     - The write stage matches each incoming writeback a cycle ahead
       against port 0 of the same cycle and against the queue as it will
       stand, and drops a repeat as a stray with ``wc_error[1]``. The
       interface gives both outcomes.
     - ``+test=errors`` (both forms, in every quadrant)
   * - C2
     - medium
     - The bench's configuration transfers landed one ``cfg_clk`` cycle
       later on the netlist that the mutant check simulates than on the
       RTL, because edges of the bench's ``cfg_clk`` and ``clk`` could
       coincide, and the order of evaluation then decided the outcome.
     - The bench keeps the two clocks' edges apart and drives the
       configuration master away from the active edge.
     - all runs, on the RTL, the gate-level netlist and the mutant build
   * - C3
     - low
     - Mutants survived at both levels in the list controller, in the list
       macro's read enable and in the take arbiter (sign-off runs p5 and
       w7).
     - Better tests, not a design change. A survivor that changes no
       visible behaviour is listed as a weakness in Unit testbench, section
       Mutants.
     - the sign-off's mutant check at both levels
   * - C4
     - high
     - The top's static drop reached 3.05% on VDD and 3.12% on VSS against
       its 2% (w7). The analysis feeds a partition's current into the
       middle of each of its M6 pin straps, 18 a net. Each middle node
       therefore took about 9 mA and passed it through a narrow M7 strap to
       the mesh.
     - Each partition pin strap is cut into 5.4 um segments, VSS half a
       segment after VDD, and the top puts an M7 strap of the segment's net
       over the middle of each segment. The partition's current then
       enters at 1,404 vias a net, and the top drops 0.92% on VDD and 0.61%
       on VSS (t18).
     - the sign-off's ir check at both levels
   * - C5
     - medium
     - The top's hold repair inserted 20,168 delay cells (t13), more than
       the 15,038 cells of the top's logic. Most of them were not needed.
       The repair worked on global-route estimates, which put the clock of
       the deep registers 35 ps later than extraction at the fast corner,
       and once routed the dispatch outputs kept 40 to 60 ps of hold slack.
     - Hold is repaired on extracted routes only, which takes 5,659 delay
       cells (t18).
       The rest is set by the ports' minimum delay of 0 against the mean
       arrival. The intake registers lose the 5% derates on some 450 ps of
       clock path that they do not share with the reference register, and
       a lead of the clock large enough to cover that breaks the
       sign-off's bound of 5% of the period on port registers. The
       dispatch outputs and writeback inputs sit within a few ps either
       way at the fast corner, so moving a partition's clock trades one
       for the other (tried in t16c).
     - the top's route stage (``reports/route.rpt``) and the sign-off's
       slack check

Review of the memory clock gates
--------------------------------

This change puts a clock gate (``wiu_clock_gate``, the kit's
``ICGx1_ASAP7_75t_L``) in front of every memory clock pin. In
``wiu_rf_ram``, ``wiu_list_ram`` and ``wiu_ib_ram`` the read clock is
enabled by ``read_enable`` and the write clock by ``write_enable``, and in
``wiu_warp_ram`` the one clock is enabled by the chip enable. Every gate
takes ``scan_en`` as its test enable, and ``ren_in``, ``wen_in`` and
``ce_in`` still get the enables. That makes 72 gates in each partition and
17 in the spine. We worked eight cases through it: the enable's setup at the
gate, write hold at the macros, the list macro read path, clock tree
balance, scan shift, reset, read data after gated cycles, and the gate's
latch, drive and checks. The figures come from the kit's Liberty, the RTL,
the flow's reports of the layouts built from the change (q16 and t21), the
flat timing (f12), equivalence and own checks run on those layouts, and
release 1.0's layouts (q15, t20, f11). Pins that the reports do not list
were timed again on the routed netlists with their extracted parasitics, in
the functional mode at the slow and fast corners. The four wrappers were
also simulated with a directed test (``make memory-gates``). The sign-off
runs p10 and w11 on q16 and t21 came after the review and are recorded in
the run table.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 32 18

   * - Id
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covering run
   * - C6
     - low
     - With the enables of all 89 memory gates tied high in a copy of the
       RTL, so that every macro is clocked in every cycle as in release 1.0,
       the locked bench passed all 12 of its tests. The equivalence check
       proves the netlist equal to that same RTL. No check of the project
       could therefore tell a gate that does not close, and the saving would be
       lost unnoticed (the partition's workload power is 123.7 mW in p10
       against 328.6 mW in p9).
     - A directed test of the four wrappers checks that a read returns the
       written word, that read data hold through gated cycles, that a write
       with its enable low leaves the array, that ``scan_en`` opens both
       gates, and that a gated clock never rises with its enable and
       ``scan_en`` low or between edges of ``clk``. It is part of
       ``make checks``, and it fails on a wrapper whose gate enable is tied
       high.
     - ``make memory-gates``

These cases were worked and held:

* Enable setup at the gate. The gate's clock pin comes 62.4 to 70.6 ps
  before the macro's clock pin at the slow corner, because of the gate and
  the buffer after it, and ENA needs up to 54.8 ps of setup where
  ``wen_in`` needs 50 ps. An enable therefore loses about 72 ps. The
  deepest enable is the register file's write enable, 17 cells from
  ``u_write.arrived_reg`` through the pending lookup. It keeps 62.1 ps at
  ``u_slice0.g_bank[6]``, against 55.9 ps at ``wen_in`` in q15, where the
  same loss would have left -16.5 ps. The other enables start at registers
  a few gates back and keep 372.9 ps (list read), 124.8 ps (list write),
  176.3 ps (register file read), 237.1 ps (buffer write) and 428.6 ps
  (warp table). The buffer read enable comes from ``ib_free`` across the
  hop and keeps 66.7 ps.
* Write hold at the macros. At the fast corner the gate and its buffer add
  28.8 to 31.2 ps. Left unbalanced, they would take the worst write hold of
  q15 (8.2 ps, a list ``waddr_in``) and t20 (2.8 ps, a buffer ``waddr_in``)
  to about -23 ps and -29 ps. The tree builder starts each gated branch that
  much earlier, and the worst write hold is now 10.8 ps in the partition
  and 6.6 ps at the top (warp table ``wd_in``). Hold repair placed 7,081
  cells in the partition (6,317 in q15) and 5,362 at the top (5,659 in
  t20).
* List macro read path. List macro 3's read gate hangs on a leaf at
  209.7 ps, and with the gate (32.2 ps) and its buffer (34.5 ps) the read
  clock reaches the macro at 278.3 ps. That is 12.7 ps earlier than in q15
  and 41.7 ps after the capturing register (``entry_before``), and the path
  keeps +24.2 ps (+22.9 ps in q15). Had the gate taken the macro pin's old
  place in the tree, the pin would come about 67 ps later and q15's path
  would miss by about 47 ps. The read clock should arrive no later than
  the capturing register, which would give about +66 ps, but the path
  holds without it.
* Clock tree balance. Each gate drives one BUFx12f (72 of 72 in the
  partition, 17 of 17 at the top), which drives the macro pin with 25 to
  30 ps of slew. The memory clock pins lie -14.5 to +19.7 ps about the
  partition's mean register arrival of 281.6 ps (q15, -17.2 to +10.3 ps
  about 303.5 ps) and -11.1 to +6.3 ps about the spine's mean at the top
  (t20, -12.0 to +3.3 ps). The partition's tree came out 21.9 ps shorter,
  and in flat run f12 the partitions' mean arrival
  lies 5.0 to 12.1 ps before the spine's, within its 30 ps.
* Scan shift. In shift, ``scan_en`` opens each gate and the macros are
  clocked in every cycle as before the change. ``ren_in`` and ``wen_in``
  still decide whether they read or write. Macro outputs reach
  no chain while ``scan_en`` is high, and the scan shift simulation of both
  routed netlists passes.
* Reset. Every memory enable is qualified by a register that resets (the list
  engine's state, the collectors' requests, ``queue_valid`` and
  ``arrived``, the buffer's ``ready`` and ``intake_valid``,
  ``access_start``), so it is low from the first reset edge on. Before
  that edge an unknown enable gives an unknown gated clock in simulation,
  and in silicon a macro may be clocked, as it was in every cycle before
  the change. Nothing is taken from a macro before it has been written
  (Rohtak-WIU interface, Clocks and resets), and the four-state check of
  both levels passes.
* Read data after gated cycles. The list engine takes the macro output only
  in the cycle after its read, and the register file's operands are taken
  only where ``operand_arrive``, the registered grant, marks that cycle.
  The staging takes ``ib_op`` only with ``ib_valid``, the registered read
  enable. Its ``check`` register loads ``ib_op`` in every cycle while a
  warp's entries are empty, and the refill loads it again. The warp table's
  data are taken in the cycle after the access. No logic needs read data
  later than the cycle after the read, so holding them changes nothing.
* The gate itself. The latch holds the enable while ``clk`` is high, and
  the directed test fails on a gate model without its latch. At the fast
  corner ENA needs 24 to 30 ps of setup and -13 to -16 ps of hold, and the
  enables keep at least 115.3 ps (partition) and 83.2 ps (top) of hold. An
  ICGx1 alone on a macro's 25 fF clock pin would give 152 ps of delay and
  314 ps of slew at the slow corner, over the macro's 227 ps limit. The
  buffer after each gate is needed because the gates are kept out of
  sizing, and no later repair would mend that slew.
* Separate read and write clocks. The two clocks of one macro now arrive
  up to 21.0 ps apart (``u_slice1.g_bank[6]``). No row is read in the
  cycle in which it is written (Rohtak-WIU interface, Register file and
  banks, and likewise the buffer's pointers and the list engine's states),
  so the order of the two edges does not matter.
* Equivalence and gating checks. Both routed netlists are proved equal to
  the RTL, and a copy of the partition's netlist with one list read gate's
  ENA tied high is found not equivalent at that macro's ``rclk``. At the
  top the control rule is off, so the spine gates' freedom from glitches
  rests on the timer's gating checks. Those are part of the route stage's
  timing, which ends at +20.0 ps of setup and +6.8 ps of hold in the
  partition and +23.2 ps and +9.5 ps at the top.

Review of the launch ECO
------------------------

Release 1.2 drops a ``LAUNCH`` into a workgroup whose ``WG_COUNT`` is 0,
sets STATUS2[2] for it, and reads 0x57495502 as ID, made as an ECO on the
routed 1.1 top (Rohtak-WIU design plan, Functional ECO of release 1.1).
The review worked the patched RTL (``eco/rtl.patch``), the ECO's gates
(``flow/wiu/eco.tcl``) and the routed result of that script through these
cases: a launch in the first access after a ``WG_COUNT`` write of 0 and of
a nonzero count, a launch of a warp that is not idle into a group of count
0, a W1C of STATUS2 in the cycle in which a bit is set, a core reset and a
configuration reset during the launch access, the new flop in scan shift
and capture, and the added cells against the ``[frozen]`` table. It used a
small simulation of the patched spine, an evaluation of the 1.1 and ECO
netlists with the cells' Liberty functions over 4,000 random states of the
select, count and status registers, the netlists and DEFs before and after
the ECO, and the flow's timing of the ECO database at the slow and fast
corners. It did not run the sign-off command, a gate-level simulation of
the whole ECO netlist, DRC, LVS or IR drop. The sign-off and own-check runs
of the ECO unit came after the review and are in the run table.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 32 18

   * - Id
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covering run
   * - E1
     - low
     - ``WG_COUNT[6]`` is written 2, and a ``LAUNCH`` of warp 9 into group
       6 is accepted and acknowledged. ``rst_n`` then falls for 20 cycles
       while ``cfg_req`` stays high. As the interface says, the core makes
       the held request a second time after the reset. The reset has set
       every count to 0, so that launch is dropped, STATUS2 reads 0x4 and
       warp 9 stays idle. The interface did not say that STATUS2[2] is set
       again after a reset that clears it. In release 1.1 the warp was
       launched again instead and waited at its first barrier for good.
     - No RTL change. Rohtak-WIU interface, Clocks and resets and Requests
       that meet, now give this outcome.
     - the bench's ``+test=resets`` run (``eco/tb.patch``)
   * - E2
     - low
     - The ECO's list of touched nets had 199 entries and left out
       ``clknet_leaf_30_clk``, which gains the new flop's clock pin and a
       branch of 8 wire pieces. Against the DEFs, 134 standing nets gained
       or lost a pin, and 156 standing nets have other wires, among them
       ``clknet_leaf_27_clk`` and ``scan_en``, 222 with the new nets.
     - The record now lists clock nets with a new pin too (200 nets), and
       the plan gives both counts. The goal of 300 stands.
     - ``make eco-route`` (``reports/eco_nets.txt``), the sign-off's
       ``frozen`` figure ``nets_rerouted``
   * - E3
     - low
     - The plan said that every gate of the count path is SLVT of double
       drive. ``eco_count_nonzero`` is an AOI22 of single drive (60.1 ps of
       slew into its two loads) and ``eco_count_zero`` an LVT inverter. The
       path keeps 113.5 ps of setup slack, so only the text was wrong.
     - The plan now names both cells.
     - the flow's timing of the ECO (``reports/eco.rpt``)
   * - E4
     - low
     - Every flop of a chain drives the next from QN. Chain 3 had 445
       flops and now has 446, so ``scan_out[3]`` no longer inverts what
       ``scan_in[3]`` shifted in. The plan said only that the chain gets
       one flop longer, and 1.1 patterns of chain 3 would fail.
     - The plan and the integration notes say that chain 3 is now
       non-inverting and its patterns must be made again.
     - ``make scan-shift-wiu_eco``

These cases were worked and held:

* Launch after a count write. The count register loads at the edge that
  ends the write's finish cycle, and the next access can start only after
  the handshake's synchronizers and the core's three cycles, so a launch is
  always judged against the count just written. In the simulation a
  ``LAUNCH`` about 51 cycles after a write of 0 was dropped (STATUS2 0x4,
  warp idle), and one after a write of 3 was accepted.
* A warp that is not idle, into a group of count 0. STATUS2 read 0x5, and
  0x7 with an empty mask too, and the warp's state stayed as it was. The
  set terms of STATUS2[0] and [1] do not read the moved net. Over 16 random
  states in which 1.1 accepts the launch, every D and clock-gate enable pin
  of the ECO netlist matched the 1.1 netlist with the launch term forced to
  0 where the count is 0, STATUS2 and ``access_rdata[2:0]`` aside.
* W1C in the cycle of a set. It cannot happen, since both come from
  configuration accesses to different addresses and the core takes one at
  a time. If it could, the RTL and the ECO's gate both let the set win.
  The evaluation of 4,000 states matched the patched RTL on STATUS2[2]'s
  next state, the launch gate's enable, the barrier's launch term and
  ``access_rdata[0..2]``, with any combination of the eight select
  registers.
* Resets. STATUS2[2] is cleared with the other bits, because its gate takes
  the same core reset term as STATUS2[1]. A core reset in the finish cycle
  clears ``finish``, ``launch_valid``, the warp state and STATUS2. A
  configuration reset lets the core finish an access that it has started.
* Scan. All 446 links of chain 3 in the ECO netlist run QN to SI, with the
  new flop between STATUS2[1] and ``access_wdata[0]``, as the ECO's chain
  list says. It shares STATUS2[1]'s clock leaf and scan enable net. Hold at
  the fast corner is 17.9 ps on its SI, 21.9 ps on ``access_wdata[0]``'s SI
  and 50.4 ps on its D. With ``scan_en`` low it takes its functional next
  state.
* Frozen cells. All 31,897 standing cells other than fill keep their place
  and status, none is removed or resized, and six standing pins are wired
  anew: the two launch accept gates, ``access_wdata[0]``'s SI and the D
  pins of ``access_rdata[0..2]``. The fill was placed again (2,187 fill and
  decap cells out, 1,344 in, the same decap in total within 0.1%).
* Timing. In the flow's timing of the ECO database the count path
  (``group_count[85]`` to ``warp_state[61]``) keeps 113.5 ps of setup, the
  launch gate's enable 156.6 ps, and ``access_rdata[0..2]`` keep 92.9 to
  97.2 ps of setup and 40.2 to 48.8 ps of hold.

Review of the five-collector derivative
---------------------------------------

The derivative's plan (Rohtak-WIU design plan, Five-collector derivative)
was reviewed once before any work on it, with the requirements, the whole
plan and the released design's run records, by working cases in ordinary
operation, at limits and mode changes, and against the budgets. The
outline, channels, east-edge pin use, crossbar width, insertion delay,
partition IR drop and power estimates were recomputed and held. Four
findings were kept.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 32 18

   * - Id
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covering run
   * - D1
     - medium
     - The release 1.2 bench had never run at five collectors. Its events
       run counts cycle coincidences (two exits in one quadrant, an exit
       pair within 3 cycles of a resolution) that three collectors once
       broke (b2). A run that no longer produces its case fails bench,
       gate-level simulation and mutants alike.
     - The 1.2 bench runs at five collectors before any layout work, and
       the result is recorded. A stimulus whose case no longer arises may
       be rearranged in ``wiu5/tb.patch``, with no check removed or
       loosened and the first result kept.
     - db1, in which all twelve runs pass at the first try with no
       stimulus changed (issue rate 1.563, latency 7 cycles). The
       derivative's bench in the sign-off's bench check of both levels
       (dp1, dw1).
   * - D2
     - medium
     - CI's function checks took 807 to 939 s with the ECO unit's. The
       derivative's bench, mutants and coverage add some 700 to 850 s, and
       the flow gains two levels on the same cores, so CI would reach 26
       to 32 minutes.
     - ``make function`` runs the two units' checks side by side, each on
       four jobs, and the first CI run with the derivative is timed.
     - CI run of the landing commit, in the run table
   * - D3
     - high
     - With the top cell ``wiu``, the same ports and ID 0x57495502, a
       later release would hand off two different LEF macros, Liberty
       cells and GDS structures named ``wiu`` (229.4 x 840.6 um against
       220.8 x 806.0 um). A library that holds both keeps one, and ID
       cannot tell which unit was integrated.
     - The derivative's cells are ``wiu5_quad`` and ``wiu5``, and ID
       reads 0x57493502. The bench patch names the DUT and expects the ID.
       The integration notes give the new outline and pins.
     - db1 (the errors run reads ID, and fails on 0x57495502), the cell
       names of dq1 and dt1
   * - D4
     - high
     - A release that signs off only the derivative's levels leaves release
       1.2 unchecked, while the design counts as signed off only when one
       ``make signoff`` passes at every level. The own checks named only
       ``wiu_quad`` and ``wiu``.
     - ``make signoff`` signs off all five levels, the two units side by
       side, and runs the own checks on both units. The SHA-256 of release
       1.2's layouts, netlists and views, from the rebuild of its commit,
       are committed before any flow file changed
       (``runs/release_1.2.sha256``), and ``make signoff``, ``make
       release`` and CI compare every rebuild with them.
     - ``make release-1.2-compare``, passing on the release 1.2 rebuild
       and failing on a changed ``eco.def``; the CI comparison

Closure review
~~~~~~~~~~~~~~

Two changes were made to the derivative's sources for timing closure, and
they were reviewed against release 1.2's sources. In the first, the
partition registers ``wb_valid`` and ``wb_reg`` at its east pins
(``wb_pin_valid``, ``wb_pin_reg``) and each slice registers the mask and
data beside them (``pin_word``), so the write control and the slices take
every writeback one cycle later than in 1.2. In the second, the spine's
refill engine makes its count, pointer and credit sums from registers, and
the grant and the freed credit only select among them. The review read both
by cases: ordinary operation, the limits (queue full, write count at 30,
back-to-back writebacks on one port, both ports to one bank, a writeback on
port 1 alone, repeats and strays in adjacent cycles) and the mode changes
(core reset with a writeback in the pin register, scan shift). The doubtful
cases were then simulated, proved or taken through the partition's flow.

The writeback change is right in function. The write control gets
release 1.2's writeback stream one cycle late and otherwise unchanged,
because the repeat and stray matches (``queued_next``, ``repeated``) are
made from the pin registers, which also feed the write control's incoming
registers. The repeat and stray rules, the write count and the count's
in-flight term therefore hold as in 1.2 (at most 30 at issue, at most 32
with the last cycle's issues, and at most 16 queued writes). A port's word
register loads ``pin_word`` only in the cycle after a valid writeback on
that port. The bank write and the queue load therefore get the mask and
data of that writeback, also for writebacks in consecutive cycles on one
port and for port 1 alone. A core reset clears ``wb_pin_valid`` together
with the write control's registers. A writeback held in the pin register
is then dropped with the other outstanding writes, and one sampled at
edge 5 is taken, as in 1.2. The new registers are ordinary flops, the new
clock gate takes ``scan_en`` as its test enable, and all 550 new flops are
on the chains of the placed partition.

These cases were run in a lockstep simulation of ``wiu5_quad`` against
release 1.2's partition at five collectors, whose writeback inputs passed
through one register cleared by the partition's reset. Five seeds of
60,000 cycles filled the queue, held writers at the write count's limit,
and sent strays, repeats on both ports and in adjacent cycles, same-bank
pairs, writebacks on port 1 alone, core resets with random writebacks on
the pins, and ``scan_en`` high for four cycles. No output differed in any
cycle. A slice that loads its word register straight from the pins, or on
the raw ``wb_valid``, fails that simulation at once. The lockstep
testbench was written for the review and is not part of the repository.

The refill engine is equal to release 1.2's module in every state,
``credit_held`` included when the freed credit and the grant hit one warp.
An equivalence proof of the two modules in Yosys (``equiv_make``,
``equiv_simple``, ``equiv_induct``) proved 594 of 594 points for lanes 0, 1
and 7, and a copy that counts the credit up in that case fails on 16. The
stream run passes with no bubble. The bench passes every run but wbqueue,
whose stimulus no longer reaches 20 cycles of same-bank pairs and is to be
rearranged in ``wiu5/tb.patch``.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 32 18

   * - Id
     - Severity
     - Failing case
     - Fix or reason for none
     - Covering test or run
   * - D5
     - medium
     - The constraints raise the writeback budget from 420 to 545 ps on
       the grounds that the writeback inputs now end in flops at the pins.
       The routed partition from the reviewed sources still misses setup
       by 4.1 ps at the slow corner, from ``wb_data[475]`` to
       ``u_slice3.g_wb[1].pin_word[27]`` in the slice farthest from the
       pin. The 226 ps inside the partition are the input buffer with
       its long wire to that slice (81 ps) and a chain of four hold
       buffers (140 ps), the first slowed by that wire's slew. The same
       path keeps 63.3 ps of hold slack at the fast corner.
     - The budget must be set from the routed partition and not from the
       pin flops alone. Either the last three hold buffers come off after
       routing (60.6 ps at the slow corner, 30.3 ps of the 63.3 ps hold
       slack at the fast corner), or ``wb_*`` get a budget that leaves
       this path its 226 ps with a margin. The top's share of the hop is
       then checked again in a flat run. The second was taken, and the
       budget was derived again from the routed path at 480 ps. That
       leaves the partition 346 ps of the hop.
     - The partition's synthesis, floorplan, place, clock tree and route
       stages run from the reviewed sources, with the place stage leaving
       the chain ports out of the held port nets (the tree stage otherwise
       stops on ``scan_in[0]``). The route ended at a WNS of -4.1 ps, a
       TNS of -4.1 ps and a hold WNS of +0.6 ps, and hold of the failing
       path at the fast corner was read from the routed database. At
       480 ps, dq4 routed at +29.3 ps, and flat run f18 keeps at least
       +107.3 ps on each writeback port.
   * - D6
     - low
     - ``wb_valid`` does not end in a flop only. Each port's bit also
       enables the clock gate of ``pin_word`` in all four slices, eight
       gates in all. A gate's clock pin sits near the root of its branch,
       124.5 ps ahead of the mean register arrival from which the budgets
       count, and it needs 45.5 ps of setup where a pin flop needs 22 ps.
       At the clock tree stage four of these checks were the only failing
       paths (worst -2.8 ps on ``u_slice0.g_wb[1].u_pin_gate``, tns
       -7.9 ps). After routing they are the four worst paths after D5's,
       at +8.7 to +13.3 ps, and a budget that leaves the partition less
       time would fail on them next.
     - Clock ``pin_word`` every cycle with no gate, so that every
       writeback input ends in a flop. The word register still loads only
       on ``wb_pin_valid``, so the mask and data stay aligned. The cost is
       the clock power of 528 flops, which the power check must show, and
       the comment in the partition's constraints then holds. This was not
       taken. At the 480 ps of D5 the gate enables keep 53.8 ps in the
       partition, and the gates stay to save that clock power.
     - The clock tree and route stages as in D5 (tree stage WNS -2.8 ps,
       TNS -7.9 ps, routed +8.7 ps). The lockstep simulation with the
       pin gates always enabled showed no difference over two seeds of
       60,000 cycles. The timing of the fix was not run. ``make
       wiu5-port-slack`` on dq4 gives ``wb_valid`` 53.8 ps of partition
       slack.
   * - D7
     - medium
     - Rohtak-WIU interface describes only ``wiu`` and ``wiu_quad``, and
       it states no cycle in which a writeback is written. The derivative
       takes every writeback one cycle later, which a testbench written
       from the interface cannot know. A writeback on the pins in cycle t
       lets a reader of its register dispatch in cycle t+6 from
       ``wiu5_quad``, against t+5 in release 1.2, and a stray pulses
       ``wc_error[1]`` in cycle t+3 against t+2. A writeback sampled at
       the last edge before the partition's reset is dropped, where 1.2
       writes it. The ID table gives only 0x57495502.
     - The interface gets a section on the derivative: its cells
       ``wiu5`` and ``wiu5_quad``, five collectors and ID 0x57493502, and
       the writeback timing of both units as one rule. When its bank's
       write port is free, a writeback on the pins in cycle t is written
       at the end of cycle t+1 in ``wiu_quad`` and t+2 in ``wiu5_quad``.
       Its register stays pending until then, a reader or writer issues
       no earlier than the next cycle, and a stray's error pulse follows
       one cycle after the write cycle. The row of Requests that meet for
       a writeback and an issue in one cycle, and the reset text on
       ``wb_valid``, then point to that rule, and the derivative's reset
       text adds that a writeback held in the pin register is dropped as
       an outstanding write. This was taken in Rohtak-WIU interface,
       Writeback timing, and the ID row and the opening paragraph name the
       derivative.
     - Directed case of the lockstep simulation, with both partitions on
       the same pins. The reader left 6 cycles after the writeback from
       ``wiu5_quad`` and 5 from release 1.2, and the stray's pulse came 3
       and 2 cycles after it. ``signoff run -j 4 signoff/wiu5_quad.toml
       --only bench --out DIR`` passes 14 of 15 items. wbqueue fails on
       its same-bank pairs (16 cycles, 20 wanted), and errors and resets
       pass.
