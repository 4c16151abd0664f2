# Functional ECO of the release 1.1 unit top (wiu_eco). The 1.1 sources stay as they are. The
# patches in eco/ are applied to a copy under build/eco/src, which is synthesized for the
# equivalence and sign-off checks, and the change itself is made by flow/wiu/eco.tcl on the
# routed 1.1 top database.

ECO_SOURCES := $(BUILD)/eco/src
ECO_PATCHES := eco/rtl.patch eco/tb.patch
WIU_ECO_BUILD := $(BUILD)/wiu_eco
PNR ?= $(error PNR is not set: the tool variables come from tools/tools.mk)

.PHONY: eco-sources eco-synth eco-route eco-gds eco-picture equiv-wiu_eco equiv-wiu_eco-unpatched \
  eco-checks scan-shift-wiu_eco xcheck-wiu_eco eco-flat-timing eco-targets eco-flat-record eco-cells-picture

# Patched copy of the RTL and the testbench. A hunk that does not apply
# exactly stops the build.
eco-sources: $(ECO_SOURCES)/applied

$(ECO_SOURCES)/applied: $(ECO_PATCHES) $(RTL) $(wildcard tb/*.sv)
	rm -rf $(ECO_SOURCES)
	mkdir -p $(ECO_SOURCES)
	cp -r rtl tb $(ECO_SOURCES)/
	for file in $(ECO_PATCHES); do \
	  patch --quiet --fuzz=0 --no-backup-if-mismatch -p1 -d $(ECO_SOURCES) < $$file || exit 1; \
	done
	touch $@

# Synthesis of the patched RTL, the reference of the equivalence and sign-off checks
eco-synth: $(WIU_ECO_BUILD)/synth/synth.v

$(WIU_ECO_BUILD)/synth/synth.v: $(ECO_SOURCES)/applied designs/wiu_eco.json constraints/wiu.sdc $(SYNTH_SCRIPT)
	@mkdir -p $(@D)
	$(call synth_run,wiu_eco,$(@D)) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@$(call synth_summary,$(@D))

# The ECO round on the routed 1.1 top: new cells placed beside their logic with every standing
# cell locked, the touched nets rerouted, fill and supplies restored
eco-route: $(WIU_ECO_BUILD)/eco.odb

# The top's make file comes later, so its paths are spelled out here.
$(WIU_ECO_BUILD)/eco.odb $(WIU_ECO_BUILD)/eco.def $(WIU_ECO_BUILD)/eco.v &: flow/wiu/eco.tcl flow/wiu/setup.tcl \
    flow/wiu/query.tcl flow/wiu/scan.tcl $(wildcard flow/lib/*.tcl) $(BUILD)/wiu/route.odb
	@mkdir -p $(WIU_ECO_BUILD)/logs
	WIU_ECO_BUILD=$(abspath $(WIU_ECO_BUILD)) $(PNR) -exit flow/wiu/eco.tcl > $(WIU_ECO_BUILD)/logs/eco.log 2>&1 \
	  || { tail -n 40 $(WIU_ECO_BUILD)/logs/eco.log; exit 1; }

eco-gds: $(WIU_ECO_BUILD)/final.gds

$(WIU_ECO_BUILD)/final.gds: $(WIU_ECO_BUILD)/eco.def build/wiu_quad/final.gds scripts/gds_merge.py
	$(PYTHON) scripts/gds_merge.py --def $< --tech $(WIU_KIT)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(WIU_LEFS)) $(addprefix --gds ,$(WIU_GDS_LIBRARIES)) \
	  --allow-empty 'fakeregfile_.*|fakeram7_.*' --out $@ 2> $(WIU_ECO_BUILD)/logs/gds.log

eco-picture: $(WIU_ECO_BUILD)/eco.png

$(WIU_ECO_BUILD)/eco.png: flow/wiu/picture.tcl $(WIU_ECO_BUILD)/eco.def
	WIU_QUAD_LEF=$(WIU_PARTITION_VIEWS)/wiu_quad.lef WIU_DEF=$(WIU_ECO_BUILD)/eco.def WIU_PNG=$@ \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit flow/wiu/picture.tcl > $(WIU_ECO_BUILD)/logs/picture.log 2>&1

# The ECO netlist against the patched RTL, which must pass, and against the
# unpatched 1.1 RTL, which must fail on the changed registers. The hints come
# from the synthesis of the RTL that is compared: with the 1.1 synthesis' hints
# the proof against the patched RTL ended undecided after 7 minutes.
equiv-wiu_eco: $(WIU_ECO_BUILD)/eco.odb $(WIU_ECO_BUILD)/synth/synth.v
	$(call equiv_run,wiu_eco,$(WIU_ECO_BUILD)/eco.v,$(BUILD)/ci/equiv-wiu_eco,$(WIU_ECO_BUILD)/synth/stages)

equiv-wiu_eco-unpatched: $(WIU_ECO_BUILD)/eco.odb $(BUILD)/wiu/synth/synth.v
	$(call equiv_differs,wiu,$(WIU_ECO_BUILD)/eco.v,$(BUILD)/ci/equiv-wiu_eco-unpatched,$(BUILD)/wiu/synth/stages)

# Own checks on the ECO unit: scan shift through the ECO netlist, four-state
# simulation of the patched RTL, and flat timing across both levels with the
# targets, in build/flat_eco
ECO_FLAT_VARIABLES = FLAT_BUILD=$(BUILD)/flat_eco FLAT_TOP_DB=$(WIU_ECO_BUILD)/eco.odb \
  FLAT_TOP_NETLIST=$(WIU_ECO_BUILD)/eco.v FLAT_TOP_DEF=$(WIU_ECO_BUILD)/eco.def

eco-checks: scan-shift-wiu_eco xcheck-wiu_eco
	$(MAKE) --no-print-directory -k $(ECO_FLAT_VARIABLES) flat-timing targets

scan-shift-wiu_eco: $(WIU_ECO_BUILD)/eco.odb $(BUILD)/wiu_quad/route.odb
	$(CHECK_RUN) scripts/scan_shift.py wiu --netlist $(WIU_ECO_BUILD)/eco.v --partition $(BUILD)/wiu_quad/route.v \
	  --work $(BUILD)/checks/scan_shift/wiu_eco $(CHECK_OPTIONS)

xcheck-wiu_eco: $(ECO_SOURCES)/applied
	$(CHECK_RUN) scripts/xcheck.py wiu --rtl $(ECO_SOURCES)/rtl --work $(BUILD)/checks/xcheck/wiu_eco $(CHECK_OPTIONS)

eco-flat-timing:
	$(MAKE) --no-print-directory $(ECO_FLAT_VARIABLES) flat-timing

eco-targets:
	$(MAKE) --no-print-directory $(ECO_FLAT_VARIABLES) targets

eco-flat-record:
	$(MAKE) --no-print-directory $(ECO_FLAT_VARIABLES) flat-record RUN=$(RUN)

# Picture of the new cells (red) among the standing cells, with the registers that they read (blue)
eco-cells-picture: $(WIU_ECO_BUILD)/eco.def scripts/eco_picture.py
	$(PYTHON_KLAYOUT) scripts/eco_picture.py --def $< \
	  --lef $(WIU_KIT)/lef/asap7sc7p5t_28_L_1x_220121a.lef --lef $(WIU_KIT)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	  --added '^(eco_|u_spine.u_shared.u_control.status2\[2\])' \
	  --read 'group_count|select_|access_wdata\[(2|1[6-9])\]|status2\[1\]|access_rdata\[[012]\]|u_control.finish' \
	  --width 420 --out runs/wiu_eco_cells.png
