# ---------------------------------------------------------------------------
# checks_dac.mk   DAC macro keep-out, supply, EM and IR check
# ---------------------------------------------------------------------------
# Included by the Makefile after the top's rules, whose paths it uses. The IR
# files come from the top's sign-off run (signoff-londrina); without them the
# check fails.

DAC_CHECK_IR  ?= $(BUILD)/signoff/londrina/ir
DAC_CHECK_DIR := $(BUILD)/dac_check

check-dac: $(TOP)/final.def $(TOP)/$(TOP_ROUTED).odb
	@mkdir -p $(DAC_CHECK_DIR)
	python3 scripts/check_dac_macro.py $(TOP)/final.def --tech-lef $(TECH_LEF) \
	    $(foreach lef,$(CELL_LEF) $(TOP_MACRO_LEFS),--lef $(lef)) --ir $(DAC_CHECK_IR) --floorplan $(FLOORPLAN) \
	    | tee $(DAC_CHECK_DIR)/check_dac.log

.PHONY: check-dac
