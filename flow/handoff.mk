# Hand-off views of the partition and the unit for chip integration, built from the routed databases.
# Release 1.2's unit views come from the database after its ECO, the partition's from its 1.1 route.
# The five-collector derivative's land in a folder of their own, named for wiu5_quad and wiu5.

HANDOFF := $(BUILD)/handoff
HANDOFF_FLOW := flow/handoff
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift
HANDOFF_THREADS ?= 1
HANDOFF_RULES := $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
PNR ?= $(error PNR is not set: the tool variables come from tools/tools.mk)

# Chains are stitched after global placement and stitched again by clock leaf
# with the clock tree, so the tree's netlist is the first with the chains as routed.
HANDOFF_SCAN_STAGE := cts

# The unit's database and its stage. The ECO adds a flop to a chain, so the
# unit's scan netlist and chain list are the ECO's.
HANDOFF_UNIT_BUILD ?= $(BUILD)/wiu_eco
HANDOFF_UNIT_STAGE ?= eco
HANDOFF_UNIT_DB := $(HANDOFF_UNIT_BUILD)/$(HANDOFF_UNIT_STAGE).odb
HANDOFF_UNIT_VARIABLES = WIU_BUILD=$(abspath $(HANDOFF_UNIT_BUILD)) HANDOFF_STAGE=$(HANDOFF_UNIT_STAGE)

handoff_names = $(foreach level,$(LEVELS),$(addprefix $(HANDOFF)/$(level),$(1)))
HANDOFF_GDS := $(call handoff_names,.gds)
HANDOFF_LEF := $(call handoff_names,.lef)
HANDOFF_QUAD_LIBERTY := $(HANDOFF_CORNERS:%=$(HANDOFF)/wiu_quad_%.lib)
HANDOFF_UNIT_LIBERTY := $(HANDOFF_CORNERS:%=$(HANDOFF)/wiu_%.lib)
HANDOFF_NETLISTS := $(call handoff_names,.v _physical.v _scan.v _scan_chains.txt)
HANDOFF_SPEF := $(call handoff_names,.spef)
HANDOFF_QUAD_SDC := $(HANDOFF_MODES:%=$(HANDOFF)/wiu_quad_%.sdc)
HANDOFF_UNIT_SDC := $(HANDOFF_MODES:%=$(HANDOFF)/wiu_%.sdc)
HANDOFF_VIEWS := $(HANDOFF_GDS) $(HANDOFF_LEF) $(HANDOFF_QUAD_LIBERTY) $(HANDOFF_UNIT_LIBERTY) \
  $(HANDOFF_NETLISTS) $(HANDOFF_SPEF) $(HANDOFF_QUAD_SDC) $(HANDOFF_UNIT_SDC)

# handoff_run,script,log,variables: one session of a hand-off script, writing into the target's
# folder, with its log under logs/. A unit is linked with the partition views of that folder.
handoff_run = mkdir -p $(@D)/logs && \
  HANDOFF_OUT=$(@D) HANDOFF_THREADS=$(HANDOFF_THREADS) WIU_PARTITION_VIEWS=$(abspath $(@D)) $(3) \
  $(PNR) -exit $(HANDOFF_FLOW)/$(1).tcl > $(@D)/logs/$(2).log 2>&1 && test -s $@ || \
  { tail -20 $(@D)/logs/$(2).log; rm -f $@; exit 1; }

.PHONY: handoff handoff-1.2 handoff-gds handoff-lef handoff-liberty handoff-netlists handoff-spef handoff-sdc

handoff: handoff-1.2 handoff-wiu5

handoff-1.2: $(HANDOFF_VIEWS)
	@cd $(HANDOFF) && ls -l $(notdir $^)

