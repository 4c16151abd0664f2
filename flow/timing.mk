# Flat timing of the unit through all four partition instances, the port budget record and the targets check

FLAT_BUILD ?= build/flat
FLAT_TOP_MODULE ?= wiu
FLAT_PARTITION_MODULE ?= wiu_quad
FLAT_TOP_STAGE ?= route
FLAT_PARTITION_STAGE ?= route
FLAT_TOP_DB ?= build/$(FLAT_TOP_MODULE)/$(FLAT_TOP_STAGE).odb
FLAT_TOP_NETLIST ?= build/$(FLAT_TOP_MODULE)/$(FLAT_TOP_STAGE).v
FLAT_PARTITION_NETLIST ?= build/$(FLAT_PARTITION_MODULE)/$(FLAT_PARTITION_STAGE).v
# Both tops take the unit's SDC. The partition's SDC gives the derates of its own macros, and its
# sign-off configuration the port budgets.
FLAT_SDC ?= constraints/wiu.sdc
FLAT_PARTITION_SDC ?= constraints/$(FLAT_PARTITION_MODULE).sdc
FLAT_BUDGETS ?= signoff/$(FLAT_PARTITION_MODULE).toml
FLAT_RULES ?= $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
FLAT_MODES := func shift
FLAT_CORNERS := slow fast typical
FLAT_SESSIONS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)_$(corner)))
PNR ?= $(error PNR is not set: the tool variables come from tools/tools.mk)
PYTHON ?= python3

.PHONY: flat-timing flat-record budget-record targets

# Parasitics of each level. The partition's route stage writes its SPEF. The
# top's does not yet, so the top is extracted here from its database with the
# same rules. FLAT_EXTRACT_ALLOW_FAULTS=1 extracts a route that still has
# shorts, for a first look only.
FLAT_TOP_SPEF ?= $(FLAT_BUILD)/spef/$(FLAT_TOP_MODULE).spef
FLAT_PARTITION_SPEF ?= build/$(FLAT_PARTITION_MODULE)/$(FLAT_PARTITION_STAGE).spef
FLAT_EXTRACT_ALLOW_FAULTS ?= 0

$(FLAT_BUILD)/spef/$(FLAT_TOP_MODULE).spef: $(FLAT_TOP_DB) scripts/extract_spef.tcl
	@mkdir -p $(@D)
	FLAT_EXTRACT_DB=$(abspath $<) FLAT_EXTRACT_SPEF=$(abspath $@) FLAT_EXTRACT_RULES=$(FLAT_RULES) \
	  FLAT_EXTRACT_ALLOW_FAULTS=$(FLAT_EXTRACT_ALLOW_FAULTS) \
	  $(PNR) -exit scripts/extract_spef.tcl > $(@D)/$(FLAT_TOP_MODULE).log 2>&1 && test -s $@ || \
	  { tail -20 $(@D)/$(FLAT_TOP_MODULE).log; rm -f $@; exit 1; }

# One session for each mode and corner, each on one thread. With make -j 4
# four run side by side.
$(FLAT_SESSIONS:%=$(FLAT_BUILD)/%/session.json): $(FLAT_BUILD)/%/session.json: \
    $(FLAT_TOP_NETLIST) $(FLAT_PARTITION_NETLIST) $(FLAT_TOP_SPEF) $(FLAT_PARTITION_SPEF) \
    $(FLAT_SDC) $(FLAT_PARTITION_SDC) scripts/flat_timing.tcl
	@mkdir -p $(@D)
	FLAT_MODE=$(word 1,$(subst _, ,$*)) FLAT_CORNER=$(word 2,$(subst _, ,$*)) \
	  FLAT_TOP_MODULE=$(FLAT_TOP_MODULE) FLAT_PARTITION_MODULE=$(FLAT_PARTITION_MODULE) \
	  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
	  FLAT_PARTITION_NETLIST=$(FLAT_PARTITION_NETLIST) FLAT_PARTITION_SPEF=$(FLAT_PARTITION_SPEF) \
	  FLAT_SDC=$(FLAT_SDC) FLAT_PARTITION_SDC=$(FLAT_PARTITION_SDC) FLAT_OUT=$(@D) FLAT_THREADS=1 \
	  $(PNR) -exit scripts/flat_timing.tcl > $(@D)/session.log 2>&1 && test -s $@ || \
	  { tail -20 $(@D)/session.log; exit 1; }

