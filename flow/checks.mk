# ---------------------------------------------------------------------------
# checks.mk   Scan shift and reset simulations of the channel
# ---------------------------------------------------------------------------
# Included by the Makefile after the kit views are set.

BUILD          ?= build
SIM_RUN        ?= tools/simulate.sh
CELL_MODELS    ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SRAM_MODELS    ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
DAC_MODEL      := views/dacser/dacser_pkg.sv views/dacser/dacser_model.sv

# ---- scan shift --------------------------------------------------------------
# Runs on the routed netlists as they stand and rebuilds neither. SCAN_BREAK=N
# simulates a copy with one scan input of chain N tied low, which must fail.
SCAN_SIM         := $(BUILD)/scan_sim
SCAN_TOP_NETLIST ?= $(BUILD)/londrina/final.v
SCAN_BLOCK_DEF   ?= $(PG)/final.def
SCAN_BREAK       ?=

scan-shift:
	python3 scripts/scan_shift.py --work $(SCAN_SIM) --simulate $(SIM_RUN) \
	    --top-netlist $(SCAN_TOP_NETLIST) --block-def $(SCAN_BLOCK_DEF) \
	    $(foreach lef,$(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS),--lef $(lef)) \
	    --cells $(CELL_MODELS) --sram-models $(SRAM_MODELS) --dac-model $(DAC_MODEL) \
	    $(if $(SCAN_BREAK),--break $(SCAN_BREAK))

# ---- reset from unknown state ------------------------------------------------
# The RTL with the macro's behavioral model in place of its black box, the
# kit's functional SRAM models and the clock gate's cell model.
# A build with modules of its own names them in PG_MODULE, TOP_MODULES and
# TOP_REPLACED, and the bench follows its top's hierarchy.
PG_MODULE      ?= rtl/pathgroup/pathgroup.sv
TOP_MODULES    ?=
TOP_REPLACED   ?=
RESET_SIM      := $(BUILD)/reset_sim
RESET_RTL      := $(PACKAGE) \
                  $(filter-out rtl/common/londrina_pkg.sv,$(sort $(wildcard rtl/common/*.sv))) \
                  $(patsubst rtl/pathgroup/pathgroup.sv,$(PG_MODULE),$(sort $(wildcard rtl/pathgroup/*.sv))) \
                  $(sort $(filter-out rtl/top/dacser.sv $(TOP_REPLACED),$(wildcard rtl/top/*.sv)) $(TOP_MODULES))
RESET_TOP      := $(if $(filter north,$(FLOORPLAN)),RESET_X_NORTH)
RESET_SRAMS    := RM_IHPSG13_1P_core_behavioral_bm_bist RM_IHPSG13_2P_core_behavioral_bm_bist_ideal \
                  RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist \
                  RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist
SOURCE_ROOT    ?= .
RESET_FILES    := $(abspath $(addprefix $(SOURCE_ROOT)/,$(RESET_RTL)) $(DAC_MODEL)) \
                  $(CELL_MODELS)/sg13g2_udp.v $(CELL_MODELS)/sg13g2_stdcell.v \
                  $(foreach sram,$(RESET_SRAMS),$(SRAM_MODELS)/$(sram).v) \
                  $(abspath $(SOURCE_ROOT)/tests/reset/reset_x_tb.sv)

# RESET_X_DEFINE=RESET_X_STATUS_UNRESET keeps the status registers out of
# reset, which must fail.
RESET_X_DEFINE ?=

reset-x: $(if $(filter 1,$(ECO_CLEAR)),eco-source)
	@mkdir -p $(RESET_SIM)
	@for file in $(RESET_FILES); do test -f $$file || { echo "missing $$file"; exit 1; }; done
	@printf '%s\n' $(RESET_FILES) > $(RESET_SIM)/files.f
	$(SIM_RUN) --top reset_x_tb --files $(RESET_SIM)/files.f --define FUNCTIONAL \
	    $(if $(RESET_TOP),--define $(RESET_TOP)) $(if $(RESET_X_DEFINE),--define $(RESET_X_DEFINE)) 2>&1 | tee $(RESET_SIM)/simulation.log
	@grep -q "^RESET X PASS" $(RESET_SIM)/simulation.log

.PHONY: scan-shift reset-x

# ---- antennas across the partitions' edges ---------------------------------------
# The kit's deck, made stricter at run time, on each level's merged GDS: a
# layer's metal counts against a gate unless the net's diffusion is joined at
# that layer. ANTENNA_BAD=1 runs it on one unprotected gate, which must fail.
ANTENNA_WORK    := $(BUILD)/antenna_strict
ANTENNA_THREADS ?= 4
ANTENNA_BAD     ?=

antenna-strict-pathgroup: $(PG)/final.gds
	python3 scripts/antenna_strict.py --gds $< --top pathgroup --work $(ANTENNA_WORK) --threads $(ANTENNA_THREADS)

antenna-strict-londrina: $(BUILD)/londrina/final.gds
	python3 scripts/antenna_strict.py --gds $< --top londrina --work $(ANTENNA_WORK) --threads $(ANTENNA_THREADS)

antenna-strict-bad:
	python3 scripts/antenna_strict.py --bad-input --work $(ANTENNA_WORK)/bad --threads 1

antenna-strict: antenna-strict-pathgroup antenna-strict-londrina

.PHONY: antenna-strict antenna-strict-pathgroup antenna-strict-londrina antenna-strict-bad