handoff-gds: $(HANDOFF_GDS)
handoff-lef: $(HANDOFF_LEF)
handoff-liberty: $(HANDOFF_QUAD_LIBERTY) $(HANDOFF_UNIT_LIBERTY)
handoff-netlists: $(HANDOFF_NETLISTS)
handoff-spef: $(HANDOFF_SPEF)
handoff-sdc: $(HANDOFF_QUAD_SDC) $(HANDOFF_UNIT_SDC)

# GDS as the flow streams it. The unit's already holds the partition's GDS in
# each of its four instances.
$(HANDOFF)/wiu_quad.gds: $(BUILD)/wiu_quad/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/wiu.gds: $(HANDOFF_UNIT_BUILD)/final.gds
	@mkdir -p $(@D)
	cp $< $@

# The partition's abstract is the one that the top was built with.
$(HANDOFF)/wiu_quad.lef: $(BUILD)/wiu_quad/views/wiu_quad.lef
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/wiu.lef: $(HANDOFF)/wiu_slow.lib
	@test -s $@

# Timing models, one corner a session. The unit's links the partition's of the same corner.
$(HANDOFF_QUAD_LIBERTY): $(HANDOFF)/wiu_quad_%.lib: $(BUILD)/wiu_quad/route.odb constraints/wiu_quad.sdc \
    $(HANDOFF_FLOW)/views.tcl
	$(call handoff_run,views,wiu_quad_$*,HANDOFF_LEVEL=wiu_quad HANDOFF_CORNER=$*)

$(HANDOFF_UNIT_LIBERTY): $(HANDOFF)/wiu_%.lib: $(HANDOFF_UNIT_DB) constraints/wiu.sdc $(HANDOFF_FLOW)/views.tcl \
    $(HANDOFF)/wiu_quad_%.lib $(HANDOFF)/wiu_quad.lef
	$(call handoff_run,views,wiu_$*,HANDOFF_LEVEL=wiu HANDOFF_CORNER=$* $(HANDOFF_UNIT_VARIABLES))

# Routed netlists without fill, decaps and taps, and with them and the supplies
$(HANDOFF)/wiu_quad.v $(HANDOFF)/wiu_quad_physical.v &: $(BUILD)/wiu_quad/route.odb $(HANDOFF_FLOW)/netlists.tcl
	$(call handoff_run,netlists,netlists_wiu_quad,HANDOFF_LEVEL=wiu_quad)

$(HANDOFF)/wiu.v $(HANDOFF)/wiu_physical.v &: $(HANDOFF_UNIT_DB) $(HANDOFF_FLOW)/netlists.tcl
	$(call handoff_run,netlists,netlists_wiu,HANDOFF_LEVEL=wiu $(HANDOFF_UNIT_VARIABLES))

# Scan-inserted netlist and its chain order, as the partition's clock tree
# stage and the unit's ECO wrote them
$(HANDOFF)/wiu_quad_scan.v: $(BUILD)/wiu_quad/$(HANDOFF_SCAN_STAGE).odb
	@mkdir -p $(@D)
	cp $(BUILD)/wiu_quad/$(HANDOFF_SCAN_STAGE).v $@

$(HANDOFF)/wiu_quad_scan_chains.txt: $(BUILD)/wiu_quad/$(HANDOFF_SCAN_STAGE).odb
	@mkdir -p $(@D)
	cp $(BUILD)/wiu_quad/reports/scan_chains.txt $@

$(HANDOFF)/wiu_scan.v: $(HANDOFF_UNIT_DB)
	@mkdir -p $(@D)
	cp $(HANDOFF_UNIT_BUILD)/$(HANDOFF_UNIT_STAGE).v $@

$(HANDOFF)/wiu_scan_chains.txt: $(HANDOFF_UNIT_DB)
	@mkdir -p $(@D)
	cp $(HANDOFF_UNIT_BUILD)/reports/scan_chains.txt $@

