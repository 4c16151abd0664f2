# Rohtak-WIU: synthesis, layout and checks of release 1.2 (partition wiu_quad, unit top wiu and its
# ECO wiu_eco) and of the five-collector derivative (partition wiu5_quad, unit top wiu5)

BUILD := build
LEVELS := wiu_quad wiu
WIU5_LEVELS := wiu5_quad wiu5
SYNTH_LEVELS := $(LEVELS) $(WIU5_LEVELS)
RTL := $(wildcard rtl/*.sv)
PYTHON ?= python3
SIGNOFF ?= signoff
SIGNOFF_CORES ?= 4

include tools/tools.mk
include $(sort $(wildcard flow/*.mk))

.DELETE_ON_ERROR:
.PHONY: all synth $(SYNTH_LEVELS:%=synth-%) size $(SYNTH_LEVELS:%=size-%) collectors \
  function function-1.2 function-wiu5 early $(SYNTH_LEVELS:%=early-%) equiv $(SYNTH_LEVELS:%=equiv-%) ci

all: synth

# Synthesis

synth: $(SYNTH_LEVELS:%=synth-%)

$(SYNTH_LEVELS:%=synth-%): synth-%: $(BUILD)/%/synth/synth.v
	@$(call synth_summary,$(BUILD)/$*/synth)

$(BUILD)/%/synth/synth.v: designs/%.json constraints/%.sdc $(SYNTH_SCRIPT) $(RTL)
	@mkdir -p $(@D)
	$(call synth_run,$*,$(@D)) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }

# Planned cells of each level. The check allows 1.5 times the plan, buffers and ties aside. The
# derivative's partition is planned at its first synthesis (86,909 cells at c6ed830).
PLANNED_wiu_quad := 75000
PLANNED_wiu := 20000
PLANNED_wiu5_quad := 86909
PLANNED_wiu5 := 20000

size: $(SYNTH_LEVELS:%=size-%)

$(SYNTH_LEVELS:%=size-%): size-%: $(BUILD)/%/synth/synth.v scripts/check_size.py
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

# The two units' checks run side by side, each on its own share of the cores.
function:
	$(MAKE) --no-print-directory -j 2 function-1.2 function-wiu5

function-1.2: $(ECO_SOURCES)/applied
	$(SIGNOFF) run -j $(SIGNOFF_CORES) signoff/wiu.toml --only $(FUNCTION_CHECKS) --out $(BUILD)/ci/function-wiu
	$(SIGNOFF) run -j $(SIGNOFF_CORES) signoff/wiu_quad.toml --only lock,design --out $(BUILD)/ci/function-wiu_quad
	$(SIGNOFF) run -j $(SIGNOFF_CORES) signoff/wiu_eco.toml --only lock,design,bench --out $(BUILD)/ci/function-wiu_eco

function-wiu5: $(WIU5_SOURCES)/applied
	$(SIGNOFF) run -j $(SIGNOFF_CORES) signoff/wiu5.toml --only $(FUNCTION_CHECKS) --out $(BUILD)/ci/function-wiu5
	$(SIGNOFF) run -j $(SIGNOFF_CORES) signoff/wiu5_quad.toml --only $(FUNCTION_CHECKS) --out $(BUILD)/ci/function-wiu5_quad

# Constraints against the limits, on the placed DEF where the flow has written
# one since the last synthesis, else on the synthesized netlist.
early: $(SYNTH_LEVELS:%=early-%)

$(SYNTH_LEVELS:%=early-%): early-%: $(BUILD)/%/synth/synth.v
	@input=$(BUILD)/$*/place.def; \
	if [ ! $$input -nt $< ]; then input=$<; fi; \
	echo "early check of $* on $$input"; \
	$(SIGNOFF) run -j $(SIGNOFF_CORES) signoff/$*.toml --early $$input --out $(BUILD)/ci/early-$*

