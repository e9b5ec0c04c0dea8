# ---------------------------------------------------------------------------
# properties.mk   Clock gate properties on the RTL, forced-open gates
# ---------------------------------------------------------------------------
# Runs from the Makefile, which writes the bench sources first, or alone
# with make -f once make lp-source has written them.

BUILD          ?= build/lp
SIM_RUN        ?= tools/simulate.sh
PDK_ROOT       ?= /opt/pdk
CELL_MODELS    ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SRAM_MODELS    ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# ---- file list -----------------------------------------------------------------
# The channel's RTL and bench as its design file lists them, the macro's
# model in place of its black box, the kit's cell and SRAM models, and the
# property files.
PROPERTY_WORK   := $(BUILD)/properties_bad
PROPERTY_DESIGN := designs/londrina_lp.json
PROPERTY_CASES  := $(BUILD)/src/tests/cases/north
PROPERTY_TEST   := workload
PROPERTY_SRAMS  := RM_IHPSG13_1P_core_behavioral_bm_bist RM_IHPSG13_2P_core_behavioral_bm_bist_ideal \
                   RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist \
                   RM_IHPSG13_1P_256x16_c2_bm_bist
PROPERTY_MODELS := $(CELL_MODELS)/sg13g2_udp.v $(CELL_MODELS)/sg13g2_stdcell.v \
                   $(foreach sram,$(PROPERTY_SRAMS),$(SRAM_MODELS)/$(sram).v)

properties-files: $(BENCH_SOURCE)
	@test -d $(PROPERTY_CASES) || { echo "missing $(PROPERTY_CASES), run make lp-source"; exit 1; }
	@mkdir -p $(PROPERTY_WORK)
	python3 -c 'import glob, json, sys; \
	    design = json.load(open(sys.argv[1])); \
	    names = design["files"] + design["bench"]["files"]; \
	    print("\n".join(path for name in names for path in sorted(glob.glob(name)) if path != "rtl/top/dacser.sv"))' \
	    $(PROPERTY_DESIGN) > $(PROPERTY_WORK)/files.f
	@printf '%s\n' $(PROPERTY_MODELS) $(sort $(wildcard tb/lp/*.sv)) >> $(PROPERTY_WORK)/files.f
	@for file in $$(cat $(PROPERTY_WORK)/files.f); do test -f $$file || { echo "missing $$file"; exit 1; }; done

# ---- unchanged RTL ---------------------------------------------------------------
properties: properties-files
	@mkdir -p $(PROPERTY_WORK)/unchanged
	$(SIM_RUN) --top londrina_tb --files $(PROPERTY_WORK)/files.f --define FUNCTIONAL \
	    +test=$(PROPERTY_TEST) +cases=$(PROPERTY_CASES) > $(PROPERTY_WORK)/unchanged/simulation.log 2>&1
	@tail -1 $(PROPERTY_WORK)/unchanged/simulation.log
	@tail -1 $(PROPERTY_WORK)/unchanged/simulation.log | grep -q "^BENCH PASS"

# ---- forced-open gates -----------------------------------------------------------
# Each gate's enable is replaced by 1'b1 in a copy of the release's RTL, one
# gate for each run. The run must fail, and on that gate's own property. The
# lane fields' property must fail with their gate too.
PROPERTY_GATES  := pathgroup:u_gate_config \
                   poly_upsampler:u_gate_window poly_upsampler:u_gate_point \
                   poly_upsampler:u_gate_issued poly_upsampler:u_gate_returned \
                   cubic_interp:u_gate_tap cubic_interp:u_gate_tap_next cubic_interp:u_gate_gain \
                   resampler:u_gate_buffer resampler:u_gate_step_ratio \
                   pkt_decoder:u_gate_header pkt_decoder:u_gate_payload \
                   pkt_decoder:u_gate_cfg_fields pkt_decoder:u_gate_ratio
PROPERTY_FORCED := $(foreach pair,$(PROPERTY_GATES),$(lastword $(subst :, ,$(pair))))
property_module  = $(firstword $(subst :, ,$(filter %:$(1),$(PROPERTY_GATES))))

properties-bad: $(PROPERTY_FORCED:%=properties-bad-%)

properties-bad-%: properties-files
	rm -rf $(PROPERTY_WORK)/$*
	mkdir -p $(PROPERTY_WORK)/$*/rtl
	cp -r rtl/lp $(PROPERTY_WORK)/$*/rtl/lp
	sed -i "/$* (/,/);/ s/\(\.enable *\)(.*),$$/\1(1'b1),/" $(PROPERTY_WORK)/$*/rtl/lp/$(call property_module,$*).sv
	! cmp -s rtl/lp/$(call property_module,$*).sv $(PROPERTY_WORK)/$*/rtl/lp/$(call property_module,$*).sv
	sed 's#^rtl/lp/#$(PROPERTY_WORK)/$*/rtl/lp/#' $(PROPERTY_WORK)/files.f > $(PROPERTY_WORK)/$*/files.f
	! $(SIM_RUN) --top londrina_tb --files $(PROPERTY_WORK)/$*/files.f --define FUNCTIONAL \
	    +test=$(PROPERTY_TEST) +cases=$(PROPERTY_CASES) > $(PROPERTY_WORK)/$*/simulation.log 2>&1
	grep -m 1 "\.$*\.gate_open" $(PROPERTY_WORK)/$*/simulation.log
	$(if $(filter u_gate_cfg_fields,$*),grep -m 1 "\.fields_with_valid" $(PROPERTY_WORK)/$*/simulation.log)

.PHONY: properties-files properties properties-bad
