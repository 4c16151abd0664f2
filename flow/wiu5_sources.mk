# Sources of the five-collector derivative. Release 1.2's sources (rtl/ with the ECO patch, on the
# copy in $(ECO_SOURCES)) get the derivative's own patches on a second copy, $(WIU5_SOURCES):
# COLLECTORS 5 in the partition, the modules wiu5_quad and wiu5, and the derivative's ID in RTL;
# the DUT's name and ID in the testbench. A hunk that does not apply exactly stops the build.

WIU5_SOURCES := $(BUILD)/wiu5_src
WIU5_PATCHES := $(wildcard wiu5/rtl.patch wiu5/tb.patch)

.PHONY: wiu5-sources
wiu5-sources: $(WIU5_SOURCES)/applied

# The copy is made afresh beside the last one, and only files whose content changed replace their old
# copies, so that a change to the bench patch leaves the RTL's dates, and so the layouts, alone.
$(WIU5_SOURCES)/applied: $(WIU5_PATCHES) $(ECO_SOURCES)/applied
	rm -rf $(WIU5_SOURCES).new
	mkdir -p $(WIU5_SOURCES).new $(WIU5_SOURCES)
	cp -r $(ECO_SOURCES)/rtl $(ECO_SOURCES)/tb $(WIU5_SOURCES).new/
	for file in $(WIU5_PATCHES); do \
	  patch --quiet --fuzz=0 --no-backup-if-mismatch -p1 -d $(WIU5_SOURCES).new < $$file || exit 1; \
	done
	cd $(WIU5_SOURCES) && for file in $$(find rtl tb -type f 2>/dev/null); do \
	  test -f ../$(notdir $(WIU5_SOURCES)).new/$$file || rm $$file; \
	done
	cd $(WIU5_SOURCES).new && for file in $$(find rtl tb -type f); do \
	  cmp -s $$file ../$(notdir $(WIU5_SOURCES))/$$file || { mkdir -p ../$(notdir $(WIU5_SOURCES))/$$(dirname $$file) && \
	    cp $$file ../$(notdir $(WIU5_SOURCES))/$$file; }; \
	done
	rm -rf $(WIU5_SOURCES).new
	touch $@

# The derivative's RTL: release 1.2's files, with the partition and the top renamed
WIU5_RTL := $(patsubst rtl/%,$(WIU5_SOURCES)/rtl/%,$(subst rtl/wiu.sv,rtl/wiu5.sv,$(subst rtl/wiu_quad.sv,rtl/wiu5_quad.sv,$(RTL))))
$(WIU5_RTL): $(WIU5_SOURCES)/applied ;

# Synthesis of the derivative's levels. The partition takes the Makefile's rule, with the patched
# sources as a further input; the top uses the unit's constraints, the same ports and budgets.
$(BUILD)/wiu5_quad/synth/synth.v: $(WIU5_RTL)

$(BUILD)/wiu5/synth/synth.v: $(WIU5_RTL) designs/wiu5.json constraints/wiu.sdc $(SYNTH_SCRIPT)
	@mkdir -p $(@D)
	$(call synth_run,wiu5,$(@D)) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