# Parasitics, with the kit's one set of extraction rules
handoff_spef = mkdir -p $(@D)/logs && \
  FLAT_EXTRACT_DB=$(abspath $(1)) FLAT_EXTRACT_SPEF=$(abspath $@) FLAT_EXTRACT_RULES=$(HANDOFF_RULES) \
  $(PNR) -exit scripts/extract_spef.tcl > $(@D)/logs/spef_$(2).log 2>&1 && test -s $@ || \
  { tail -20 $(@D)/logs/spef_$(2).log; rm -f $@; exit 1; }

$(HANDOFF)/wiu_quad.spef: $(BUILD)/wiu_quad/route.odb scripts/extract_spef.tcl
	$(call handoff_spef,$<,wiu_quad)

$(HANDOFF)/wiu.spef: $(HANDOFF_UNIT_DB) scripts/extract_spef.tcl
	$(call handoff_spef,$<,wiu)

# Constraints of each mode as the sign-off reads them, port drivers included
$(HANDOFF_QUAD_SDC): $(HANDOFF)/wiu_quad_%.sdc: $(BUILD)/wiu_quad/route.odb constraints/wiu_quad.sdc \
    $(HANDOFF_FLOW)/sdc.tcl
	$(call handoff_run,sdc,sdc_wiu_quad_$*,HANDOFF_LEVEL=wiu_quad HANDOFF_MODE=$*)

$(HANDOFF_UNIT_SDC): $(HANDOFF)/wiu_%.sdc: $(HANDOFF_UNIT_DB) constraints/wiu.sdc $(HANDOFF_FLOW)/sdc.tcl \
    $(HANDOFF_QUAD_LIBERTY) $(HANDOFF)/wiu_quad.lef
	$(call handoff_run,sdc,sdc_wiu_$*,HANDOFF_LEVEL=wiu HANDOFF_MODE=$* $(HANDOFF_UNIT_VARIABLES))

# Five-collector derivative

HANDOFF_WIU5 := $(BUILD)/handoff-wiu5

# Each level's database and its stage. An ECO stage may follow the route; the
# scan netlist and chain list then come from the stage that last changed a chain.
HANDOFF_WIU5_QUAD_BUILD ?= $(BUILD)/wiu5_quad
HANDOFF_WIU5_QUAD_STAGE ?= route
HANDOFF_WIU5_QUAD_SCAN_STAGE ?= $(HANDOFF_SCAN_STAGE)
HANDOFF_WIU5_QUAD_DB := $(HANDOFF_WIU5_QUAD_BUILD)/$(HANDOFF_WIU5_QUAD_STAGE).odb
HANDOFF_WIU5_BUILD ?= $(BUILD)/wiu5
HANDOFF_WIU5_STAGE ?= route
HANDOFF_WIU5_SCAN_STAGE ?= $(HANDOFF_SCAN_STAGE)
HANDOFF_WIU5_DB := $(HANDOFF_WIU5_BUILD)/$(HANDOFF_WIU5_STAGE).odb

# The derivative runs release 1.2's setup with its own settings, so every session
# names the settings file, the build folder and, for the partition, its constraints.
HANDOFF_WIU5_QUAD_VARIABLES = HANDOFF_LEVEL=wiu5_quad HANDOFF_STAGE=$(HANDOFF_WIU5_QUAD_STAGE) \
  WIU_QUAD_SETTINGS=$(abspath flow/wiu5_quad/setup.tcl) WIU_QUAD_BUILD=$(abspath $(HANDOFF_WIU5_QUAD_BUILD)) \
  WIU_QUAD_SDC=$(abspath constraints/wiu5_quad.sdc)
HANDOFF_WIU5_VARIABLES = HANDOFF_LEVEL=wiu5 HANDOFF_STAGE=$(HANDOFF_WIU5_STAGE) \
  WIU_SETTINGS=$(abspath flow/wiu5/setup.tcl) WIU_BUILD=$(abspath $(HANDOFF_WIU5_BUILD))