$(FLAT_BUILD)/summary.json: $(FLAT_SESSIONS:%=$(FLAT_BUILD)/%/session.json) scripts/flat_summary.py \
    $(FLAT_BUDGETS)
	$(PYTHON) scripts/flat_summary.py --build $(FLAT_BUILD) --sessions $(FLAT_SESSIONS) \
	  --budgets $(FLAT_BUDGETS) --top $(FLAT_TOP_MODULE) --partition $(FLAT_PARTITION_MODULE)

flat-timing: $(FLAT_BUILD)/summary.json
	@cat $(FLAT_BUILD)/report.txt

# The record's slack table is written from a flat run's summary and committed.
# RUN names the flat run as the record cites it.
BUDGET_RECORD ?= doc/budget_slack.inc
BUDGET_RECORD_TARGET ?= budget-record

budget-record: $(FLAT_BUILD)/summary.json scripts/budget_table.py
	@test -n "$(RUN)" || { echo "budget-record: name the flat run, as in RUN='flat run 1'"; exit 1; }
	$(PYTHON) scripts/budget_table.py --summary $< --run "$(RUN)" --out $(BUDGET_RECORD) --target $(BUDGET_RECORD_TARGET)

# Targets of the specification that the sign-off command does not measure
FLAT_KIT_LEF := $(FLOW_HOME)/platforms/asap7/lef
FLAT_TARGET_LEFS := $(addprefix $(FLAT_KIT_LEF)/,asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
  fakeregfile_128x64.lef fakeregfile_32x46.lef)
FLAT_PARTITION_FLOORPLAN ?= build/$(FLAT_PARTITION_MODULE)/floorplan.def
FLAT_TOP_DEF ?= build/$(FLAT_TOP_MODULE)/$(FLAT_TOP_STAGE).def
FLAT_PARTITION_DEF ?= build/$(FLAT_PARTITION_MODULE)/$(FLAT_PARTITION_STAGE).def
# The abstract that the top was placed with, which sets the channel widths
FLAT_PARTITION_CELL ?= $(FLAT_PARTITION_MODULE)
FLAT_PARTITION_LEF ?= $(WIU_PARTITION_VIEWS)/$(FLAT_PARTITION_CELL).lef
# The unit's planned figures where they differ from release 1.2's, as check_targets.py options
FLAT_TARGET_OPTIONS ?=

targets: $(FLAT_BUILD)/summary.json scripts/check_targets.py
	$(PYTHON) scripts/check_targets.py --summary $< \
	  --top-netlist $(FLAT_TOP_NETLIST) --partition-netlist $(FLAT_PARTITION_NETLIST) \
	  --partition-floorplan $(FLAT_PARTITION_FLOORPLAN) --partition-def $(FLAT_PARTITION_DEF) \
	  --top-def $(FLAT_TOP_DEF) --partition-lef $(FLAT_PARTITION_LEF) $(addprefix --lef ,$(FLAT_TARGET_LEFS)) \
	  --top $(FLAT_TOP_MODULE) --partition $(FLAT_PARTITION_MODULE) --partition-cell $(FLAT_PARTITION_CELL) \
	  $(FLAT_TARGET_OPTIONS)

# A flat run's committed record, runs/flat_RUN.rst: worst slack of every session,
# clock insertion, skew and partition arrivals, and the worst setup and hold paths
FLAT_RECORD_TARGET ?= flat-record

flat-record: $(FLAT_BUILD)/summary.json scripts/flat_record.py
	@test -n "$(RUN)" || { echo "$(FLAT_RECORD_TARGET): name the flat run, as in RUN=f9"; exit 1; }
	$(PYTHON) scripts/flat_record.py --build $(FLAT_BUILD) --run "$(RUN)" --out runs/flat_$(RUN).rst \
	  --top $(FLAT_TOP_MODULE) --target $(FLAT_RECORD_TARGET)

