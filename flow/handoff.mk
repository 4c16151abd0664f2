# Hand-off views of the partition and the unit for chip integration, built from the routed databases.
# The unit's come from the database after its ECO, the partition's from its 1.1 route.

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

# handoff_run,script,log,variables: one session of a hand-off script with its log under logs/
handoff_run = mkdir -p $(HANDOFF)/logs && \
  HANDOFF_OUT=$(HANDOFF) HANDOFF_THREADS=$(HANDOFF_THREADS) WIU_PARTITION_VIEWS=$(abspath $(HANDOFF)) $(3) \
  $(PNR) -exit $(HANDOFF_FLOW)/$(1).tcl > $(HANDOFF)/logs/$(2).log 2>&1 && test -s $@ || \
  { tail -20 $(HANDOFF)/logs/$(2).log; rm -f $@; exit 1; }

.PHONY: handoff handoff-gds handoff-lef handoff-liberty handoff-netlists handoff-spef handoff-sdc

handoff: $(HANDOFF_VIEWS)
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
handoff_spef = mkdir -p $(HANDOFF)/logs && \
  FLAT_EXTRACT_DB=$(abspath $(1)) FLAT_EXTRACT_SPEF=$(abspath $@) FLAT_EXTRACT_RULES=$(HANDOFF_RULES) \
  $(PNR) -exit scripts/extract_spef.tcl > $(HANDOFF)/logs/spef_$(2).log 2>&1 && test -s $@ || \
  { tail -20 $(HANDOFF)/logs/spef_$(2).log; rm -f $@; exit 1; }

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