handoff_wiu5_names = $(foreach level,$(WIU5_LEVELS),$(addprefix $(HANDOFF_WIU5)/$(level),$(1)))
HANDOFF_WIU5_GDS := $(call handoff_wiu5_names,.gds)
HANDOFF_WIU5_LEF := $(call handoff_wiu5_names,.lef)
HANDOFF_WIU5_QUAD_LIBERTY := $(HANDOFF_CORNERS:%=$(HANDOFF_WIU5)/wiu5_quad_%.lib)
HANDOFF_WIU5_UNIT_LIBERTY := $(HANDOFF_CORNERS:%=$(HANDOFF_WIU5)/wiu5_%.lib)
HANDOFF_WIU5_NETLISTS := $(call handoff_wiu5_names,.v _physical.v _scan.v _scan_chains.txt)
HANDOFF_WIU5_SPEF := $(call handoff_wiu5_names,.spef)
HANDOFF_WIU5_QUAD_SDC := $(HANDOFF_MODES:%=$(HANDOFF_WIU5)/wiu5_quad_%.sdc)
HANDOFF_WIU5_UNIT_SDC := $(HANDOFF_MODES:%=$(HANDOFF_WIU5)/wiu5_%.sdc)
HANDOFF_WIU5_VIEWS := $(HANDOFF_WIU5_GDS) $(HANDOFF_WIU5_LEF) $(HANDOFF_WIU5_QUAD_LIBERTY) \
  $(HANDOFF_WIU5_UNIT_LIBERTY) $(HANDOFF_WIU5_NETLISTS) $(HANDOFF_WIU5_SPEF) $(HANDOFF_WIU5_QUAD_SDC) \
  $(HANDOFF_WIU5_UNIT_SDC)

# No derivative view may carry a release 1.2 cell name, so that one library can hold both units.
HANDOFF_WIU5_NAMES = $(PYTHON_KLAYOUT) scripts/check_view_names.py --unit wiu5 --partition wiu5_quad \
  --old wiu_quad --old wiu

.PHONY: handoff-wiu5 handoff-wiu5-gds handoff-wiu5-lef handoff-wiu5-liberty handoff-wiu5-netlists handoff-wiu5-spef \
  handoff-wiu5-sdc handoff-wiu5-names handoff-wiu5-names-test

handoff-wiu5: handoff-wiu5-names
	@cd $(HANDOFF_WIU5) && ls -l $(notdir $(HANDOFF_WIU5_VIEWS))

handoff-wiu5-gds: $(HANDOFF_WIU5_GDS)
handoff-wiu5-lef: $(HANDOFF_WIU5_LEF)
handoff-wiu5-liberty: $(HANDOFF_WIU5_QUAD_LIBERTY) $(HANDOFF_WIU5_UNIT_LIBERTY)
handoff-wiu5-netlists: $(HANDOFF_WIU5_NETLISTS)
handoff-wiu5-spef: $(HANDOFF_WIU5_SPEF)
handoff-wiu5-sdc: $(HANDOFF_WIU5_QUAD_SDC) $(HANDOFF_WIU5_UNIT_SDC)

handoff-wiu5-names: $(HANDOFF_WIU5_VIEWS) scripts/check_view_names.py
	$(HANDOFF_WIU5_NAMES) $(HANDOFF_WIU5_VIEWS)

# GDS as the derivative's flow streams it. The unit's holds the partition's GDS
# in each of its four instances.
$(HANDOFF_WIU5)/wiu5_quad.gds: $(HANDOFF_WIU5_QUAD_BUILD)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_WIU5)/wiu5.gds: $(HANDOFF_WIU5_BUILD)/final.gds
	@mkdir -p $(@D)
	cp $< $@

# The partition's abstract is the one that the top was built with.
$(HANDOFF_WIU5)/wiu5_quad.lef: $(HANDOFF_WIU5_QUAD_BUILD)/views/wiu5_quad.lef
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_WIU5)/wiu5.lef: $(HANDOFF_WIU5)/wiu5_slow.lib
	@test -s $@

