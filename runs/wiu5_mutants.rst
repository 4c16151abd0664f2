Mutant survivors of the five-collector derivative
=================================================

The sign-off's mutants check left six survivors in the derivative, all in
the reconvergence list engine ``wiu_quad_list`` or its list macros:
partition ``wiu5_quad`` 16 and 92, and top ``wiu5`` 16, 25, 98 and 100. In
the draw after the writeback pin registers (commit 275aff6 and later) a new
top mutant sits on the pin register ahead of them, so top 16 is numbered 17
there, with the same change. The testbench README reasons that no input can
show them. Here we check that
reasoning with a sequential equivalence proof of each mutant against the
original RTL.

Each mutation is described in ``wiu5/mutants/`` as exact text edits of the
derivative's sources, made on a copy of ``build/wiu5_src/rtl``. The edits
reproduce the change of the sign-off's mutated netlist, which ties one
select or pin of one instance. Where the change sits in one warp or one
bank, the edit is limited to it (``w == 12``, a parameter for bank 3). The
sources of commit fc3fcf4 hold the same list engine, list macro wrapper and
clock gate as the sources the sign-off drew from, file for file, so the
line numbers of its descriptions still hold.

How the proof is built
----------------------

The scope is one instance of ``wiu_quad_list``, whose ports cut every
mutation off from the rest of the partition. Both copies are elaborated
flat by Yosys with the list macro's simulation model and the clock gate's
behavioural model. The clock gates are then turned into register enables
(``formalff -declockgate``), so that every register is on ``clk``, and the
macro arrays into registers. The miter has all 167 inputs free, shared by
both copies, and one output that is set when any of the 24 output ports
differs. Every register of both copies powers up at 0, so both start in one
state, and the reset is an input like any other. ABC's ``dprove`` then runs
a short BMC, register correspondence, fraiging, retiming and k-step
induction (16,058 registers, about 201,000 AND nodes). Only "Networks are
equivalent" counts as a proof. A failing frame counts as a difference and
anything else, a time-out included, as no answer.

.. code-block:: sh

   make wiu5-sources
   make -j 4 wiu5-mutant-proofs          # all six, one solver thread each
   make wiu5-mutant-proof-top-25         # one survivor
   make wiu5-mutant-proof-check          # must find a difference

The check target runs the same proof on an observable mutant in the same
module: a launch of warp 0 keeps the old head mask. The proof found the
difference in frame 2 after 41 s and exited 1, which the target requires.

Results
-------

The survivors were run with ``scripts/mutant_equiv.py`` and the make
target's arguments, one mutant a run and four runs side by side, and the
check through its make target. Times are wall-clock for elaboration and
proof. With three survivors unproved, ``make wiu5-mutant-proofs`` exits
non-zero.

.. list-table::
   :header-rows: 1
   :widths: 14 38 10 20 8

   * - Survivor
     - Change
     - Method
     - Result
     - Time
   * - partition 16
     - ``target_before_next`` stuck at 0 in the choice of the entry mask
       (``n_entry_mask``)
     - proof
     - unproved, no answer in 1,800 s
     - 1,834 s
   * - partition 92
     - middle term of the PC-follows test stuck at 1 in warp 12's
       ``merge``
     - proof
     - equivalent
     - 660 s
   * - top 16
     - quadrant 2, list macro 3: ``ren_in`` tied high while its clock gate
       still follows the read enable
     - proof
     - unproved, no answer in 1,800 s
     - 1,832 s
   * - top 25
     - quadrant 0: the hold value of ``entry_same`` is 0, so the flag
       clears outside CAPTURE
     - proof
     - equivalent
     - 658 s
   * - top 98
     - quadrant 3: ``target_is_second`` stuck at 0 in the choice of the
       entry PC (``n_entry_pc``)
     - proof
     - unproved, no answer in 1,800 s
     - 1,833 s
   * - top 100
     - quadrant 1: ``engine_hole`` stuck at 1 as the select of COMPARE's
       next hole flag
     - proof
     - equivalent
     - 734 s
   * - check
     - warp 0's head mask not loaded on a launch (observable)
     - proof
     - differs, frame 2
     - 41 s

Lines from the proofs are kept in ``runs/excerpts/mutant_proofs.txt``::

   launch-mask: DIFFERS in frame 2 (16058 registers, 201658 AND nodes, 41 s)
   Output 0 of miter "miter" was asserted in frame 2. Time =     0.03 sec
   K-step (K= 1,I= 12):  Latches =     0. Nodes =      0. Time =   667.51 sec
   Networks are equivalent.  Time =   699.49 sec

Three survivors are proved. Top 25 and top 100 confirm the testbench
README's reasoning. Partition 92 confirms it as well, and it needs no state
at all, because ``(a & f) == f >> 1`` already implies that ``f >> 1`` lies
within ``f``.

Top 16 and partition 16 ran out of the 1,800 s limit, so they stay
unproved. Top 16 differs from the original only while ``scan_en`` is high,
when the open clock gate lets the macro read in every cycle. The engine
still takes the macro's output only in CAPTURE, from the read that READ
made at the same address, so we expect a proof, but ``dprove`` found no
induction of depth 1 and did not finish the steps after it. Partition 16
rests on the sorted order of each list, the macro entries included. That is
an invariant of the whole engine, which k-step induction alone is not
expected to find. A proof will need that invariant stated as a property of
``wiu_quad_list`` and proved on its own, and the free inputs may first need
the partition's rule that a warp issues only while the list marks it ready.

Top 98 also ran out of time, and it cannot be proved at this scope. The
testbench README says that where the entry is copied into an empty second
slot, the target equals the second PC anyway. With no macro entry, the
original copies the stale ``entry_pc`` into the invalid second slot, and
the mutant copies the target, which is the old second PC. An exit of that
warp with no second entry then moves the invalid second PC into
``head_pc``, which is a port of ``wiu_quad_list``, while ``head_valid`` is
0. The difference stays hidden at the partition only because
``wiu_quad_events`` samples a warp's ``head_pc`` for a pending redirect
alone, and no redirect is pending when an exit is dispatched. A proof of
top 98 therefore needs the events module in the scope and the rule that
an exit is dispatched only for a warp that issued one, which the
collectors keep.

What the proofs do not cover
----------------------------

The power-up state is fixed at 0 in both copies. Registers without a reset
(the list entries, the engine's data registers and the macro arrays) can
power up anywhere in silicon, and a proof from one shared start says
nothing about the others. The list macro and the clock gate are taken from
their simulation models, and the proof is made on the RTL, with scan
insertion and synthesis after it. The mutation is read from the sign-off's
description and its mutated netlist and rewritten as a source edit, so a
misreading would prove the wrong change. A survivor is counted as proved
here only. The sign-off itself still counts it as a survivor, because its
own proofs of survivors give up on a design of this size.
