Design review
=============

The plan was reviewed before any design work started. The review worked
concrete cases through it step by step (area and pin counts against the
floorplan, budgets across the partition boundary and the corners, the clock
and power plans, and the design's own hazards) and kept only the faults it
could show with a failing case. Every fix below is part of the design plan
and the interface specification. A later change to the architecture gets
the same review, and its cases are added here.

The last column names the testbench run (``+test=NAME``) or flow run that
covers each case. It is the plan for that case, and the results of the
covering runs are recorded in the run records.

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
       wrote the same one. One operation was lost and its pending bit never
       cleared.
     - The slot with first choice, which alternates, takes the lowest free
       collector and the other slot the next one, so the second slot issues
       only when two are free.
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
       together, their results came back in one cycle, one was dropped, its
       pending bit never cleared and the warp hung.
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
       holds is fixed: the top's tree keeps each partition's mean register
       arrival within 30 ps of the spine's.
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

The following cases were found in the plan after its review. Each held for
the plan as reviewed, and the interface specification carries the fix.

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
       only at a count of 30 or less. The count then never exceeds 32, so
       the queue never needs more than 16 entries.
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
