Partition port budgets of the derivative
========================================

The five-collector partition ``wiu5_quad`` has the same ports as
``wiu_quad`` and is placed four times in ``wiu5`` in the same way. Its
budgets therefore count from the mean clock arrival at the registers, as in
Partition port budgets. It started from the 1.x partition's rebudgeted budgets and
was rebudgeted once, after its first flat run f16 with extracted
parasitics (the routed partition dq1 in the routed top dt1). This record
gives each port's budget and worst slack per instance before and after.
``make wiu5-budget-table`` writes the budget table from the partition's
constraints and sign-off configuration and stops where they differ, and
``make wiu5-budget-check`` in CI holds the committed table to both.

.. include:: wiu5_port_budgets.inc

Before the rebudget
-------------------

Flat run f16 (``make wiu5-flat-timing``) times the unit through all four
instances with both levels' extracted parasitics. The table gives the least
setup slack through each port in each instance at the slow corner and the
worst hold slack over the four at the fast corner, against the budgets that
dq1 was built with.

.. include:: wiu5_budget_slack_f16.inc

The flat slack of a path does not say how it splits between the levels.
``make wiu5-port-slack`` times the routed partition alone with its SPEF and
the functional constraints, and gives its own slack against each port's
budget (p). The top's slack against its share is then the flat slack less
the partition's (t), and the least over the four instances is shown. Times
are in ps, setup at the slow corner:

=================== ====== ======= ======= ======= =====================================
Ports               Budget p       t       flat    Note
=================== ====== ======= ======= ======= =====================================
``ib_op``           340    34.2    35.8    70.0    balanced
``rst_n``           270    34.9    28.2    63.1    balanced, own budget
``wc_launch_pc``    270    323.6   -31.6   292.0   top short
``wc_launch_mask``  270    339.7   -20.1   319.6   top short
``scan_in``         270    317.4   -47.5   269.9   top short
``ib_free_warp``    630    36.1    -38.6   -2.5    whole path short
``ib_free``         630    42.0    14.8    56.8
``scan_out``        380    259.9   -50.6   209.3   top short
``wc_redirect_pc``  380    203.4   295.0   498.4   both ample
``dsp_op``          450    47.2    64.2    111.4   balanced
``dsp_operand``     450    61.5    46.6    108.1   balanced
``wb_reg``          420    3.3     -0.4    2.9     whole path tight
``wb_mask``         420    98.1    -8.8    89.3    top short
``br_target``       530    11.6    81.6    93.2    partition short
``br_valid``        530    55.9    74.8    130.7
=================== ====== ======= ======= ======= =====================================

The launch, release and scan inputs leave spine registers in the shared
logic at mid-height and reach the outer quadrants through the spine's
registered stages, so the top's share of those hops is long. The partition
registers them at its west edge and has some 320 ps to spare.

Rebudget
--------

A budget moves half of the difference between the two sides, b' = b + (p -
t) / 2, rounded to 5 ps, so that both sides are left with the same slack.
Where both sides keep over 40 ps, the budget stays.

.. list-table:: Budgets before and after the rebudget (ps)
   :header-rows: 1
   :widths: 30 10 10 50

   * - Ports
     - Before
     - After
     - Reason
   * - ``wc_launch*``, ``wc_release``, ``scan_in``
     - 270
     - 445
     - the top's share was short by up to 31.6 ps on the launch inputs and 47.5 ps on ``scan_in``, and the partition had over 300 ps to spare
   * - ``scan_en``
     - 270
     - 270
     - constant in the functional mode, but the flow times it free to every flop's scan enable, and at 445 ps the placement missed by 43.8 ps on that tree
   * - ``rst_n``
     - 270
     - 275
     - its own figure, from p 34.9 and t 28.2 ps
   * - ``scan_out``
     - 380
     - 535
     - t -50.6 and p 259.9 ps
   * - ``wc_*`` outputs
     - 380
     - 380
     - both sides keep over 150 ps
   * - ``ib_free*``
     - 630
     - 665
     - t -38.6 and p 36.1 ps on ``ib_free_warp``, whose path misses by 2.5 ps whatever the split
   * - ``ib_*`` inputs
     - 340
     - 340
     - balanced
   * - ``dsp_*``
     - 450
     - 450
     - balanced
   * - ``wb_*``
     - 420
     - 420
     - both sides near 0 on ``wb_reg``, which no split mends
   * - ``br_*``
     - 530
     - 495
     - p 11.6 and t 81.6 ps on ``br_target``

Hold is not budgeted, and each port keeps a minimum delay of 0 from the
mean arrival. f16's hold misses lie at the top's front-end inputs into the
spine's intake registers. The partition's pins keep at least +20.1 ps.

After the rebudget
------------------

The partition dq2 and the top dt2 were laid out again with these budgets,
and flat run f17 times them as f16 did:

.. include:: wiu5_budget_slack_f17.inc