# Sign-off of every level from its GDS, each partition before its tops, since a top's levels check
# reads its partition's run: the derivative's partition and top, then release 1.2's partition, its
# 1.1 top and the unit after its ECO. The whole runs and the own checks go one at a time, because
# two partitions' runs side by side took all 47 GB and the memory killer stopped one of them. With
# make -j 2 the layouts of both units are built beside them. Each run lands in build/signoff/NAME.
# A partition's views are written before its run, and its top is routed on them. The rebuild is
# compared with release 1.2's files at the end.
.PHONY: signoff signoff-wiu_quad signoff-wiu signoff-wiu_eco signoff-wiu5_quad signoff-wiu5 own-checks \
  own-checks-wiu5

SIGNOFF_RUNS ?= signoff-wiu_quad signoff-wiu signoff-wiu_eco signoff-wiu5_quad signoff-wiu5
OWN_CHECKS ?= own-checks $(if $(filter signoff-wiu5,$(SIGNOFF_RUNS)),own-checks-wiu5)
signoff: $(SIGNOFF_RUNS) $(OWN_CHECKS)
	$(MAKE) --no-print-directory release-1.2-signoff-compare

# Whole runs record their figures in runs/signoff.csv.
SIGNOFF_WHOLE_CORES ?= 7
SIGNOFF_WHOLE_OPTIONS ?= --record

signoff-wiu_quad: $(BUILD)/wiu_quad/final.gds $(WIU_QUAD_VIEWS) $(BUILD)/wiu_quad/synth/synth.v \
    | $(filter signoff-wiu5_quad signoff-wiu5 own-checks-wiu5,$(SIGNOFF_RUNS) $(OWN_CHECKS))
	$(SIGNOFF) run -j $(SIGNOFF_WHOLE_CORES) signoff/wiu_quad.toml $(SIGNOFF_WHOLE_OPTIONS)

signoff-wiu: $(BUILD)/wiu/final.gds $(BUILD)/wiu/synth/synth.v | signoff-wiu_quad
	$(SIGNOFF) run -j $(SIGNOFF_WHOLE_CORES) signoff/wiu.toml $(SIGNOFF_WHOLE_OPTIONS)

signoff-wiu_eco: $(BUILD)/wiu_eco/final.gds $(BUILD)/wiu_eco/synth/synth.v | signoff-wiu_quad \
    $(filter signoff-wiu,$(SIGNOFF_RUNS))
	$(SIGNOFF) run -j $(SIGNOFF_WHOLE_CORES) signoff/wiu_eco.toml $(SIGNOFF_WHOLE_OPTIONS)

signoff-wiu5_quad: $(BUILD)/wiu5_quad/final.gds $(WIU5_QUAD_VIEWS) $(BUILD)/wiu5_quad/synth/synth.v wiu5_quad-electrical
	$(SIGNOFF) run -j $(SIGNOFF_WHOLE_CORES) signoff/wiu5_quad.toml $(SIGNOFF_WHOLE_OPTIONS)

signoff-wiu5: $(BUILD)/wiu5/final.gds $(BUILD)/wiu5/synth/synth.v | signoff-wiu5_quad
	$(SIGNOFF) run -j $(SIGNOFF_WHOLE_CORES) signoff/wiu5.toml $(SIGNOFF_WHOLE_OPTIONS)

# The partition's scan shift and four-state checks, the memory wrappers, and on the ECO unit scan
# shift, four-state simulation, flat timing and the targets that the sign-off does not measure
own-checks: | $(filter signoff-wiu_quad signoff-wiu signoff-wiu_eco own-checks-wiu5,$(SIGNOFF_RUNS) $(OWN_CHECKS))
	$(MAKE) --no-print-directory -k SCAN_STAGE=route scan-shift-wiu_quad xcheck-wiu_quad memory-gates eco-checks

# The same on the derivative: scan shift of both levels, four-state simulation, flat timing and targets
own-checks-wiu5: | signoff-wiu5
	$(MAKE) --no-print-directory -k wiu5-checks