# Partition-side slack of every port against its budget, on the routed
# partition with its own SPEF. The database is read as it stands and is no
# prerequisite, so that a changed SDC never rebuilds the layout. The sessions
# take seconds and run every time instead.
PORT_SLACK_BUILD ?= build/port_slack
PORT_SLACK_SDC ?= constraints/wiu_quad.sdc
PORT_SLACK_CORNERS := slow fast
PORT_SLACK_FLAT ?= $(FLAT_BUILD)/summary.json
PORT_SLACK_FLAT_RUN ?= flat run 8

.PHONY: port-slack port-slack-sessions

$(PORT_SLACK_CORNERS:%=$(PORT_SLACK_BUILD)/%/ports.tsv): $(PORT_SLACK_BUILD)/%/ports.tsv: \
    scripts/port_slack.tcl $(PORT_SLACK_SDC) port-slack-sessions
	@mkdir -p $(@D)
	@test -f build/wiu_quad/route.odb && test -f build/wiu_quad/route.spef || \
	  { echo "port-slack: the partition's routed database or SPEF is missing"; exit 1; }
	PORT_SLACK_CORNER=$* PORT_SLACK_OUT=$(@D) PORT_SLACK_THREADS=2 WIU_QUAD_SDC=$(abspath $(PORT_SLACK_SDC)) \
	  $(PNR) -exit scripts/port_slack.tcl > $(@D)/session.log 2>&1 && test -s $@ || \
	  { tail -20 $(@D)/session.log; exit 1; }

port-slack: $(PORT_SLACK_CORNERS:%=$(PORT_SLACK_BUILD)/%/ports.tsv) scripts/port_slack.py
	$(PYTHON) scripts/port_slack.py --build $(PORT_SLACK_BUILD) --budgets signoff/wiu_quad.toml \
	  --flat $(PORT_SLACK_FLAT) --flat-run '$(PORT_SLACK_FLAT_RUN)' --flat-table doc/budget_slack_run2.inc --flat-table-run 'flat run 2'

# The record's budget table, from the constraints that the flow reads and the
# sign-off configuration, which must agree port by port. budget-check also
# fails when the committed table is stale.
BUDGET_SDC ?= constraints/wiu_quad.sdc
BUDGET_CONFIG ?= signoff/wiu_quad.toml
BUDGET_TABLE ?= doc/port_budgets.inc
BUDGET_OPTIONS = --sdc $(BUDGET_SDC) --config $(BUDGET_CONFIG) --rtl rtl/wiu_quad.sv --out $(BUDGET_TABLE)

.PHONY: budget-table budget-check

budget-table: scripts/port_budgets.py $(BUDGET_SDC) $(BUDGET_CONFIG) rtl/wiu_quad.sv
	$(PYTHON) scripts/port_budgets.py $(BUDGET_OPTIONS)

budget-check: scripts/port_budgets.py $(BUDGET_SDC) $(BUDGET_CONFIG) rtl/wiu_quad.sv
	$(PYTHON) scripts/port_budgets.py $(BUDGET_OPTIONS) --check

# Memory clock arrivals against the mean register arrival and the registers on
# either side of each memory, with the hold cells at the memories' inputs
.PHONY: memory-clocks
MEMORY_STAGE ?= route

memory-clocks: $(LEVELS:%=build/%/reports/memory_clocks.txt)
	@head -1 -q $^

build/wiu_quad/reports/memory_clocks.txt: build/wiu_quad/$(MEMORY_STAGE).odb scripts/memory_clocks.tcl
build/wiu/reports/memory_clocks.txt: build/wiu/$(MEMORY_STAGE).odb build/wiu_quad/views/wiu_quad_slow.lib scripts/memory_clocks.tcl

$(LEVELS:%=build/%/reports/memory_clocks.txt): build/%/reports/memory_clocks.txt:
	MEMORY_LEVEL=$* MEMORY_STAGE=$(MEMORY_STAGE) MEMORY_REPORT=$(abspath $@) \
	  $(PNR) -exit scripts/memory_clocks.tcl > build/$*/logs/memory_clocks.log 2>&1 && test -s $@ || \
	  { tail -20 build/$*/logs/memory_clocks.log; rm -f $@; exit 1; }
