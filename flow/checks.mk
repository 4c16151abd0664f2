# Scan shift through every chain, control outputs after reset and the memory wrappers, in simulation.
# Each run leaves its summary in build/checks/.../summary.txt.

CHECK_SIM ?= tools/simulate.sh
CHECK_THREADS ?= 4
CHECK_RUN = SIM=$(SIM) $(PYTHON)
CHECK_OPTIONS = --simulator $(CHECK_SIM) --threads $(CHECK_THREADS)

.PHONY: checks scan-shift $(LEVELS:%=scan-shift-%) xcheck $(LEVELS:%=xcheck-%) \
  xcheck-synth $(LEVELS:%=xcheck-synth-%) memory-gates

checks: scan-shift xcheck memory-gates

# Scan shift on the stitched netlists. At the top, SCAN_PARTITION = box puts
# wires in place of the partitions, so only the top's own stitching is simulated.
SCAN_STAGE ?= place
SCAN_PARTITION ?= $(BUILD)/wiu_quad/$(SCAN_STAGE).v

scan-shift: $(LEVELS:%=scan-shift-%)

scan-shift-wiu_quad: $(BUILD)/wiu_quad/$(SCAN_STAGE).odb
	$(CHECK_RUN) scripts/scan_shift.py wiu_quad --netlist $(BUILD)/wiu_quad/$(SCAN_STAGE).v $(CHECK_OPTIONS)

scan-shift-wiu: $(BUILD)/wiu/$(SCAN_STAGE).odb $(BUILD)/wiu_quad/$(SCAN_STAGE).odb
	$(CHECK_RUN) scripts/scan_shift.py wiu --netlist $(BUILD)/wiu/$(SCAN_STAGE).v \
	  --partition $(SCAN_PARTITION) $(CHECK_OPTIONS)

# Four-state simulation after reset, of the RTL and of the synthesized netlists
xcheck: $(LEVELS:%=xcheck-%)

$(LEVELS:%=xcheck-%): xcheck-%:
	$(CHECK_RUN) scripts/xcheck.py $* $(CHECK_OPTIONS)

xcheck-synth: $(LEVELS:%=xcheck-synth-%)

xcheck-synth-wiu_quad:
	$(CHECK_RUN) scripts/xcheck.py wiu_quad --netlist $(BUILD)/wiu_quad/synth/synth.v $(CHECK_OPTIONS)

xcheck-synth-wiu:
	$(CHECK_RUN) scripts/xcheck.py wiu --netlist $(BUILD)/wiu/synth/synth.v \
	  --partition $(BUILD)/wiu_quad/synth/synth.v $(CHECK_OPTIONS)

# The four memory wrappers with their clock gates, on the RTL and the macro models
memory-gates:
	SIM=$(SIM) $(CHECK_SIM) tests/memory_gate.f memory_gate_tb