# Timing models, one corner a session
$(HANDOFF_WIU5_QUAD_LIBERTY): $(HANDOFF_WIU5)/wiu5_quad_%.lib: $(HANDOFF_WIU5_QUAD_DB) constraints/wiu5_quad.sdc \
    flow/wiu5_quad/setup.tcl $(HANDOFF_FLOW)/views.tcl
	$(call handoff_run,views,wiu5_quad_$*,HANDOFF_CORNER=$* $(HANDOFF_WIU5_QUAD_VARIABLES))

$(HANDOFF_WIU5_UNIT_LIBERTY): $(HANDOFF_WIU5)/wiu5_%.lib: $(HANDOFF_WIU5_DB) constraints/wiu.sdc flow/wiu5/setup.tcl \
    $(HANDOFF_FLOW)/views.tcl $(HANDOFF_WIU5)/wiu5_quad_%.lib $(HANDOFF_WIU5)/wiu5_quad.lef
	$(call handoff_run,views,wiu5_$*,HANDOFF_CORNER=$* $(HANDOFF_WIU5_VARIABLES))

# Routed netlists, and the scan netlists and chain lists
$(HANDOFF_WIU5)/wiu5_quad.v $(HANDOFF_WIU5)/wiu5_quad_physical.v &: $(HANDOFF_WIU5_QUAD_DB) flow/wiu5_quad/setup.tcl \
    $(HANDOFF_FLOW)/netlists.tcl
	$(call handoff_run,netlists,netlists_wiu5_quad,$(HANDOFF_WIU5_QUAD_VARIABLES))

$(HANDOFF_WIU5)/wiu5.v $(HANDOFF_WIU5)/wiu5_physical.v &: $(HANDOFF_WIU5_DB) flow/wiu5/setup.tcl \
    $(HANDOFF_FLOW)/netlists.tcl
	$(call handoff_run,netlists,netlists_wiu5,$(HANDOFF_WIU5_VARIABLES))

$(HANDOFF_WIU5)/wiu5_quad_scan.v: $(HANDOFF_WIU5_QUAD_BUILD)/$(HANDOFF_WIU5_QUAD_SCAN_STAGE).odb
	@mkdir -p $(@D)
	cp $(HANDOFF_WIU5_QUAD_BUILD)/$(HANDOFF_WIU5_QUAD_SCAN_STAGE).v $@

$(HANDOFF_WIU5)/wiu5_quad_scan_chains.txt: $(HANDOFF_WIU5_QUAD_BUILD)/$(HANDOFF_WIU5_QUAD_SCAN_STAGE).odb
	@mkdir -p $(@D)
	cp $(HANDOFF_WIU5_QUAD_BUILD)/reports/scan_chains.txt $@

$(HANDOFF_WIU5)/wiu5_scan.v: $(HANDOFF_WIU5_BUILD)/$(HANDOFF_WIU5_SCAN_STAGE).odb
	@mkdir -p $(@D)
	cp $(HANDOFF_WIU5_BUILD)/$(HANDOFF_WIU5_SCAN_STAGE).v $@

$(HANDOFF_WIU5)/wiu5_scan_chains.txt: $(HANDOFF_WIU5_BUILD)/$(HANDOFF_WIU5_SCAN_STAGE).odb
	@mkdir -p $(@D)
	cp $(HANDOFF_WIU5_BUILD)/reports/scan_chains.txt $@

$(HANDOFF_WIU5)/wiu5_quad.spef: $(HANDOFF_WIU5_QUAD_DB) scripts/extract_spef.tcl
	$(call handoff_spef,$<,wiu5_quad)

$(HANDOFF_WIU5)/wiu5.spef: $(HANDOFF_WIU5_DB) scripts/extract_spef.tcl
	$(call handoff_spef,$<,wiu5)

