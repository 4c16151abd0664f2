# wiu5, the five-collector unit top: it runs the 1.x top's stage scripts (flow/wiu) with its own
# settings (flow/wiu5/setup.tcl), netlist, partition views and build folder. Each stage reads the
# last one's database, so make restarts from the stage whose inputs changed.

WIU5_BUILD ?= build/wiu5
WIU5_FLOW := flow/wiu
WIU5_SETTINGS := flow/wiu5/setup.tcl
WIU5_NETLIST ?= $(WIU5_BUILD)/synth/synth.v
WIU5_PARTITION_VIEWS ?= build/wiu5_quad/views
WIU5_SCRIPTS := $(WIU5_FLOW)/setup.tcl $(WIU5_FLOW)/query.tcl $(WIU5_FLOW)/scan.tcl $(WIU5_SETTINGS) \
  $(wildcard flow/lib/*.tcl)

# run_wiu5_stage: script and log name
define run_wiu5_stage
	@mkdir -p $(WIU5_BUILD)/logs
	WIU_SETTINGS=$(abspath $(WIU5_SETTINGS)) WIU_BUILD=$(WIU5_BUILD) WIU_NETLIST=$(WIU5_NETLIST) \
	  WIU_PARTITION_VIEWS=$(WIU5_PARTITION_VIEWS) \
	  $(PNR) -exit $(WIU5_FLOW)/$(1).tcl > $(WIU5_BUILD)/logs/$(1).log 2>&1 \
	  || { tail -n 40 $(WIU5_BUILD)/logs/$(1).log; exit 1; }
endef

.PHONY: wiu5-floorplan wiu5-pdn wiu5-place wiu5-cts wiu5-route wiu5-picture wiu5-route-picture wiu5-gds

wiu5-floorplan: $(WIU5_BUILD)/floorplan.odb
wiu5-pdn: $(WIU5_BUILD)/pdn.odb
wiu5-place: $(WIU5_BUILD)/place.odb
wiu5-cts: $(WIU5_BUILD)/cts.odb
wiu5-route: $(WIU5_BUILD)/route.odb
wiu5-picture: $(WIU5_BUILD)/place.png
wiu5-route-picture: $(WIU5_BUILD)/route.png

# The partition's abstract and timing views come from its routed database, so every stage of the
# top times the paths across the partition's pins.
$(WIU5_BUILD)/floorplan.odb: $(WIU5_FLOW)/floorplan.tcl $(WIU5_SCRIPTS) $(WIU5_NETLIST) constraints/wiu.sdc \
    $(WIU5_PARTITION_VIEWS)/wiu5_quad.lef
	$(call run_wiu5_stage,floorplan)

# The power grid stage also writes the bump sites, the sign-off's power sources.
$(WIU5_BUILD)/pdn.odb $(WIU5_BUILD)/bumps.toml &: $(WIU5_FLOW)/pdn.tcl $(WIU5_BUILD)/floorplan.odb
	$(call run_wiu5_stage,pdn)

$(WIU5_BUILD)/place.odb $(WIU5_BUILD)/place.def $(WIU5_BUILD)/place.v &: $(WIU5_FLOW)/place.tcl \
    $(WIU5_BUILD)/pdn.odb $(WIU5_PARTITION_VIEWS)/wiu5_quad_slow.lib
	$(call run_wiu5_stage,place)

$(WIU5_BUILD)/cts.odb $(WIU5_BUILD)/cts.def $(WIU5_BUILD)/cts.v &: $(WIU5_FLOW)/clock.tcl $(WIU5_BUILD)/place.odb \
    $(WIU5_PARTITION_VIEWS)/wiu5_quad_fast.lib
	$(call run_wiu5_stage,clock)

$(WIU5_BUILD)/route.odb $(WIU5_BUILD)/route.def $(WIU5_BUILD)/route.v &: $(WIU5_FLOW)/route.tcl $(WIU5_BUILD)/cts.odb
	$(call run_wiu5_stage,route)

$(WIU5_BUILD)/%.png: $(WIU5_FLOW)/picture.tcl $(WIU5_BUILD)/%.def
	WIU_QUAD_LEF=$(WIU5_PARTITION_VIEWS)/wiu5_quad.lef WIU_DEF=$(WIU5_BUILD)/$*.def WIU_PNG=$@ \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit $(WIU5_FLOW)/picture.tcl > $(WIU5_BUILD)/logs/picture_$*.log 2>&1

# GDS of the assembled unit: the partition's own GDS in each of its four places, the kit's cells,
# and the top's memories, which have an abstract only
WIU5_LEFS := $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
  asap7sc7p5t_28_SL_1x_220121a.lef fakeregfile_64x64.lef fakeram7_64x28.lef) $(WIU5_PARTITION_VIEWS)/wiu5_quad.lef
WIU5_GDS_LIBRARIES := build/wiu5_quad/final.gds \
  $(addprefix $(FLOW_HOME)/platforms/asap7/gds/,asap7sc7p5t_28_L_220121a.gds asap7sc7p5t_28_SL_220121a.gds)

wiu5-gds: $(WIU5_BUILD)/final.gds

$(WIU5_BUILD)/final.gds: $(WIU5_BUILD)/route.def build/wiu5_quad/final.gds scripts/gds_merge.py
	$(PYTHON) scripts/gds_merge.py --def $< --tech $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(WIU5_LEFS)) $(addprefix --gds ,$(WIU5_GDS_LIBRARIES)) \
	  --allow-empty 'fakeregfile_.*|fakeram7_.*' --out $@ 2> $(WIU5_BUILD)/logs/gds.log

# Small picture of the assembled unit's GDS for the README, written by scripts/gds_picture.py
.PHONY: wiu5-gds-picture
wiu5-gds-picture: $(WIU5_BUILD)/final.gds scripts/gds_picture.py
	$(PYTHON_KLAYOUT) scripts/gds_picture.py --gds $< --layers $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp --width 360 \
	  --out runs/wiu5_gds.png
