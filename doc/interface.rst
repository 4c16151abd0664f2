Rohtak-WIU interface
====================

Rohtak-WIU takes decoded operations from the front end of a shader core,
keeps a reconvergence list for each warp, checks register dependences,
reads operands from its register file and dispatches up to two operations a
cycle in each of its four quadrants. This specification defines what can be
seen at the ports of the unit ``wiu`` and of its partition ``wiu_quad``, and
the testbench is written from it. The five-collector derivative ``wiu5``
(partition ``wiu5_quad``) has the same ports, register map and behaviour,
with two differences: ID (0x57493502, below) and the cycle in which a
writeback takes effect (Writeback timing).

A warp has eight threads. The unit runs 64 warps, 16 in each quadrant, and
global warp ``w`` is local warp ``w[3:0]`` of quadrant ``w[5:4]``. Local
warps 0 to 7 of a quadrant use its instruction buffer 0, and local warps 8
to 15 use its buffer 1. Instruction buffer ``i`` of the unit (0 to 7) is
therefore buffer ``i % 2`` of quadrant ``i / 2`` and holds global warps
``8i`` to ``8i+7``. A PC is 30 bits wide, counts operations and wraps
from 2^30 - 1 to 0.

Clocks and resets
-----------------

============= ===== ============================================================
Port          Dir   Description
============= ===== ============================================================
``clk``       in    core clock, 1.175 GHz (0.851 ns)
``cfg_clk``   in    configuration clock, at most 300 MHz (3.333 ns), asynchronous to ``clk``
``rst_n``     in    core reset, active low, asynchronous at the pin
``cfg_rst_n`` in    configuration reset, active low, asynchronous at the pin
============= ===== ============================================================

The configuration handshake does not depend on the ratio of the two clocks.

Each reset passes a two-flop synchronizer in its clock domain. The core
reset then reaches the spine logic and the four partitions through two more
register stages, so all core registers leave reset in the same cycle. All
registers reset synchronously.

The rising edges of ``clk`` are numbered from edge 1, the first edge that
samples ``rst_n`` high. The core is out of reset for the update at edge 5.
The first intake that the unit accepts is the one sampled at edge 5, and
partition outputs can first be valid after that edge. The edges of
``cfg_clk`` are numbered in the same way from the first that samples
``cfg_rst_n`` high, and the first request sampled at edge 3 is taken.

Numbering the edges likewise from the first that samples ``rst_n`` low, the
core registers are reset at edge 5. Until then the unit works on, so
outputs can still be active and inputs sampled at edges 1 to 4 can still
take effect. From edge 5 until edge 5 after the release, the outputs are low
and the inputs are ignored.

========== ======================================= ===============================================
Reset      Minimum length                          What it clears
========== ======================================= ===============================================
rst_n      16 cycles of ``clk`` (13.6 ns)          every core register in the spine and the
                                                   partitions: buffers' pointers, staging, lists,
                                                   scoreboard, collectors, queues, warp run state,
                                                   workgroup counts, status bits, the core side of
                                                   the configuration handshake
cfg_rst_n  4 cycles of ``cfg_clk`` (13.3 ns)       the configuration side of the handshake and
                                                   the request, address and data registers
========== ======================================= ===============================================

The macros are not reset. The register file and the warp table keep their
contents through a core reset. Registers and ``WARP_PC`` read back their
last values, and a launch uses ``WARP_PC`` without a new write. The list
entries beyond the second and the instruction buffer entries are not used
until they have been written again. A register that has not been written
since power-up reads an undefined value.

A core reset alone has these effects:

* All warps return to idle, the instruction buffers, staging and collectors
  are emptied, the scoreboard is cleared and all outstanding writes and
  branch resolutions are dropped.
* ``fe_credit``, ``fe_redirect``, ``dsp_valid`` and the configuration
  acknowledge are held low, and ``fe_valid``, ``wb_valid`` and ``br_valid``
  are ignored, from edge 5 after ``rst_n`` falls until edge 5 after it
  rises (numbered as above).