The launch, release and scan inputs gained some 50 ps on their worst
instance, and the partitions' mean clock arrival now lies within 8.7 ps of
the spine's (48.0 ps in f16), since the top's tree was built on dq2's views.
The writeback inputs lost about 30 ps and miss by up to 28.3 ps, and the
credits by 6.7 ps in ``u_quad0``. Both paths were short on both sides
before the rebudget, which therefore could not mend them. They are the
first items of the derivative's closure. Hold through the partition pins
keeps at least 19.2 ps, and f17 has no hold miss at all (+6.0 ps at the
fast corner, against -12.8 ps in f16 at the top's front-end inputs).

=================================== =========== ===========
Figure                              f16         f17
=================================== =========== ===========
setup, slow corner                  -2.5 ps     -28.2 ps
endpoints failing setup             2           11
hold, fast corner                   -12.8 ps    +6.0 ps
endpoints failing hold              440         0
insertion                           570.0 ps    538.7 ps
skew across the hierarchy           78.6 ps     61.6 ps
partition mean against the spine's  48.0 ps     8.7 ps
=================================== =========== ===========

Closure
-------

Neither short path could be mended by a split, so both were fixed at their
cause, and the two budgets were derived again from the new paths.

The writeback inputs now end in flops at the east pins (``wb_pin_valid``,
``wb_pin_reg`` and each slice's ``pin_word``), and the write control takes
them a cycle later. The partition's share of the hop shrinks to the port
buffer, the wire to the farthest slice and the hold buffers there. At
545 ps the routed partition dq3 still missed by 4.1 ps on ``wb_data`` into
slice 3, whose path spends 226 ps in the partition (81 ps in the port
buffer and its wire, 140 ps in four hold buffers). At 480 ps the partition
keeps 346 ps of the hop and the top 100 ps, against the 40 ps that the
top's wires took in f16.

The credits leave a partition register as before. In the spine, synthesis
had moved the refill engine's ``free_win`` select ahead of a shared adder,
so the credit ran through a 240 ps carry chain into the buffer count. The
count, pointer and credit sums are now made from registers, and the credit
only selects among them (``make wiu5-credit-proof`` proves the module
equal to release 1.2's). The top's side gained far more than it lacked,
and 45 ps went back to the partition (665 to 620 ps).

The partition dq4 and the top dt3 were laid out with these budgets, and
flat run f18 times them. Their floorplan had rounded the partition up to
205.20 um, so the outline was then fixed at 203.04 um, and the top's tree
got a buffer on the clock pins of ``u_quad0`` and ``u_quad1``, which it
clocked about 31 ps before the spine (dq5 and dt5, flat run f20). Last,
the partition's route stage repaired hold once more on the routed wires.
The signed-off layouts dq6 and dt6 are timed by flat run f21:

.. include:: wiu5_budget_slack_f21.inc

The writeback and credit ports before and after, least setup slack in each
instance (ps, q0 to q3 for ``u_quad0`` to ``u_quad3``):

================ ========== ===== ===== ===== ===== ========== ===== ===== ===== =====
Ports            f17 budget q0    q1    q2    q3    f21 budget q0    q1    q2    q3
================ ========== ===== ===== ===== ===== ========== ===== ===== ===== =====
``wb_valid``     420        75.6  77.2  74.0  77.4  480        71.6  115.6 93.9  76.3
``wb_reg``       420        -26.8 -25.1 -28.3 -24.9 480        163.9 162.2 139.9 146.0
``wb_mask``      420        139.2 140.4 138.1 140.4 480        163.7 162.0 139.8 144.7
``wb_data``      420        126.0 127.9 124.6 127.2 480        135.6 133.8 111.4 117.8
``ib_free``      665        52.4  70.1  83.2  104.3 620        210.3 187.8 222.4 214.1
``ib_free_warp`` 665        -6.7  7.0   3.9   15.4  620        60.6  67.8  85.7  71.2
================ ========== ===== ===== ===== ===== ========== ===== ===== ===== =====

Split by ``make wiu5-port-slack`` on dq4 and f18, the writeback inputs keep
53.8 ps in the partition (``wb_valid``, whose bit also enables the slices'
``pin_word`` clock gates) and 53.0 ps at the top. The credits keep 35.2 ps
in the partition and 46.0 ps at the top. Every other group keeps at least
46 ps on each side.

None of f18, f20 and f21 has a setup or hold miss in any mode or corner
(Flat run f18, Flat run f20, Flat run f21):

=================================== =========== =========== =========== ===========
Figure                              f17         f18         f20         f21
=================================== =========== =========== =========== ===========
setup, slow corner                  -28.2 ps    +29.3 ps    +11.6 ps    +11.8 ps
hold, fast corner                   +6.0 ps     +6.8 ps     +1.2 ps     +5.4 ps
insertion                           538.7 ps    534.4 ps    534.0 ps    513.2 ps
skew across the hierarchy           61.6 ps     62.6 ps     62.6 ps     72.4 ps
partition mean against the spine's  8.7 ps      16.5 ps     18.6 ps     15.9 ps
=================================== =========== =========== =========== ===========
