# Unit top physical flow. Each stage reads the last one's database, so make
# restarts from the stage whose inputs changed.

WIU_BUILD ?= build/wiu
WIU_FLOW := flow/wiu
WIU_NETLIST ?= $(WIU_BUILD)/synth/synth.v
WIU_PARTITION_VIEWS ?= build/wiu_quad/views
WIU_SCRIPTS := $(WIU_FLOW)/setup.tcl $(WIU_FLOW)/query.tcl $(WIU_FLOW)/scan.tcl $(wildcard flow/lib/*.tcl)
OPENROAD ?= openroad

# run_wiu_stage: script and log name
define run_wiu_stage
	@mkdir -p $(WIU_BUILD)/logs
	WIU_BUILD=$(WIU_BUILD) WIU_NETLIST=$(WIU_NETLIST) WIU_PARTITION_VIEWS=$(WIU_PARTITION_VIEWS) \
	  $(PNR) -exit $(WIU_FLOW)/$(1).tcl > $(WIU_BUILD)/logs/$(1).log 2>&1 \
	  || { tail -n 40 $(WIU_BUILD)/logs/$(1).log; exit 1; }
endef

.PHONY: wiu-floorplan wiu-pdn wiu-place wiu-cts wiu-route wiu-picture wiu-route-picture

wiu-floorplan: $(WIU_BUILD)/floorplan.odb
wiu-pdn: $(WIU_BUILD)/pdn.odb
wiu-place: $(WIU_BUILD)/place.odb
wiu-cts: $(WIU_BUILD)/cts.odb
wiu-route: $(WIU_BUILD)/route.odb
wiu-picture: $(WIU_BUILD)/place.png
wiu-route-picture: $(WIU_BUILD)/route.png

$(WIU_BUILD)/floorplan.odb: $(WIU_FLOW)/floorplan.tcl $(WIU_SCRIPTS) $(WIU_NETLIST) \
    constraints/wiu.sdc $(WIU_PARTITION_VIEWS)/wiu_quad.lef
	$(call run_wiu_stage,floorplan)

# The power grid stage also writes the bump sites, the sign-off's power sources.
$(WIU_BUILD)/pdn.odb $(WIU_BUILD)/bumps.toml &: $(WIU_FLOW)/pdn.tcl $(WIU_BUILD)/floorplan.odb
	$(call run_wiu_stage,pdn)

# The partition's slow view times the paths across its pins from placement on, and the fast view
# from the tree on. Both are prerequisites, so that make -j writes them before the stages read them.
$(WIU_BUILD)/place.odb $(WIU_BUILD)/place.def $(WIU_BUILD)/place.v &: $(WIU_FLOW)/place.tcl $(WIU_BUILD)/pdn.odb \
    $(WIU_PARTITION_VIEWS)/wiu_quad_slow.lib
	$(call run_wiu_stage,place)

$(WIU_BUILD)/cts.odb $(WIU_BUILD)/cts.def $(WIU_BUILD)/cts.v &: $(WIU_FLOW)/clock.tcl $(WIU_BUILD)/place.odb \
    $(WIU_PARTITION_VIEWS)/wiu_quad_fast.lib
	$(call run_wiu_stage,clock)

$(WIU_BUILD)/route.odb $(WIU_BUILD)/route.def $(WIU_BUILD)/route.v &: $(WIU_FLOW)/route.tcl $(WIU_BUILD)/cts.odb
	$(call run_wiu_stage,route)

$(WIU_BUILD)/%.png: $(WIU_FLOW)/picture.tcl $(WIU_BUILD)/%.def
	WIU_QUAD_LEF=$(WIU_PARTITION_VIEWS)/wiu_quad.lef WIU_DEF=$(WIU_BUILD)/$*.def WIU_PNG=$@ \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit $(WIU_FLOW)/picture.tcl > $(WIU_BUILD)/logs/picture_$*.log 2>&1

# GDS of the assembled unit: the partition's own GDS in each of its four places, the kit's cells,
# and the top's memories, which have an abstract only
WIU_KIT := $(FLOW_HOME)/platforms/asap7
WIU_LEFS := $(addprefix $(WIU_KIT)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
  asap7sc7p5t_28_SL_1x_220121a.lef fakeregfile_64x64.lef fakeram7_64x28.lef) $(WIU_PARTITION_VIEWS)/wiu_quad.lef
WIU_GDS_LIBRARIES := build/wiu_quad/final.gds \
  $(addprefix $(WIU_KIT)/gds/,asap7sc7p5t_28_L_220121a.gds asap7sc7p5t_28_SL_220121a.gds)
.PHONY: wiu-gds
wiu-gds: $(WIU_BUILD)/final.gds

$(WIU_BUILD)/final.gds: $(WIU_BUILD)/route.def build/wiu_quad/final.gds scripts/gds_merge.py
	$(PYTHON) scripts/gds_merge.py --def $< --tech $(WIU_KIT)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(WIU_LEFS)) $(addprefix --gds ,$(WIU_GDS_LIBRARIES)) \
	  --allow-empty 'fakeregfile_.*|fakeram7_.*' --out $@ 2> $(WIU_BUILD)/logs/gds.log

# Small picture of the assembled unit's GDS for the README, written by scripts/gds_picture.py
PYTHON_KLAYOUT ?= $(or $(PYTHON_EXE),python3)
.PHONY: wiu-gds-picture
wiu-gds-picture: $(WIU_BUILD)/final.gds scripts/gds_picture.py
	$(PYTHON_KLAYOUT) scripts/gds_picture.py --gds $< --layers $(WIU_KIT)/KLayout/asap7.lyp --width 360 \
	  --out runs/wiu_gds.png
