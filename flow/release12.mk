# Release 1.2 against every later rebuild. runs/release_1.2.sha256 holds the SHA-256 of what
# release 1.2 hands off and of the DEF and netlists that the views come from, written from a clean
# rebuild of the release 1.2 commit before the flow changed to serve two units. A rebuild that
# alters any of them is a fault in the change that altered it.

RELEASE12_RECORD := runs/release_1.2.sha256
# Files that the caller built and that must therefore be there, as globs over the record's names
RELEASE12_REQUIRE ?= *
# Layouts, views and netlists that make signoff builds; the hand-off views come with make release
RELEASE12_SIGNOFF_REQUIRE := wiu_quad/* wiu/* wiu_eco/*
# What CI builds: both levels and the ECO through detailed routing and the partition's timing views
RELEASE12_CI_REQUIRE := wiu_quad/synth/synth.v wiu_quad/cts.v wiu_quad/route.def wiu_quad/route.v \
  wiu_quad/views/* wiu/synth/synth.v wiu/cts.v wiu/route.def wiu/route.v wiu_eco/synth/synth.v wiu_eco/eco.def \
  wiu_eco/eco.v

.PHONY: release-1.2-compare release-1.2-record

release-1.2-compare: scripts/release_hashes.py $(RELEASE12_RECORD)
	$(PYTHON) scripts/release_hashes.py compare --build $(BUILD) --record $(RELEASE12_RECORD) \
	  $(foreach pattern,$(RELEASE12_REQUIRE),--require '$(pattern)')

# Rewrites the record from a finished release 1.2 build; only ever run on a rebuild of that commit
RELEASE12_BUILD ?= $(BUILD)
release-1.2-record: scripts/release_hashes.py
	$(PYTHON) scripts/release_hashes.py write --build $(RELEASE12_BUILD) --record $(RELEASE12_RECORD) \
	  --header "SHA-256 of release 1.2 (commit 825de18): its layouts, netlists and hand-off views." \
	  --header "Written from the clean rebuild of 825de18 by 'make -j 2 release' (runs q18, t23, e3 and the" \
	  --header "hand-off views; Release 1.2 run in the run table) with make release-1.2-record."

# The comparisons that make signoff and CI run, on what each has built
.PHONY: release-1.2-signoff-compare release-1.2-ci-compare
release-1.2-signoff-compare:
	$(MAKE) --no-print-directory release-1.2-compare RELEASE12_REQUIRE="$(RELEASE12_SIGNOFF_REQUIRE)"

release-1.2-ci-compare:
	$(MAKE) --no-print-directory release-1.2-compare RELEASE12_REQUIRE="$(RELEASE12_CI_REQUIRE)"
