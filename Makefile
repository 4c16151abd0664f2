# Rohtak-WIU: synthesis, layout and checks of the partition wiu_quad and the unit top wiu

BUILD := build
LEVELS := wiu_quad wiu
RTL := $(wildcard rtl/*.sv)
PYTHON ?= python3
SIGNOFF ?= signoff
SIGNOFF_CORES ?= 4

include tools/tools.mk
include $(sort $(wildcard flow/*.mk))

.DELETE_ON_ERROR:
.PHONY: all synth $(LEVELS:%=synth-%) size $(LEVELS:%=size-%) collectors \
  function early $(LEVELS:%=early-%) equiv $(LEVELS:%=equiv-%) ci

all: synth

# Synthesis

synth: $(LEVELS:%=synth-%)

$(LEVELS:%=synth-%): synth-%: $(BUILD)/%/synth/synth.v
	@$(call synth_summary,$(BUILD)/$*/synth)

$(BUILD)/%/synth/synth.v: designs/%.json constraints/%.sdc $(SYNTH_SCRIPT) $(RTL)
	@mkdir -p $(@D)
	$(call synth_run,$*,$(@D)) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }

# Planned cells of each level. The check allows 1.5 times the plan, buffers and ties aside.
PLANNED_wiu_quad := 75000
PLANNED_wiu := 20000

size: $(LEVELS:%=size-%)

$(LEVELS:%=size-%): size-%: $(BUILD)/%/synth/synth.v scripts/check_size.py
	$(PYTHON) scripts/check_size.py $< --planned $(PLANNED_$*)

# Partition size against the collector count, in scratch runs outside the main build
COLLECTOR_COUNTS := 5 4 3

collectors:
	@for count in $(COLLECTOR_COUNTS); do \
	  out=$(BUILD)/synth/collectors-$$count; \
	  mkdir -p $$out; \
	  $(call synth_run,wiu_quad,$$out,COLLECTORS=$$count) > $$out/synth.log 2>&1 || { tail -20 $$out/synth.log; exit 1; }; \
	done
	@$(call synth_summary,$(COLLECTOR_COUNTS:%=$(BUILD)/synth/collectors-%))

# Sign-off checks that need no layout

FUNCTION_CHECKS ?= lock,design,bench,mutants,coverage

function: $(ECO_SOURCES)/applied
	$(SIGNOFF) run -j $(SIGNOFF_CORES) signoff/wiu.toml --only $(FUNCTION_CHECKS) --out $(BUILD)/ci/function-wiu
	$(SIGNOFF) run -j $(SIGNOFF_CORES) signoff/wiu_quad.toml --only lock,design --out $(BUILD)/ci/function-wiu_quad
	$(SIGNOFF) run -j $(SIGNOFF_CORES) signoff/wiu_eco.toml --only lock,design,bench --out $(BUILD)/ci/function-wiu_eco

# Constraints against the limits, on the placed DEF where the flow has written
# one since the last synthesis, else on the synthesized netlist.
early: $(LEVELS:%=early-%)

$(LEVELS:%=early-%): early-%: $(BUILD)/%/synth/synth.v
	@input=$(BUILD)/$*/place.def; \
	if [ ! $$input -nt $< ]; then input=$<; fi; \
	echo "early check of $* on $$input"; \
	$(SIGNOFF) run -j $(SIGNOFF_CORES) signoff/$*.toml --early $$input --out $(BUILD)/ci/early-$*

# Sign-off of every level from its GDS, partition first, since the tops' levels checks read the
# partition's run, then the release 1.1 top and the unit after its ECO, one run at a time, then the
# project's own checks on the ECO unit. Each run lands in build/signoff/NAME. The partition's views
# are written before its run, and the top is routed on them.
.PHONY: signoff signoff-wiu_quad signoff-wiu signoff-wiu_eco own-checks

SIGNOFF_RUNS ?= signoff-wiu_quad signoff-wiu signoff-wiu_eco
signoff: $(SIGNOFF_RUNS) own-checks

# Whole runs take eight jobs and record their figures in runs/signoff.csv.
SIGNOFF_WHOLE_CORES ?= 8
SIGNOFF_WHOLE_OPTIONS ?= --record

signoff-wiu_quad: $(BUILD)/wiu_quad/final.gds $(WIU_QUAD_VIEWS) $(BUILD)/wiu_quad/synth/synth.v
	$(SIGNOFF) run -j $(SIGNOFF_WHOLE_CORES) signoff/wiu_quad.toml $(SIGNOFF_WHOLE_OPTIONS)

signoff-wiu: $(BUILD)/wiu/final.gds $(BUILD)/wiu/synth/synth.v | signoff-wiu_quad
	$(SIGNOFF) run -j $(SIGNOFF_WHOLE_CORES) signoff/wiu.toml $(SIGNOFF_WHOLE_OPTIONS)

