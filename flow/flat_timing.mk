# ---------------------------------------------------------------------------
# flat_timing.mk   Flat timing of the channel across both levels
# ---------------------------------------------------------------------------
# Included by the Makefile after the top's rules, whose views it names.
# The target times what both levels' flows last routed and rebuilds neither.

FLAT_OUT       := $(BUILD)/flat_timing
FLAT_MODES     := func shift
FLAT_THREADS   ?= 2
FLAT_PERIOD    ?=

FLAT_LIBS_SLOW  = $(CELL_LIB_SLOW) $(MACRO_LIBS_SLOW) $(DAC_LIB_SLOW)
FLAT_LIBS_FAST  = $(CELL_LIB_FAST) $(MACRO_LIBS_FAST) $(DAC_LIB_FAST)

# ---- sessions ----------------------------------------------------------------
# One sta session for each mode and corner. The sign-off's own netlist and
# extraction of a level are used when a whole run of it is newer than the
# level's routed DEF, and the flow's otherwise.
flat-timing:
	python3 scripts/flat_timing.py --top londrina --out $(FLAT_OUT) --signoff $(BUILD)/signoff \
	    --threads $(FLAT_THREADS) $(if $(FLAT_PERIOD),--period $(FLAT_PERIOD)) --floorplan $(FLOORPLAN) \
	    --level name=londrina,def=$(TOP)/final.def,spef=$(TOP)/$(TOP_ROUTED).spef,netlist=$(TOP)/final.v \
	    --level name=pathgroup,def=$(PG)/final.def,spef=$(PG)/$(PG_ROUTED).spef \
	    --corner slow_1p08V_125C slow "$(FLAT_LIBS_SLOW)" \
	    --corner fast_1p32V_m40C fast "$(FLAT_LIBS_FAST)" \
	    $(foreach mode,$(FLAT_MODES),--mode $(mode) constraints/londrina_$(mode).sdc) \
	    $(foreach lef,$(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS),--lef $(lef))

.PHONY: flat-timing
