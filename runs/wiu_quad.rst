Partition layout
================

q1 took the partition at five collectors through global routing on the
planned floorplan: control band on the west with the four list macros, four
lane-pair slices of eight register-file macros each in back-to-back pairs,
lane pins on the east edge by slice. Placement met the clock with +23.4 ps
(hold -9.8 ps before repair) at 64% utilization and 18.1% SLVT, global route
with +13.1 ps and +7.5 ps hold at 68%. The worst placed path ran from a
staging entry's check bits through the pick into ``u_list.head_pc``.

q2 is the same flow at three collectors with the dispatched operation
carrying source 2's field. The outline came out at 194.4 um square (core
190.08 um) from 12,671 um2 of cells and 9,397 um2 of macros at 62%.

======================= ======== ======= ============
Stage                   WNS (ps) Hold    Utilization
======================= ======== ======= ============
place                   +28.2    -10.4   64%
clock tree              +25.3    +6.1    66%
global route            +30.3    +5.4    66%
detailed route          +30.3    +5.4    66%
======================= ======== ======= ============

Global routing first left 27 overflowing edges, which its later passes
cleared; detailed routing ended with no violation. The scan-shift check
passed on q2's placed netlist: 16 chains of 1,064 to 1,065 flops, 17,037 in
all, each inverting once per flop. Sign-off's own timing, DRC and LVS have
not been run on this layout.
