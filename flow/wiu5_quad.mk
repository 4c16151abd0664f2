# wiu5_quad, the five-collector partition: floorplan, placement, clock tree and routing stages, abstract
# views and checks. It runs the 1.x partition's stage scripts (flow/wiu_quad) with its own settings
# (flow/wiu5_quad/setup.tcl), netlist, constraints and build folder. Each stage reads the previous
# stage's database, so make restarts from the stage whose inputs changed.

WIU5_QUAD_BUILD := build/wiu5_quad
WIU5_QUAD_FLOW := flow/wiu_quad
WIU5_QUAD_NETLIST ?= $(WIU5_QUAD_BUILD)/synth/synth.v
WIU5_QUAD_SDC ?= constraints/wiu5_quad.sdc
WIU5_QUAD_VIEW_STAGE ?= route
WIU5_QUAD_SETTINGS := flow/wiu5_quad/setup.tcl
WIU5_QUAD_SETUP := $(wildcard flow/lib/*.tcl) $(WIU5_QUAD_FLOW)/setup.tcl $(WIU5_QUAD_SETTINGS)
WIU5_QUAD_KIT_LEF := $(FLOW_HOME)/platforms/asap7/lef
WIU5_QUAD_LEFS := $(addprefix $(WIU5_QUAD_KIT_LEF)/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
  asap7sc7p5t_28_SL_1x_220121a.lef fakeregfile_128x64.lef fakeregfile_32x46.lef)

PNR ?= $(error PNR is not set: the tool variables come from tools/tools.mk)
OPENROAD ?= openroad
PYTHON ?= python3

# wiu5_quad_run,script,log,variables: runs one stage script with its log under logs/
wiu5_quad_run = mkdir -p $(WIU5_QUAD_BUILD)/logs && \
  WIU_QUAD_SETTINGS=$(abspath $(WIU5_QUAD_SETTINGS)) WIU_QUAD_BUILD=$(abspath $(WIU5_QUAD_BUILD)) \
  WIU_QUAD_NETLIST=$(abspath $(WIU5_QUAD_NETLIST)) WIU_QUAD_SDC=$(abspath $(WIU5_QUAD_SDC)) $(3) \
  $(PNR) -exit $(WIU5_QUAD_FLOW)/$(1).tcl > $(WIU5_QUAD_BUILD)/logs/$(2).log 2>&1 || \
  { tail -20 $(WIU5_QUAD_BUILD)/logs/$(2).log; exit 1; }

.PHONY: wiu5_quad-floorplan wiu5_quad-place wiu5_quad-cts wiu5_quad-route wiu5_quad-views wiu5_quad-check wiu5_quad-picture \
  wiu5_quad-congestion-picture

wiu5_quad-floorplan: $(WIU5_QUAD_BUILD)/floorplan.odb
wiu5_quad-place: $(WIU5_QUAD_BUILD)/place.odb
wiu5_quad-cts: $(WIU5_QUAD_BUILD)/cts.odb
wiu5_quad-route: $(WIU5_QUAD_BUILD)/route.odb

$(WIU5_QUAD_BUILD)/floorplan.odb: $(WIU5_QUAD_NETLIST) $(WIU5_QUAD_SDC) $(WIU5_QUAD_SETUP) \
  $(addprefix $(WIU5_QUAD_FLOW)/,floorplan.tcl macros.tcl pins.tcl pdn.tcl)
	$(call wiu5_quad_run,floorplan,floorplan)

$(WIU5_QUAD_BUILD)/place.odb: $(WIU5_QUAD_BUILD)/floorplan.odb $(WIU5_QUAD_FLOW)/place.tcl
	$(call wiu5_quad_run,place,place)

$(WIU5_QUAD_BUILD)/cts.odb: $(WIU5_QUAD_BUILD)/place.odb $(WIU5_QUAD_FLOW)/cts.tcl
	$(call wiu5_quad_run,cts,cts)

$(WIU5_QUAD_BUILD)/route.odb: $(WIU5_QUAD_BUILD)/cts.odb $(WIU5_QUAD_FLOW)/route.tcl
	$(call wiu5_quad_run,route,route)

$(WIU5_QUAD_BUILD)/%.def: $(WIU5_QUAD_BUILD)/%.odb
	@test -f $@

# Abstract for the top: one session for each corner, the LEF from the slow one
WIU5_QUAD_CORNERS := slow fast typical
WIU5_QUAD_VIEWS := $(WIU5_QUAD_BUILD)/views/wiu5_quad.lef $(WIU5_QUAD_CORNERS:%=$(WIU5_QUAD_BUILD)/views/wiu5_quad_%.lib)

wiu5_quad-views: $(WIU5_QUAD_VIEWS)

$(WIU5_QUAD_BUILD)/views/wiu5_quad.lef: $(WIU5_QUAD_BUILD)/views/wiu5_quad_slow.lib

$(WIU5_QUAD_BUILD)/views/wiu5_quad_%.lib: $(WIU5_QUAD_BUILD)/$(WIU5_QUAD_VIEW_STAGE).odb $(WIU5_QUAD_FLOW)/views.tcl
	$(call wiu5_quad_run,views,views_$*,WIU_QUAD_CORNER=$* WIU_QUAD_VIEW_STAGE=$(WIU5_QUAD_VIEW_STAGE))

# Slew, load and port buffers of the routed partition on its extracted wires, ahead of the sign-off
.PHONY: wiu5_quad-electrical
wiu5_quad-electrical: $(WIU5_QUAD_BUILD)/$(WIU5_QUAD_VIEW_STAGE).odb $(WIU5_QUAD_FLOW)/electrical.tcl
	$(call wiu5_quad_run,electrical,electrical_$(WIU5_QUAD_VIEW_STAGE),WIU_QUAD_CHECK_STAGE=$(WIU5_QUAD_VIEW_STAGE))

# Floorplan and scan targets on the placed design
wiu5_quad-check: $(WIU5_QUAD_BUILD)/place.def
	$(PYTHON) scripts/check_floorplan.py --def $< --settings $(WIU5_QUAD_FLOW)/setup.tcl --settings $(WIU5_QUAD_SETTINGS) \
	  --limits signoff/wiu5_quad.limits.toml $(addprefix --lef ,$(WIU5_QUAD_LEFS))

wiu5_quad-picture: $(WIU5_QUAD_BUILD)/place.png

$(WIU5_QUAD_BUILD)/%.png: $(WIU5_QUAD_BUILD)/%.def scripts/layout_picture.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(abspath $<) LAYOUT_PNG=$(abspath $@) LAYOUT_LEFS="$(WIU5_QUAD_LEFS)" \
	  $(OPENROAD) -exit scripts/layout_picture.tcl > $(WIU5_QUAD_BUILD)/logs/picture_$*.log 2>&1 && test -f $@

# GDS: the routed DEF with the cells' layout from the kit; the register files have an abstract only
WIU5_QUAD_KIT_GDS := $(addprefix $(FLOW_HOME)/platforms/asap7/gds/,asap7sc7p5t_28_L_220121a.gds asap7sc7p5t_28_SL_220121a.gds)
.PHONY: wiu5_quad-gds
wiu5_quad-gds: $(WIU5_QUAD_BUILD)/final.gds

$(WIU5_QUAD_BUILD)/final.gds: $(WIU5_QUAD_BUILD)/route.def scripts/gds_merge.py
	$(PYTHON) scripts/gds_merge.py --def $< --tech $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(WIU5_QUAD_LEFS)) $(addprefix --gds ,$(WIU5_QUAD_KIT_GDS)) \
	  --allow-empty 'fakeregfile_.*' --out $@ 2> $(WIU5_QUAD_BUILD)/logs/gds.log

# Congestion map of the placed partition, from a global route of the placed DEF
wiu5_quad-congestion-picture: $(WIU5_QUAD_BUILD)/place_congestion.png

$(WIU5_QUAD_BUILD)/place_congestion.png: $(WIU5_QUAD_BUILD)/place.def scripts/congestion_picture.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(abspath $<) LAYOUT_PNG=$(abspath $@) LAYOUT_LEFS="$(WIU5_QUAD_LEFS)" \
	  LAYOUT_LAYERS=M2-M6 $(OPENROAD) -exit scripts/congestion_picture.tcl > $(WIU5_QUAD_BUILD)/logs/congestion_picture.log 2>&1 \
	  && test -f $@

# The committed pictures of the placed partition
.PHONY: wiu5_quad-run-pictures
wiu5_quad-run-pictures: $(WIU5_QUAD_BUILD)/place.def scripts/layout_picture.tcl scripts/congestion_picture.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(abspath $<) LAYOUT_PNG=$(abspath runs/wiu5_quad_place.png) LAYOUT_WIDTH=480 \
	  LAYOUT_LEFS="$(WIU5_QUAD_LEFS)" $(OPENROAD) -exit scripts/layout_picture.tcl > $(WIU5_QUAD_BUILD)/logs/run_picture.log 2>&1
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(abspath $<) LAYOUT_PNG=$(abspath runs/wiu5_quad_congestion.png) LAYOUT_WIDTH=480 \
	  LAYOUT_LEFS="$(WIU5_QUAD_LEFS)" LAYOUT_LAYERS=M2-M6 $(OPENROAD) -exit scripts/congestion_picture.tcl \
	  > $(WIU5_QUAD_BUILD)/logs/run_congestion_picture.log 2>&1
	test -s runs/wiu5_quad_place.png && test -s runs/wiu5_quad_congestion.png