* A configuration request that arrives during the reset is not acknowledged
  until the core is out of reset, and the access is then made. A request
  that the core acknowledged before the reset and that the master has not
  yet dropped is made a second time. Because each ``WG_COUNT`` is then 0,
  a ``LAUNCH`` made a second time is dropped and sets STATUS2[2].

The front end and the lanes share the core reset. After the reset the front
end holds eight credits for each warp, and no warp is fetched until its
first redirect.

A configuration reset alone returns the configuration port to idle and
drops ``cfg_ack``. A write that the core has already taken stays applied,
and the core finishes an access that it has started. A new request is taken
only after the core has seen the old one end. A request that the master
keeps through a configuration reset is taken again after it, and the access
is made a second time, as after a core reset. A ``LAUNCH`` made again is
dropped with STATUS2[0].

Front-end link
--------------

==================== ======= ===== ===================================================
Port                 Width   Dir   Description
==================== ======= ===== ===================================================
``fe_valid``         8       in    lane ``i`` carries an operation this cycle
``fe_op``            8 x 64  in    decoded operation of lane ``i`` at ``[64i+63:64i]``
``fe_warp``          8 x 6   in    global warp of lane ``i`` at ``[6i+5:6i]``
``fe_credit``        8       out   one credit returned on lane ``i``
``fe_credit_warp``   8 x 6   out   global warp of that credit
``fe_redirect``      4       out   quadrant ``q`` reports a new fetch PC
``fe_redirect_warp`` 4 x 6   out   global warp at ``[6q+5:6q]``
``fe_redirect_pc``   4 x 30  out   new PC at ``[30q+29:30q]``
==================== ======= ===== ===================================================

Lane ``i`` carries only warps of instruction buffer ``i``, which means
that ``fe_warp[6i+5:6i+3]`` must equal ``i``. Two operations of one cycle
then cannot meet on one buffer's write port.

The front end holds eight credits per warp, one for each entry of the warp's
instruction buffer. It spends one for each operation it sends and gets one
back on ``fe_credit`` whenever the unit reads an operation of that warp out
of the buffer. At most one credit returns on each lane in a cycle.

The front end fetches a warp sequentially from the PC of its last redirect.
It stops after it has sent a branch or an exit and resumes only at the next
redirect. The instruction buffers therefore hold no wrong-path
operations, and nothing is flushed. Barrier operations do not stop fetch.
The front end sends nothing for a warp before its first redirect. An
operation that arrives for a warp that is not running is buffered like
any other and waits for the warp's launch.

A redirect is sent when a warp is launched, when a branch resolves, and when
an exit leaves threads of the warp on other paths. Its PC is the head of the
warp's reconvergence list. The time from a launch, resolution or exit to its
redirect is not fixed, because placements wait in turn for the partition's
one list engine. It is at most 372 cycles, from a resolution on ``br_*`` in
cycle T to ``fe_redirect`` in cycle T+372, when all 16 warps of the
partition place into full lists (Rohtak-WIU design plan, Function).

Decoded operation
-----------------

=========== ====================================================
Bits        Field
=========== ====================================================
``[63:58]`` destination register
``[57:52]`` source register 0
``[51:46]`` source register 1
``[45:40]`` source register 2
``[39]``    writes the destination
``[38]``    source 2 valid
``[37]``    source 1 valid
``[36]``    source 0 valid
``[35:34]`` control kind: 0 plain, 1 branch, 2 barrier, 3 exit
``[33:0]``  payload, read only by the lanes
=========== ====================================================

All kinds are dispatched to the lanes, and any kind may read sources and
write a destination.

The dispatched operation is the decoded word with the fields of sources 0
and 1, bits ``[57:46]``, replaced:

=========== ===============================================
Bits        Field
=========== ===============================================
``[57:54]`` local warp
``[53:46]`` active thread mask, bit ``t`` for thread ``t``
=========== ===============================================

All other bits are passed unchanged.

Dispatch, writeback and branch ports
------------------------------------

