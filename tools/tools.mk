# Tool commands and their options, for the Makefile and flow/*.mk

# Synthesis
SYNTH := gatesyn
SYNTH_THREADS ?= 4
SYNTH_SCRIPT := tools/synth.tcl
# synth_run,level,out_dir,parameters
synth_run = $(SYNTH) $(SYNTH_SCRIPT) $(1) $(2) $(SYNTH_THREADS) $(3)
# synth_summary,out_dir: cells, registers and the slack that synthesis estimates for the layout
synth_summary = tools/synth_summary.sh $(1)

# Place and route, with OpenROAD's commands
PNR := laypnr

# Simulation
SIM := poppy

# Equivalence of a netlist with the RTL
EQUIV_THREADS ?= 4
EQUIV_WALL_S ?= 1200
# equiv_run,level,netlist,work_dir,stages_dir
equiv_run = EQUIV_THREADS=$(EQUIV_THREADS) EQUIV_WALL_S=$(EQUIV_WALL_S) tools/equiv.sh $(1) $(2) $(3) $(4)
# equiv_differs,level,netlist,work_dir,stages_dir: passes only when the proof finds a difference
equiv_differs = EQUIV_EXPECT=different EQUIV_THREADS=$(EQUIV_THREADS) EQUIV_WALL_S=$(EQUIV_WALL_S) \
  tools/equiv.sh $(1) $(2) $(3) $(4)
