# Sources of the five-collector derivative. Release 1.2's sources (rtl/ with the ECO patch, on the
# copy in $(ECO_SOURCES)) get the derivative's own patches on a second copy, $(WIU5_SOURCES):
# COLLECTORS 5 in the partition, the modules wiu5_quad and wiu5, and the derivative's ID in RTL;
# the DUT's name and ID in the testbench. A hunk that does not apply exactly stops the build.

WIU5_SOURCES := $(BUILD)/wiu5_src
WIU5_PATCHES := $(wildcard wiu5/rtl.patch wiu5/tb.patch)

.PHONY: wiu5-sources
wiu5-sources: $(WIU5_SOURCES)/applied

$(WIU5_SOURCES)/applied: $(WIU5_PATCHES) $(ECO_SOURCES)/applied
	rm -rf $(WIU5_SOURCES)
	mkdir -p $(WIU5_SOURCES)
	cp -r $(ECO_SOURCES)/rtl $(ECO_SOURCES)/tb $(WIU5_SOURCES)/
	for file in $(WIU5_PATCHES); do \
	  patch --quiet --fuzz=0 --no-backup-if-mismatch -p1 -d $(WIU5_SOURCES) < $$file || exit 1; \
	done
	touch $@

# Synthesis of the derivative's levels. The partition takes the Makefile's rule, with the patched
# sources as a further input; the top uses the unit's constraints, the same ports and budgets.
$(BUILD)/wiu5_quad/synth/synth.v: $(WIU5_SOURCES)/applied

$(BUILD)/wiu5/synth/synth.v: $(WIU5_SOURCES)/applied designs/wiu5.json constraints/wiu.sdc $(SYNTH_SCRIPT)
	@mkdir -p $(@D)
	$(call synth_run,wiu5,$(@D)) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
