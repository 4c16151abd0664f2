# Release 2.0 hands off release 1.2 unchanged and the five-collector derivative. The derivative's
# layouts, netlists and hand-off views are hashed into runs/release_2.0.sha256, so that a later
# rebuild of 2.0 can be compared with them as every rebuild is with release 1.2's.

RELEASE20_RECORD := runs/release_2.0.sha256
RELEASE20_HEADER ?= SHA-256 of the five-collector derivative in release 2.0.

.PHONY: release-2.0-record release-2.0-compare

release-2.0-record: scripts/release_hashes.py
	$(PYTHON) scripts/release_hashes.py write --files wiu5 --build $(BUILD) --record $(RELEASE20_RECORD) \
	  --header "$(RELEASE20_HEADER)" --header "Written by make release-2.0-record from the build that make release left."

release-2.0-compare: scripts/release_hashes.py $(RELEASE20_RECORD)
	$(PYTHON) scripts/release_hashes.py compare --build $(BUILD) --record $(RELEASE20_RECORD) --require '*'
