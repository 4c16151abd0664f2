# Own checks of the five-collector derivative: scan shift through the routed netlists of both
# levels, four-state simulation of the patched RTL, and flat timing across both levels with the
# targets, in build/flat_wiu5. The source and top make files come later, so their paths are
# spelled out here.

WIU5_SCAN_STAGE ?= route
WIU5_CHECK_SOURCES := $(BUILD)/wiu5_src
WIU5_BUDGETS ?= signoff/wiu5_quad.toml
WIU5_CHECK_OPTIONS = --partition-module wiu5_quad $(CHECK_OPTIONS)

.PHONY: wiu5-checks scan-shift-wiu5_quad scan-shift-wiu5 xcheck-wiu5_quad xcheck-wiu5 \
  wiu5-flat-timing wiu5-targets wiu5-flat-record

# Every check runs, and any failure fails the target.
wiu5-checks:
	$(MAKE) --no-print-directory -k scan-shift-wiu5_quad scan-shift-wiu5 xcheck-wiu5_quad xcheck-wiu5 \
	  $(WIU5_FLAT_VARIABLES) flat-timing targets

# Scan shift
scan-shift-wiu5_quad: $(BUILD)/wiu5_quad/$(WIU5_SCAN_STAGE).odb
	$(CHECK_RUN) scripts/scan_shift.py wiu5_quad --netlist $(BUILD)/wiu5_quad/$(WIU5_SCAN_STAGE).v \
	  $(WIU5_CHECK_OPTIONS)

scan-shift-wiu5: $(BUILD)/wiu5/$(WIU5_SCAN_STAGE).odb $(BUILD)/wiu5_quad/$(WIU5_SCAN_STAGE).odb
	$(CHECK_RUN) scripts/scan_shift.py wiu5 --netlist $(BUILD)/wiu5/$(WIU5_SCAN_STAGE).v \
	  --partition $(BUILD)/wiu5_quad/$(WIU5_SCAN_STAGE).v $(WIU5_CHECK_OPTIONS)

# Four-state simulation after reset, of the patched RTL
xcheck-wiu5_quad xcheck-wiu5: xcheck-%: $(WIU5_CHECK_SOURCES)/applied
	$(CHECK_RUN) scripts/xcheck.py $* --rtl $(WIU5_CHECK_SOURCES)/rtl $(WIU5_CHECK_OPTIONS)

# Flat timing and targets. The planned outline is the core that the partition's floorplan
# measured, since the derivative's partition is larger than 1.x's.
WIU5_FLAT_VARIABLES = FLAT_BUILD=$(BUILD)/flat_wiu5 FLAT_TOP_MODULE=wiu5 FLAT_PARTITION_MODULE=wiu5_quad \
  FLAT_PARTITION_SDC=constraints/wiu5_quad.sdc FLAT_BUDGETS=$(WIU5_BUDGETS) \
  FLAT_PARTITION_LEF=$(BUILD)/wiu5_quad/views/wiu5_quad.lef \
  FLAT_TARGET_OPTIONS="--floorplan-log $(BUILD)/wiu5_quad/logs/floorplan.log" \
  FLAT_RECORD_TARGET=wiu5-flat-record

wiu5-flat-timing:
	$(MAKE) --no-print-directory $(WIU5_FLAT_VARIABLES) flat-timing

wiu5-targets:
	$(MAKE) --no-print-directory $(WIU5_FLAT_VARIABLES) targets

wiu5-flat-record:
	$(MAKE) --no-print-directory $(WIU5_FLAT_VARIABLES) flat-record RUN=$(RUN)
