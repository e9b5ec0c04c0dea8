# ---------------------------------------------------------------------------
# checks.mk   Release 1.4's file lists for the own checks
# ---------------------------------------------------------------------------
# Included by the Makefile after flow/checks.mk when RELEASE is 1.4.

# ---- reset from unknown state ------------------------------------------------
# The partition's files as synthesis reads them, then the top's. The reset
# bench is the committed one.
RESET_RTL      := $(PG_RTL) $(filter-out $(PG_RTL), \
                  $(sort $(filter-out rtl/top/dacser.sv $(TOP_REPLACED),$(wildcard rtl/top/*.sv)) $(TOP_MODULES)))
RESET_FILES    := $(abspath $(RESET_RTL) $(DAC_MODEL)) \
                  $(CELL_MODELS)/sg13g2_udp.v $(CELL_MODELS)/sg13g2_stdcell.v \
                  $(foreach sram,$(RESET_SRAMS),$(SRAM_MODELS)/$(sram).v) \
                  $(abspath tests/reset/reset_x_tb.sv)
