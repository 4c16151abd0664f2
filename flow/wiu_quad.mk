# wiu_quad partition: floorplan, placement, clock tree and routing stages, abstract views and checks.
# Each stage reads the previous stage's database, so make restarts from the stage whose inputs changed.

WIU_QUAD_BUILD := build/wiu_quad
WIU_QUAD_FLOW := flow/wiu_quad
WIU_QUAD_NETLIST ?= $(WIU_QUAD_BUILD)/synth/synth.v
WIU_QUAD_SDC ?= constraints/wiu_quad.sdc
WIU_QUAD_VIEW_STAGE ?= route
WIU_QUAD_SETUP := $(wildcard flow/lib/*.tcl) $(WIU_QUAD_FLOW)/setup.tcl
WIU_QUAD_KIT_LEF := $(FLOW_HOME)/platforms/asap7/lef
WIU_QUAD_LEFS := $(addprefix $(WIU_QUAD_KIT_LEF)/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
  asap7sc7p5t_28_SL_1x_220121a.lef fakeregfile_128x64.lef fakeregfile_32x46.lef)

PNR ?= $(error PNR is not set: the tool variables come from tools/tools.mk)
OPENROAD ?= openroad
PYTHON ?= python3

# wiu_quad_run,script,log,variables: runs one stage script with its log under logs/
wiu_quad_run = mkdir -p $(WIU_QUAD_BUILD)/logs && \
  WIU_QUAD_NETLIST=$(abspath $(WIU_QUAD_NETLIST)) WIU_QUAD_SDC=$(abspath $(WIU_QUAD_SDC)) $(3) \
  $(PNR) -exit $(WIU_QUAD_FLOW)/$(1).tcl > $(WIU_QUAD_BUILD)/logs/$(2).log 2>&1 || \
  { tail -20 $(WIU_QUAD_BUILD)/logs/$(2).log; exit 1; }

.PHONY: wiu_quad-floorplan wiu_quad-place wiu_quad-cts wiu_quad-route wiu_quad-views wiu_quad-check wiu_quad-picture

wiu_quad-floorplan: $(WIU_QUAD_BUILD)/floorplan.odb
wiu_quad-place: $(WIU_QUAD_BUILD)/place.odb
wiu_quad-cts: $(WIU_QUAD_BUILD)/cts.odb
wiu_quad-route: $(WIU_QUAD_BUILD)/route.odb

$(WIU_QUAD_BUILD)/floorplan.odb: $(WIU_QUAD_NETLIST) $(WIU_QUAD_SDC) $(WIU_QUAD_SETUP) \
  $(addprefix $(WIU_QUAD_FLOW)/,floorplan.tcl macros.tcl pins.tcl pdn.tcl)
	$(call wiu_quad_run,floorplan,floorplan)

$(WIU_QUAD_BUILD)/place.odb: $(WIU_QUAD_BUILD)/floorplan.odb $(WIU_QUAD_FLOW)/place.tcl
	$(call wiu_quad_run,place,place)

$(WIU_QUAD_BUILD)/cts.odb: $(WIU_QUAD_BUILD)/place.odb $(WIU_QUAD_FLOW)/cts.tcl
	$(call wiu_quad_run,cts,cts)

$(WIU_QUAD_BUILD)/route.odb: $(WIU_QUAD_BUILD)/cts.odb $(WIU_QUAD_FLOW)/route.tcl
	$(call wiu_quad_run,route,route)

$(WIU_QUAD_BUILD)/%.def: $(WIU_QUAD_BUILD)/%.odb
	@test -f $@

# Abstract for the top: one session for each corner, the LEF from the slow one
WIU_QUAD_CORNERS := slow fast typical
WIU_QUAD_VIEWS := $(WIU_QUAD_BUILD)/views/wiu_quad.lef $(WIU_QUAD_CORNERS:%=$(WIU_QUAD_BUILD)/views/wiu_quad_%.lib)

wiu_quad-views: $(WIU_QUAD_VIEWS)

$(WIU_QUAD_BUILD)/views/wiu_quad.lef: $(WIU_QUAD_BUILD)/views/wiu_quad_slow.lib

$(WIU_QUAD_BUILD)/views/wiu_quad_%.lib: $(WIU_QUAD_BUILD)/$(WIU_QUAD_VIEW_STAGE).odb $(WIU_QUAD_FLOW)/views.tcl
	$(call wiu_quad_run,views,views_$*,WIU_QUAD_CORNER=$* WIU_QUAD_VIEW_STAGE=$(WIU_QUAD_VIEW_STAGE))

# Floorplan and scan targets on the placed design
wiu_quad-check: $(WIU_QUAD_BUILD)/place.def
	$(PYTHON) scripts/check_floorplan.py --def $< --settings $(WIU_QUAD_FLOW)/setup.tcl \
	  --limits signoff/wiu_quad.limits.toml $(addprefix --lef ,$(WIU_QUAD_LEFS))

wiu_quad-picture: $(WIU_QUAD_BUILD)/place.png

$(WIU_QUAD_BUILD)/%.png: $(WIU_QUAD_BUILD)/%.def scripts/layout_picture.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(abspath $<) LAYOUT_PNG=$(abspath $@) LAYOUT_LEFS="$(WIU_QUAD_LEFS)" \
	  $(OPENROAD) -exit scripts/layout_picture.tcl > $(WIU_QUAD_BUILD)/logs/picture_$*.log 2>&1 && test -f $@

# GDS: the routed DEF with the cells' layout from the kit; the register files have an abstract only
WIU_QUAD_KIT_GDS := $(addprefix $(FLOW_HOME)/platforms/asap7/gds/,asap7sc7p5t_28_L_220121a.gds asap7sc7p5t_28_SL_220121a.gds)
.PHONY: wiu_quad-gds
wiu_quad-gds: $(WIU_QUAD_BUILD)/final.gds

$(WIU_QUAD_BUILD)/final.gds: $(WIU_QUAD_BUILD)/route.def scripts/gds_merge.py
	$(PYTHON) scripts/gds_merge.py --def $< --tech $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(WIU_QUAD_LEFS)) $(addprefix --gds ,$(WIU_QUAD_KIT_GDS)) \
	  --allow-empty 'fakeregfile_.*' --out $@ 2> $(WIU_QUAD_BUILD)/logs/gds.log