# Release 2.0: every level rebuilt, the sign-off of release 1.2's partition and ECO unit and of the
# derivative's partition and unit under the release bars (nothing may be open, and the main figures
# must lie within 2% of runs/signoff.csv, which the last whole runs recorded), the own checks on both
# units, both units' hand-off views, the comparison with release 1.2's files and the derivative's
# SHA-256 record.
.PHONY: release
release:
	$(MAKE) --no-print-directory signoff SIGNOFF_WHOLE_OPTIONS=--release \
	  SIGNOFF_RUNS="signoff-wiu_quad signoff-wiu_eco signoff-wiu5_quad signoff-wiu5"
	$(MAKE) --no-print-directory handoff
	$(MAKE) --no-print-directory release-1.2-compare
	$(MAKE) --no-print-directory release-2.0-record

# Equivalence of the last netlist that the flow wrote with the RTL
equiv: $(SYNTH_LEVELS:%=equiv-%)

$(SYNTH_LEVELS:%=equiv-%): equiv-%: $(BUILD)/%/synth/synth.v
	@netlist=$<; \
	for stage in route cts place; do \
	  if [ $(BUILD)/$*/$$stage.v -nt $< ]; then netlist=$(BUILD)/$*/$$stage.v; break; fi; \
	done; \
	echo "equivalence of $$netlist with the RTL"; \
	$(call equiv_run,$*,$$netlist,$(BUILD)/ci/equiv-$*,$(BUILD)/$*/synth/stages)

# Continuous integration. The sign-off's checks of the RTL and bench run beside synthesis and
# layout, for the ECO's patched sources and the derivative's too. Layout of both units (release
# 1.2's with the ECO round on the routed top, the derivative's partition, its views and its top
# through detailed routing), the partition's early check and the floorplan checks then run side by
# side, as far as each gets, with the routed slack of every level and both partitions' early checks.
# The tops' early checks, the equivalence checks of every level's last netlist, and the comparison of
# the rebuilt release 1.2 files with their record follow. Every step runs, and any failure fails the run.
CI_FLOW_TARGETS ?= wiu_quad-route wiu_quad-views wiu-route eco-route wiu5_quad-route wiu5_quad-views wiu5-route
CI_CHECK_TARGETS ?= wiu_quad-check wiu5_quad-check checks route-slack budget-check wiu5-budget-check
CI_JOBS ?= 3
CI_STEPS := "synth size" "-k -j $(CI_JOBS) $(CI_FLOW_TARGETS) $(CI_CHECK_TARGETS) ci-early-wiu_quad ci-early-wiu5_quad" early-wiu early-wiu5 equiv \
  equiv-wiu_eco release-1.2-ci-compare

# Routed slack of each level in the flow's own timing: setup and hold at least zero
.PHONY: route-slack
ROUTE_SLACK_REPORTS ?= $(BUILD)/wiu_quad/reports/route.rpt $(BUILD)/wiu/reports/route.rpt \
  $(BUILD)/wiu_eco/reports/eco.rpt $(BUILD)/wiu5_quad/reports/route.rpt $(BUILD)/wiu5/reports/route.rpt
route-slack: $(BUILD)/wiu_quad/route.odb $(BUILD)/wiu/route.odb $(BUILD)/wiu_eco/eco.odb $(BUILD)/wiu5_quad/route.odb \
    $(BUILD)/wiu5/route.odb
	$(PYTHON) scripts/check_route_slack.py $(ROUTE_SLACK_REPORTS)

.PHONY: ci-early-wiu_quad ci-early-wiu5_quad
ci-early-wiu_quad ci-early-wiu5_quad: ci-early-%: $(BUILD)/%/place.def
	$(SIGNOFF) run -j $(SIGNOFF_CORES) signoff/$*.toml --early $< --out $(BUILD)/ci/early-$*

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