The unit's east ports are the four partitions' ports side by side, quadrant
``q`` taking the slices below at index ``q``. Within a partition, dispatch
and writeback ports are numbered ``p`` = 0 and 1.

=============== ========== ===== ============================================================
Unit port       Per quad   Dir   Description
=============== ========== ===== ============================================================
``dsp_valid``   2          out   port ``p`` dispatches an operation
``dsp_op``      2 x 64     out   dispatched operation
``dsp_operand`` 2 x 768    out   source ``s`` lane ``l`` at ``[768p + 256s + 32l + 31 : ...]``
``wb_valid``    2          in    writeback on port ``p``
``wb_reg``      2 x 10     in    ``{local warp[3:0], register[5:0]}``
``wb_mask``     2 x 8      in    lanes written
``wb_data``     2 x 256    in    lane ``l`` at ``[256p + 32l + 31 : 256p + 32l]``
``br_valid``    1          in    a branch has resolved
``br_warp``     4          in    local warp
``br_taken``    8          in    taken mask T
``br_target``   30         in    target PC t
=============== ========== ===== ============================================================

An operand whose source is not valid is all zeros. All lanes of a valid
source carry the register's contents, whatever the thread mask. Outside a
valid cycle the values on ``dsp_op`` and ``dsp_operand`` carry no meaning.

The lanes return a writeback for each dispatched operation that writes its
destination, with ``wb_mask`` equal to the dispatched thread mask, at any
time after dispatch and in any order. Two writebacks may come in one cycle.
The unit accepts a writeback in any cycle and has no stall signal.

The lanes return one resolution for each dispatched branch after its
dispatch, at most one per partition and cycle. The partition uses ``T & H``,
where ``H`` is the mask the branch was dispatched with.

Each dispatch port takes operations of any warp. Operations of one warp
leave in program order. Two operations of one warp may leave in one cycle,
the older on port 0.

Latency
~~~~~~~

An operation of a ready warp that meets no bank conflict and no full
collector leaves ``dsp_*`` seven cycles after it is presented on ``fe_*``.
For example, an operation presented in cycle 0 is sampled by the edge that
ends cycle 0 and is driven on ``dsp_*`` in cycle 7, after the sixth edge
that follows. The specification's limit is 10 cycles. This holds for a warp
that streams operations back to back, one a cycle, because each warp has
three staging entries and the staging credit loop is three cycles long.

Writeback timing
~~~~~~~~~~~~~~~~

A writeback is sampled at the edge that ends the cycle in which it is on the
``wb_*`` pins. Release 1.2 takes it straight into the write stage. The
five-collector derivative ``wiu5`` registers ``wb_valid``, ``wb_reg``,
``wb_mask`` and ``wb_data`` at the partition's pins before any logic, and
its write stage takes each writeback one cycle later. For a writeback on
the pins in cycle T whose bank's write port is free:

============================================== ============= =============
Event                                          Release 1.2   ``wiu5``
============================================== ============= =============
writeback on the ``wb_*`` pins                 T             T
register written, pending bit cleared, write   T+1           T+2
count lowered
earliest issue of a reader or writer of it     T+2           T+3
earliest dispatch of that operation on         T+5           T+6
``dsp_*``, with no bank conflict
``wc_error[1]`` pulse of a stray writeback     T+2           T+3
============================================== ============= =============

A writeback that loses its bank, to the queue's oldest entry, to port 0 or
to a stray beside it, waits in the writeback queue, and each later step
moves by the same number of cycles. Everything else that the
lanes see is the same in both units. A writeback may still come in any
cycle, and the order of writes to a bank and the write count follow
Requests that meet. The first writeback that a core reset lets through is
the one sampled at edge 5.

Because ``wiu5`` holds a writeback for one cycle in its pin registers, a
core reset that reaches the partition in cycle T+1 drops the writeback
sampled at the end of cycle T. Release 1.2 still writes that writeback. In
``wiu5`` it is lost like any other outstanding write.