$(HANDOFF_WIU5_QUAD_SDC): $(HANDOFF_WIU5)/wiu5_quad_%.sdc: $(HANDOFF_WIU5_QUAD_DB) constraints/wiu5_quad.sdc \
    flow/wiu5_quad/setup.tcl $(HANDOFF_FLOW)/sdc.tcl
	$(call handoff_run,sdc,sdc_wiu5_quad_$*,HANDOFF_MODE=$* $(HANDOFF_WIU5_QUAD_VARIABLES))

$(HANDOFF_WIU5_UNIT_SDC): $(HANDOFF_WIU5)/wiu5_%.sdc: $(HANDOFF_WIU5_DB) constraints/wiu.sdc flow/wiu5/setup.tcl \
    $(HANDOFF_FLOW)/sdc.tcl $(HANDOFF_WIU5_QUAD_LIBERTY) $(HANDOFF_WIU5)/wiu5_quad.lef
	$(call handoff_run,sdc,sdc_wiu5_$*,HANDOFF_MODE=$* $(HANDOFF_WIU5_VARIABLES))

# The name check on copies of views with a release 1.2 name put back, and on a
# GDS cut short. It passes only if every copy fails.
HANDOFF_WIU5_NAMES_TEST := $(BUILD)/handoff-wiu5-names-test
handoff-wiu5-names-test: $(HANDOFF_WIU5_VIEWS) scripts/check_view_names.py
	rm -rf $(HANDOFF_WIU5_NAMES_TEST)
	mkdir -p $(HANDOFF_WIU5_NAMES_TEST)
	sed 's/^MACRO wiu5_quad$$/MACRO wiu_quad/; s/^END wiu5_quad$$/END wiu_quad/' $(HANDOFF_WIU5)/wiu5_quad.lef \
	  > $(HANDOFF_WIU5_NAMES_TEST)/wiu5_quad.lef
	sed 's/^library (wiu5_slow)/library (wiu_slow)/' $(HANDOFF_WIU5)/wiu5_slow.lib \
	  > $(HANDOFF_WIU5_NAMES_TEST)/wiu5_slow.lib
	sed 's/^ *wiu5_quad \(u_quad2 \)/ wiu_quad \1/' $(HANDOFF_WIU5)/wiu5.v > $(HANDOFF_WIU5_NAMES_TEST)/wiu5.v
	sed '1,20s/^\*DESIGN "wiu5_quad"/*DESIGN "wiu_quad"/' $(HANDOFF_WIU5)/wiu5_quad.spef \
	  > $(HANDOFF_WIU5_NAMES_TEST)/wiu5_quad.spef
	sed 's/^current_design wiu5$$/current_design wiu/' $(HANDOFF_WIU5)/wiu5_func.sdc \
	  > $(HANDOFF_WIU5_NAMES_TEST)/wiu5_func.sdc
	head -c 1000000 $(HANDOFF_WIU5)/wiu5_quad.gds > $(HANDOFF_WIU5_NAMES_TEST)/wiu5_quad.gds
	$(PYTHON_KLAYOUT) -c 'import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); \
	  layout.cell("wiu5_quad").name = "wiu_quad"; layout.write(sys.argv[2])' \
	  $(HANDOFF_WIU5)/wiu5.gds $(HANDOFF_WIU5_NAMES_TEST)/wiu5.gds
	@log=$(HANDOFF_WIU5_NAMES_TEST).log; cases=$$(ls $(HANDOFF_WIU5_NAMES_TEST) | wc -l); \
	if $(HANDOFF_WIU5_NAMES) $(HANDOFF_WIU5_NAMES_TEST)/* > $$log; then \
	  cat $$log; echo "name check test: FAIL, the check passed on bad views"; exit 1; \
	fi; \
	cat $$log; failed=$$(grep -c '^FAIL ' $$log); \
	if [ "$$failed" != "$$cases" ]; then \
	  echo "name check test: FAIL, $$failed of $$cases bad views failed"; exit 1; \
	fi; \
	echo "name check test: PASS, all $$cases bad views failed"