signoff-wiu_eco: $(BUILD)/wiu_eco/final.gds $(BUILD)/wiu_eco/synth/synth.v | signoff-wiu_quad \
    $(filter signoff-wiu,$(SIGNOFF_RUNS))
	$(SIGNOFF) run -j $(SIGNOFF_WHOLE_CORES) signoff/wiu_eco.toml $(SIGNOFF_WHOLE_OPTIONS)

# The partition's scan shift and four-state checks, the memory wrappers, and on the ECO unit scan
# shift, four-state simulation, flat timing and the targets that the sign-off does not measure
own-checks: | signoff-wiu_eco
	$(MAKE) --no-print-directory -k SCAN_STAGE=route scan-shift-wiu_quad xcheck-wiu_quad memory-gates eco-checks

# Release: both levels to GDS and the ECO on the top, the sign-off of the partition and of the ECO
# unit under the release bars (nothing may be open, and the main figures must lie within 2% of
# runs/signoff.csv, which the last whole runs recorded), the own checks, then the hand-off views.
.PHONY: release
release:
	$(MAKE) --no-print-directory signoff SIGNOFF_WHOLE_OPTIONS=--release SIGNOFF_RUNS="signoff-wiu_quad signoff-wiu_eco"
	$(MAKE) --no-print-directory handoff

# Equivalence of the last netlist that the flow wrote with the RTL
equiv: $(LEVELS:%=equiv-%)

$(LEVELS:%=equiv-%): equiv-%: $(BUILD)/%/synth/synth.v
	@netlist=$<; \
	for stage in route cts place; do \
	  if [ $(BUILD)/$*/$$stage.v -nt $< ]; then netlist=$(BUILD)/$*/$$stage.v; break; fi; \
	done; \
	echo "equivalence of $$netlist with the RTL"; \
	$(call equiv_run,$*,$$netlist,$(BUILD)/ci/equiv-$*,$(BUILD)/$*/synth/stages)

# Continuous integration. The sign-off's checks of the RTL and bench run
# beside synthesis and layout, for the ECO's patched sources too. Layout with
# the ECO round on the routed top, the partition's early check and the
# floorplan checks then run side by side, as far as each gets, and the top's
# early check and the equivalence checks, the ECO netlist's among them,
# follow. Every step runs, and any failure fails the run.
CI_FLOW_TARGETS ?= wiu_quad-route wiu_quad-views wiu-route eco-route
CI_CHECK_TARGETS ?= wiu_quad-check checks route-slack budget-check
CI_JOBS ?= 3
CI_STEPS := "synth size" "-k -j $(CI_JOBS) $(CI_FLOW_TARGETS) $(CI_CHECK_TARGETS) ci-early-wiu_quad" early-wiu equiv \
  equiv-wiu_eco

# Routed slack of each level in the flow's own timing: setup and hold at least zero
.PHONY: route-slack
route-slack: $(BUILD)/wiu_quad/route.odb $(BUILD)/wiu/route.odb $(BUILD)/wiu_eco/eco.odb
	$(PYTHON) scripts/check_route_slack.py $(BUILD)/wiu_quad/reports/route.rpt $(BUILD)/wiu/reports/route.rpt \
	  $(BUILD)/wiu_eco/reports/eco.rpt

.PHONY: ci-early-wiu_quad
ci-early-wiu_quad: $(BUILD)/wiu_quad/place.def
	$(SIGNOFF) run -j $(SIGNOFF_CORES) signoff/wiu_quad.toml --early $< --out $(BUILD)/ci/early-wiu_quad

ci:
	@mkdir -p $(BUILD)/ci
	@rm -f $(BUILD)/ci/function.status; \
	( start=$$(date +%s); \
	  $(MAKE) --no-print-directory function > $(BUILD)/ci/function.log 2>&1; \
	  echo $$? > $(BUILD)/ci/function.status; \
	  echo "ci: make function took $$(( $$(date +%s) - start )) s" >> $(BUILD)/ci/function.log ) & \
	failed=""; \
	for step in $(CI_STEPS); do \
	  start=$$(date +%s); \
	  $(MAKE) --no-print-directory $$step || failed="$$failed [$$step]"; \
	  echo "ci: make $$step took $$(( $$(date +%s) - start )) s"; \
	done; \
	wait; \
	cat $(BUILD)/ci/function.log; \
	if [ "$$(cat $(BUILD)/ci/function.status 2>/dev/null)" != 0 ]; then failed="$$failed [function]"; fi; \
	if [ -n "$$failed" ]; then echo "ci: FAILED$$failed"; exit 1; fi; \
	echo "ci: PASSED"
