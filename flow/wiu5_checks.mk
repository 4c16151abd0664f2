# Own checks of the five-collector derivative: scan shift through the routed netlists of both
# levels, four-state simulation of the patched RTL, and flat timing across both levels with the
# targets, in build/flat_wiu5. The source and top make files come later, so their paths are
# spelled out here.

WIU5_SCAN_STAGE ?= route
WIU5_CHECK_SOURCES := $(BUILD)/wiu5_src
WIU5_BUDGETS ?= signoff/wiu5_quad.toml
WIU5_CHECK_OPTIONS = --partition-module wiu5_quad $(CHECK_OPTIONS)

.PHONY: wiu5-checks scan-shift-wiu5_quad scan-shift-wiu5 xcheck-wiu5_quad xcheck-wiu5 \
  wiu5-flat-timing wiu5-targets wiu5-flat-record

# Every check runs, and any failure fails the target.
wiu5-checks:
	$(MAKE) --no-print-directory -k scan-shift-wiu5_quad scan-shift-wiu5 xcheck-wiu5_quad xcheck-wiu5 \
	  $(WIU5_FLAT_VARIABLES) flat-timing targets

# Scan shift
scan-shift-wiu5_quad: $(BUILD)/wiu5_quad/$(WIU5_SCAN_STAGE).odb
	$(CHECK_RUN) scripts/scan_shift.py wiu5_quad --netlist $(BUILD)/wiu5_quad/$(WIU5_SCAN_STAGE).v \
	  $(WIU5_CHECK_OPTIONS)

scan-shift-wiu5: $(BUILD)/wiu5/$(WIU5_SCAN_STAGE).odb $(BUILD)/wiu5_quad/$(WIU5_SCAN_STAGE).odb
	$(CHECK_RUN) scripts/scan_shift.py wiu5 --netlist $(BUILD)/wiu5/$(WIU5_SCAN_STAGE).v \
	  --partition $(BUILD)/wiu5_quad/$(WIU5_SCAN_STAGE).v $(WIU5_CHECK_OPTIONS)

# Four-state simulation after reset, of the patched RTL
xcheck-wiu5_quad xcheck-wiu5: xcheck-%: $(WIU5_CHECK_SOURCES)/applied
	$(CHECK_RUN) scripts/xcheck.py $* --rtl $(WIU5_CHECK_SOURCES)/rtl $(WIU5_CHECK_OPTIONS)

# Flat timing and targets. The planned outline is the core that the partition's floorplan
# measured, since the derivative's partition is larger than 1.x's.
WIU5_FLAT_VARIABLES = FLAT_BUILD=$(BUILD)/flat_wiu5 FLAT_TOP_MODULE=wiu5 FLAT_PARTITION_MODULE=wiu5_quad \
  FLAT_PARTITION_SDC=constraints/wiu5_quad.sdc FLAT_BUDGETS=$(WIU5_BUDGETS) \
  FLAT_PARTITION_LEF=$(BUILD)/wiu5_quad/views/wiu5_quad.lef \
  FLAT_TARGET_OPTIONS="--floorplan-log $(BUILD)/wiu5_quad/logs/floorplan.log" \
  FLAT_RECORD_TARGET=wiu5-flat-record

wiu5-flat-timing:
	$(MAKE) --no-print-directory $(WIU5_FLAT_VARIABLES) flat-timing

wiu5-targets:
	$(MAKE) --no-print-directory $(WIU5_FLAT_VARIABLES) targets

wiu5-flat-record:
	$(MAKE) --no-print-directory $(WIU5_FLAT_VARIABLES) flat-record RUN=$(RUN)

# The derivative's budget record: its budget table, from the constraints and the sign-off
# configuration, which must agree port by port, and the slack table of one of its flat runs
WIU5_BUDGET_OPTIONS = --sdc constraints/wiu5_quad.sdc --config $(WIU5_BUDGETS) --rtl $(WIU5_CHECK_SOURCES)/rtl/wiu5_quad.sv \
  --module wiu5_quad --out doc/wiu5_port_budgets.inc --target wiu5-budget-table

.PHONY: wiu5-budget-table wiu5-budget-check wiu5-budget-record
wiu5-budget-table: scripts/port_budgets.py $(WIU5_CHECK_SOURCES)/applied
	$(PYTHON) scripts/port_budgets.py $(WIU5_BUDGET_OPTIONS)

