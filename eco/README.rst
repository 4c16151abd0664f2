ECO patches
===========

Release 1.2 is release 1.1 with one functional change to the spine, made as
an ECO (Rohtak-WIU design plan, Functional ECO of release 1.1). The 1.1
sources stay as they are, so that make still rebuilds the 1.1 databases,
and the change lives in two patches here. ``make eco-sources`` copies
``rtl/`` and ``tb/`` to ``build/eco/src`` and applies both there, and a
hunk that does not apply exactly stops the build.

================ ==================================================================
Patch            Change
================ ==================================================================
``rtl.patch``    ``wiu_spine_control``: a launch whose workgroup's ``WG_COUNT`` is 0
                 is not accepted and sets STATUS2[2], which is cleared by a write
                 of 1 like bits 1 and 0. ``UNIT_ID`` becomes 0x57495502.
                 ``wiu_quad_write``: the write count's assertion allows 33, the
                 bound that holds when a stray takes its bank's write port
                 (Rohtak-WIU design plan, Writeback queue). Assertions are not
                 synthesized, so no netlist changes.
``tb.patch``     the expected ID, new checks in the errors, resets and wbqueue
                 runs, and the testbench README's description of them. The errors run
                 ends with the dropped launches. A ``WG_COUNT`` write of 0x80
                 must then read back as 0 and make the next launch into its
                 workgroup drop with STATUS2[2]. Ones written to
                 STATUS2[31:3] must read back as zero and leave the clear of
                 bits 2 to 0 as it is. The resets run holds a launch through
                 a core reset, which must be made again and dropped. A
                 configuration reset inside the core reset cancels it if the
                 master gives up its transfer, and if the master keeps its
                 request, the launch is made again and dropped. A launch that
                 the master drops inside the core reset must not be made
                 again, and the next access must be its own.
                 The wbqueue run ends with a stray on port 0 beside an
                 accepted writeback to the same bank on port 1, with few
                 writes outstanding and at the write limit. The reader of
                 the accepted register must leave one cycle later than for a
                 free bank, and at the limit no writer may issue after the
                 pair.
================ ==================================================================

The patched bench was written from the interface, not from the RTL patch.
It passes all 12 runs on the patched RTL. Each case that it adds to the
errors and resets runs was also seen to fail on a copy of that RTL with a
fault, as the testbench README lists. The wbqueue case fails on the write
stage's count assertion with its earlier bound of 32, in both units
(``runs/stray_write.rst``). On the 1.1 RTL the errors, resets and
cfgreset runs fail, and the errors run fails on its new checks too when its
ID check is left out. The workload run is unchanged, so the power figures
of 1.1 and 1.2 compare.

``designs/wiu_eco.json`` names the patched copy, ``signoff/wiu_eco.toml``
signs it off, and ``flow/eco.mk`` holds the targets that build and check
the ECO unit.
