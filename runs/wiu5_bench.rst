Release 1.2 bench on the five-collector derivative
===================================================

The release 1.2 unit testbench had never run at five collectors. These two
passes ran it on the derivative ``wiu5``: release 1.2's sources (``rtl/``
with the ECO patch, ``tb/`` with the ECO bench patch) and the derivative's
patches ``wiu5/rtl.patch`` and ``wiu5/tb.patch``, as ``make wiu5-sources``
builds them from commit a5095f0. The first pass ran before that commit on
the same patch, and the sources rebuilt from a5095f0 are equal to its own,
file for file. ``wiu5/tb.patch`` makes only two changes to the release 1.2
bench: the DUT is the module ``wiu5``, and the bench expects ``ID``
0x57493502. Its two hunks carry no context lines, so cases added to the ECO
bench patch leave it applying, at an offset where lines come before, as
long as the ``ID_VALUE`` line and the DUT's line stay. A copy of the bench
that instantiates ``wiu5`` but keeps the ID 0x57495502 fails the errors run
on the derivative with ``ID: register 00 reads 57493502, expected
57495502`` and exit 1.

Each run is one simulation of the four-state simulator from the project's
root, six at a time. The file list names the derivative's RTL and then the
bench, in the order of the derivative's design description, with
``-y sim/macros``, ``-y sim/cells``, ``+libext+.sv`` and ``--timescale
1ns/1ps``::

    make wiu5-sources
    SIM_THREADS=1 tools/simulate.sh FILELIST wiu_tb +test=NAME

The first pass and the final pass used the same sources and the same
command, and every run passed in both. The two logs of each run are equal
line for line, cycle counts included. No run's stimulus was changed, so the
final bench is the first one.

============ ============ ============ ==============================================
Run          First result Final result Figure
============ ============ ============ ==============================================
latency      pass         pass         ``latency_cycles`` 7
stream       pass         pass         7 cycles for each of 41 operations, no bubble
banks        pass         pass         --
lists        pass         pass         longest wait for a dispatch 73 cycles
barrier      pass         pass         --
events       pass         pass         16, 12, 6 and 4 (see below)
collectors   pass         pass         --
wbqueue      pass         pass         --
errors       pass         pass         --
resets       pass         pass         --
cfgreset     pass         pass         --
workload     pass         pass         ``issue_rate`` 1.563
============ ============ ============ ==============================================

At five collectors the workload run gives an issue rate of 1.563 (1.559,
1.565, 1.564 and 1.562 over the four partitions), against the target of at
least 1.5. The latency run gives a worst latency of 7 cycles, against the
limit of 10. Release 1.2 at three collectors gives 1.181 and 7 cycles with
the same command on its own sources, as Unit testbench, section Results,
records for the sign-off.

The events run counts cycle coincidences that depend on the collector
count. At five collectors it saw 16 cycles with two barriers in one
quadrant, 12 with two exits in one quadrant, 6 resolutions within 3 cycles
of two exits and 4 cycles with exits in all four quadrants, where the run
fails on any 0. Release 1.2 at three collectors gives 8, 4, 4 and 6. Beyond
the two passes, the events run was also made at core clock periods of
0.8, 0.9, 1.0 and 1.25 ns and from three random start states of ``wiu5``,
and gave the same four counts each time.

Not run: the sign-off's bench check, coverage and mutants on the derivative
(the sign-off builds its bench with a two-state simulator), and the bench on
a synthesized netlist of ``wiu5``.