wiu5-budget-check: scripts/port_budgets.py $(WIU5_CHECK_SOURCES)/applied
	$(PYTHON) scripts/port_budgets.py $(WIU5_BUDGET_OPTIONS) --check

wiu5-budget-record:
	$(MAKE) --no-print-directory $(WIU5_FLAT_VARIABLES) budget-record BUDGET_RECORD=doc/wiu5_budget_slack_$(RUN).inc BUDGET_RECORD_TARGET=wiu5-budget-record \
	  RUN="flat run $(RUN)"

# Partition-side slack of every port of the routed wiu5_quad against its budgets, one corner a
# session, and the split of a flat run's slack between the levels
WIU5_PORT_SLACK := $(BUILD)/port_slack_wiu5
WIU5_PORT_SLACK_FLAT ?= $(BUILD)/flat_wiu5/summary.json
WIU5_PORT_SLACK_FLAT_RUN ?= f16

.PHONY: wiu5-port-slack
wiu5-port-slack: scripts/port_slack.tcl scripts/port_slack.py
	@test -f $(BUILD)/wiu5_quad/route.odb && test -f $(BUILD)/wiu5_quad/route.spef || \
	  { echo "wiu5-port-slack: the partition's routed database or SPEF is missing"; exit 1; }
	for corner in slow fast; do \
	  mkdir -p $(WIU5_PORT_SLACK)/$$corner; \
	  PORT_SLACK_CORNER=$$corner PORT_SLACK_OUT=$(WIU5_PORT_SLACK)/$$corner PORT_SLACK_THREADS=2 \
	    WIU_QUAD_SETTINGS=$(abspath flow/wiu5_quad/setup.tcl) WIU_QUAD_BUILD=$(abspath $(BUILD)/wiu5_quad) \
	    WIU_QUAD_NETLIST=$(abspath $(BUILD)/wiu5_quad/synth/synth.v) WIU_QUAD_SDC=$(abspath constraints/wiu5_quad.sdc) \
	    $(PNR) -exit scripts/port_slack.tcl > $(WIU5_PORT_SLACK)/$$corner/session.log 2>&1 && \
	    test -s $(WIU5_PORT_SLACK)/$$corner/ports.tsv || { tail -20 $(WIU5_PORT_SLACK)/$$corner/session.log; exit 1; }; \
	done
	$(PYTHON) scripts/port_slack.py --build $(WIU5_PORT_SLACK) --budgets $(WIU5_BUDGETS) --partition wiu5_quad \
	  --flat $(WIU5_PORT_SLACK_FLAT) --flat-run '$(WIU5_PORT_SLACK_FLAT_RUN)'

# The derivative's refill engine against release 1.2's. Its sums were rearranged for timing alone, so
# the two modules must be equal in every state. WIU5_CREDIT_FAULT, a sed expression for the
# derivative's copy, shows the proof failing on a changed sum.
YOSYS ?= yosys
WIU5_CREDIT_PROOF := $(BUILD)/checks/wiu5_credit_proof
WIU5_CREDIT_FAULT ?=

.PHONY: wiu5-credit-proof
wiu5-credit-proof: scripts/spine_buffer_equiv.ys scripts/spine_buffer_cells.sv $(WIU5_CHECK_SOURCES)/applied \
    $(ECO_SOURCES)/applied
	rm -rf $(WIU5_CREDIT_PROOF) && mkdir -p $(WIU5_CREDIT_PROOF)
	sed 's/^module wiu_spine_buffer/module buffer_released/' $(ECO_SOURCES)/rtl/wiu_spine_buffer.sv \
	  > $(WIU5_CREDIT_PROOF)/released.sv
	sed -e 's/^module wiu_spine_buffer/module buffer_derivative/' $(if $(WIU5_CREDIT_FAULT),-e '$(WIU5_CREDIT_FAULT)') \
	  $(WIU5_CHECK_SOURCES)/rtl/wiu_spine_buffer.sv > $(WIU5_CREDIT_PROOF)/derivative.sv
	cp scripts/spine_buffer_equiv.ys scripts/spine_buffer_cells.sv $(WIU5_CREDIT_PROOF)/
	cd $(WIU5_CREDIT_PROOF) && $(YOSYS) -q -l proof.log spine_buffer_equiv.ys > /dev/null || \
	  { grep -i "unproven\|error" proof.log | tail -5; exit 1; }
	grep "Equivalence successfully proven" $(WIU5_CREDIT_PROOF)/proof.log