Register file and banks
-----------------------

The register file holds 16 warps x 64 registers x 8 lanes x 32 bits per
partition in eight banks:

* bank = ``(register[2:0] + warp[2:0]) mod 8``
* row = ``{warp[3:0], register[5:3]}``

A bank is four macros read and written together. Macro ``k`` of a bank holds
lanes ``2k`` (bits 31:0) and ``2k+1`` (bits 63:32). Each bank grants one
read a cycle and makes one write a cycle. A register read in the same cycle
as it is written returns the old value, so the scoreboard keeps a reader
waiting until the write is made.

Configuration port
------------------

=============== ===== ===================================================
Port            Dir   Description
=============== ===== ===================================================
``cfg_req``     in    request, four-phase
``cfg_write``   in    1 for a write
``cfg_addr``    in    word address, 8 bits
``cfg_wdata``   in    write data, 32 bits
``cfg_ack``     out   acknowledge
``cfg_rdata``   out   read data, valid and steady while ``cfg_ack`` is high
=============== ===== ===================================================

All are timed to ``cfg_clk``. The master raises ``cfg_req`` with
``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` stable, waits for ``cfg_ack``,
drops ``cfg_req`` and waits for ``cfg_ack`` to drop before the next request.
Address and data stay stable from the rise of ``cfg_req`` to the fall of
``cfg_ack``. The request and acknowledge cross between the clocks through
two-flop synchronizers.

============ ============== ====== ===============================================================
Address      Register       Access Contents
============ ============== ====== ===============================================================
0x00         ID             R      0x57495502 (``wiu5``: 0x57493502, release 1.1: 0x57495501)
0x01         STATUS         R/W1C  sticky error bits, written 1 to clear, see below
0x02         STATUS2        R/W1C  sticky launch errors, written 1 to clear, see below
0x03         LAUNCH         W      [5:0] warp, [15:8] thread mask, [19:16] workgroup; reads 0
0x10 + g     WG_COUNT[g]    R/W    [6:0] warp count of workgroup g (0 to 15). A write also clears
                                   its arrival and exit counts
0x20 + g     WG_STATE[g]    R      [6:0] arrivals at the barrier, [14:8] exits. Both counts wrap
                                   at 128
0x40 + w     WARP_PC[w]     R/W    [27:0] start PC of warp w in units of four operations, kept in
                                   row w of the warp table
0x80 + w     WARP_STATE[w]  R      [1:0] 0 idle, 1 running, 2 waiting at a barrier. [7:4] workgroup
                                   of the last launch (kept after an exit, zero after a core reset)
============ ============== ====== ===============================================================

Unlisted addresses read zero and ignore writes. Unused bits read zero.

STATUS holds these bits:

========== ================================================================
Bits       Set when
========== ================================================================
[7:0]      intake lane ``i`` carried a warp of another buffer
[15:8]     intake lane ``i`` carried an operation for a warp whose buffer
           was full (sent without a credit). An operation on a lane of
           another buffer sets only bit i
[16+4q]    quadrant ``q`` got a resolution for a warp with no branch outstanding
[17+4q]    quadrant ``q`` got a writeback to a register with no pending write
[18+4q]    quadrant ``q`` got a refill operation with no staging room
[19+4q]    quadrant ``q`` got a launch for a warp whose list is not empty
========== ================================================================

STATUS2 holds the reasons for which the spine dropped a ``LAUNCH`` write:

========== ================================================================
Bit        Set when a launch is dropped because
========== ================================================================
[0]        the warp is not idle
[1]        the thread mask is empty
[2]        ``WG_COUNT`` of its workgroup is 0 when the write is made
========== ================================================================

A dropped launch changes nothing else. The warp keeps its run state and
workgroup, and neither ``wc_launch`` nor a redirect is sent. Where several
reasons hold for one write, the bit of each is set. STATUS2 bits are set
and cleared only by configuration accesses. Because the spine takes these
one at a time, a set and a clear cannot fall in the same cycle. Bit 2 is new in release 1.2. Release 1.1 accepts such a launch, and the warp
then waits at its first barrier for good.

Launch and barrier
------------------

To start a workgroup, software writes ``WG_COUNT[g]`` and the start PC of
each of its warps into ``WARP_PC``, then launches each warp with one write
to ``LAUNCH``. The spine reads the warp's table row, marks the warp running
in workgroup ``g`` and sends ``wc_launch`` to its partition. The partition
sets the list to the single entry (start PC, mask) and reports a redirect,
which the spine passes to the front end.

A warp stops issuing after it issues a barrier. When the barrier operation
is dispatched, the partition reports the arrival. Each dispatched barrier
operation is one arrival. A warp must therefore reach a barrier on one
path. A warp that reaches it on two paths arrives twice. The spine counts arrivals
per workgroup and releases all waiting warps of workgroup ``g`` once the
arrivals equal ``WG_COUNT[g]`` less the warps of ``g`` that have exited. A
warp that reaches the barrier before its partners are launched therefore
waits for them. The release clears the arrival count.

Every write to ``WG_COUNT[g]`` restarts the arrival and exit counts of
``g`` at 0. A launch into a workgroup whose count is 0 is dropped (see
STATUS2), because such a workgroup cannot complete a barrier. A write of
0 to ``WG_COUNT[g]`` while warps of ``g`` are running does not stop them,
and they still issue and exit. A warp of ``g`` that reaches a barrier after
that write waits until ``WG_COUNT[g]`` is written with a nonzero count ``n``
and the arrivals counted after that write reach ``n`` less the exits
counted after it. A warp that already waits at the barrier when
``WG_COUNT[g]`` is written keeps waiting, and only the arrivals counted
after the write can release it. Software should therefore write
``WG_COUNT[g]`` only while no warp of ``g`` is launched.

When an exit is dispatched, the partition removes the head entry of the
warp's list. If entries remain, it reports a redirect to the new head.
Otherwise it reports the exit, the spine counts the exit for the workgroup
and the warp becomes idle. An exit can complete a barrier.

Partition ports
---------------

============================= ======= ===== ====== ============================================================
Port                          Width   Dir   Edge   Description
============================= ======= ===== ====== ============================================================
``clk``                       1       in    west   core clock
``rst_n``                     1       in    west   synchronous reset, timed
``ib_valid``                  2       in    west   refill operation for buffer ``b``
``ib_warp``                   2 x 3   in    west   warp within buffer ``b``, local warp ``8b + ib_warp``
``ib_op``                     2 x 64  in    west   decoded operation
``ib_free``                   2       out   west   one staging entry freed for buffer ``b``
``ib_free_warp``              2 x 3   out   west   warp within buffer ``b``
``wc_launch``                 1       in    west   launch a warp
``wc_launch_warp``            4       in    west   local warp
``wc_launch_pc``              30      in    west   start PC
``wc_launch_mask``            8       in    west   thread mask
``wc_release``                16      in    west   release local warp ``j`` from its barrier
``wc_redirect``               1       out   west   redirect event
``wc_redirect_warp``          4       out   west   local warp
``wc_redirect_pc``            30      out   west   new head PC
``wc_barrier``                1       out   west   barrier arrival event
``wc_barrier_warp``           4       out   west   local warp
``wc_exit``                   1       out   west   warp retired
``wc_exit_warp``              4       out   west   local warp
``wc_error``                  4       out   west   one-cycle error pulses, in the bit order of STATUS[19:16]
``dsp_*``, ``wb_*``, ``br_*``               east   the quadrant's slices of the unit's east ports above
``scan_en``                   1       in    west   scan shift enable
``scan_in``                   16      in    west   scan chain inputs
``scan_out``                  16      out   west   scan chain outputs
============================= ======= ===== ====== ============================================================

The spine sends a refill operation only for a warp with staging room. It
starts with three staging credits for each warp and gets one back for each
``ib_free``. ``ib_free`` is driven from a register in the cycle after the
pick that frees the entry, and the spine can read the buffer for that warp
in the same cycle. The loop is therefore three cycles long, and three
entries keep a streaming warp busy.

The event outputs are one-cycle pulses from registers. Each kind carries at
most one event a cycle. Each warp has a pending bit for each kind, and the
partition reports the pending warps of a kind in round-robin order. A warp
with any event pending does not issue. A redirect's PC is read from the
head when it is sent.

Scan ports have no function in the functional mode. Until the chains are
stitched, ``scan_out`` is driven low.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Outcome
   * - launch of a warp that is not idle
     - dropped by the spine, STATUS2[0] set
   * - launch with an empty mask
     - dropped by the spine, STATUS2[1] set
   * - launch into a workgroup whose ``WG_COUNT`` is 0
     - dropped by the spine, STATUS2[2] set
   * - launch for which more than one of the three drop reasons holds
     - dropped by the spine, the STATUS2 bit of each reason set
   * - launch in the first access after a write to ``WG_COUNT`` of its
       workgroup
     - judged against the count just written
   * - write of 1 to a STATUS2 bit that is set, followed by a dropped
       launch
     - the bit is cleared, then set again by the launch
   * - ``LAUNCH`` acknowledged before a core reset and held through it
     - made again after the reset and dropped, since every ``WG_COUNT`` is
       then 0. STATUS2 reads 0x4 and the warp stays idle.
   * - write of 0 to ``WG_COUNT[g]`` while warps of ``g`` run
     - they run on. One that reaches a barrier waits, as described under
       Launch and barrier, with no error bit set
   * - launch that reaches a partition whose list for that warp is not
       empty
     - dropped, wc_error[3] pulsed
   * - writeback and issue to one register in one cycle
     - the issue waits. The register stays pending until the write is made,
       and a reader or writer of it issues no earlier than the cycle after
       the write.
   * - two writebacks to one bank in one cycle
     - the queue's oldest entry goes first if it is for that bank, then
       port 0, then port 1. Writes that lose join the 16-entry writeback
       queue, port 0 first. The queue writes its oldest entry every cycle,
       so a later entry waits even when its bank is free, and an arrival
       can be written ahead of it.
   * - writeback to a register with no pending write
     - dropped, wc_error[1] pulsed. It still bids for its bank's write
       port like any writeback, in the cycle in which it would be written,
       and a writeback that loses the port to it joins the writeback
       queue.
   * - two writebacks to one pending register, on both ports in one cycle
     - port 0's is written, and port 1's is dropped as a stray, wc_error[1]
       pulsed
   * - writeback to a register whose write waits in the writeback queue
     - dropped as a stray, wc_error[1] pulsed. The queued write is made,
       and the write count falls once.
   * - resolution for a warp with no branch outstanding
     - dropped, wc_error[0] pulsed
   * - release for a warp that is not waiting at a barrier
     - ignored. A warp waits at a barrier from the cycle in which it
       issues it, so a release in that cycle releases it.
   * - lane ``i`` carries a warp of another buffer
     - operation dropped, no credit consumed, STATUS[i] set
   * - intake for a warp whose buffer is full
     - operation dropped, STATUS[8+i] set
   * - refill for a warp with no staging room
     - dropped, wc_error[2] pulsed
   * - two barrier, exit or redirect events in one cycle
     - each warp's pending bit holds its event. One of each kind is
       reported a cycle, round robin over warps.
   * - configuration access during a core reset
     - held, acknowledged after the core leaves reset
   * - configuration access during a configuration reset
     - not taken, and ``cfg_ack`` stays low

The partition keeps a write count. Each issued write that is not yet made
in the register file counts once, and each write waiting in the writeback
queue counts once more. A register-writing operation issues only while the
count is at most 30. Two writers can then issue in one cycle, so issue
raises the count to 32 at most. A stray that takes a bank's write port
while the writeback queue is empty can raise it once more, to 33. The
writeback queue needs no more than 16 entries. Operations that write
nothing are not held by the count.
