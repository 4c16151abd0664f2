# Hold endpoints of the five-collector derivative before hold repair, by register group and cause,
# with the port registers' clock spread: make wiu5-hold-classes WIU5_HOLD_LEVEL=quad|top WIU5_HOLD_STAGE=cts|route

WIU5_HOLD_LEVEL ?= quad
WIU5_HOLD_STAGE ?= cts
WIU5_HOLD_CORNER ?= fast
WIU5_HOLD_DIR = $(if $(filter top,$(WIU5_HOLD_LEVEL)),$(WIU5_BUILD),$(WIU5_QUAD_BUILD))
WIU5_HOLD_DB ?= $(WIU5_HOLD_DIR)/$(WIU5_HOLD_STAGE).odb
WIU5_HOLD_OUT ?= build/wiu5_clock/$(WIU5_HOLD_LEVEL)_$(WIU5_HOLD_STAGE)_$(WIU5_HOLD_CORNER)

.PHONY: wiu5-hold-classes
wiu5-hold-classes:
	@case "$(WIU5_HOLD_LEVEL)" in quad|top) ;; *) echo "wiu5-hold-classes: WIU5_HOLD_LEVEL is quad or top, not '$(WIU5_HOLD_LEVEL)'"; exit 1;; esac
	@test -f $(WIU5_HOLD_DB) || { echo "wiu5-hold-classes: no database $(WIU5_HOLD_DB)"; exit 1; }
	@mkdir -p $(WIU5_HOLD_OUT)
	HOLD_LEVEL=$(WIU5_HOLD_LEVEL) HOLD_DB=$(abspath $(WIU5_HOLD_DB)) HOLD_OUT=$(abspath $(WIU5_HOLD_OUT)) \
	  HOLD_CORNER=$(WIU5_HOLD_CORNER) WIU_PARTITION_VIEWS=$(abspath $(WIU5_PARTITION_VIEWS)) \
	  $(PNR) -exit scripts/hold_classes.tcl > $(WIU5_HOLD_OUT)/hold_classes.log 2>&1 \
	  || { tail -n 5 $(WIU5_HOLD_OUT)/hold_classes.log; exit 1; }
	$(PYTHON) scripts/hold_table.py --dir $(WIU5_HOLD_OUT) > $(WIU5_HOLD_OUT)/hold_table.txt
	@cat $(WIU5_HOLD_OUT)/hold_table.txt
