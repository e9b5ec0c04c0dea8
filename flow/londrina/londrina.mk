# ---------------------------------------------------------------------------
# londrina.mk   Top level: synthesis, layout stages, GDS and sign-off
# ---------------------------------------------------------------------------
# Included by the Makefile after the partition's rules, whose kit views,
# stamp macro and FORCE target it uses.

TOP            := $(BUILD)/londrina
TOP_FLOW       := flow/londrina
# A build with its own top floorplan keeps the scripts that differ in
# TOP_VARIANT; every other stage runs the top's common script.
TOP_VARIANT    ?=
top_script      = $(firstword $(wildcard $(if $(TOP_VARIANT),$(TOP_VARIANT)/$(1))) $(TOP_FLOW)/$(1))
TOP_SDC        ?= constraints/londrina_func.sdc
TOP_LIMITS     ?= signoff/$(TOP_LEVEL).limits.toml
TOP_RTL        ?= $(PACKAGE) rtl/common/rst_sync.sv rtl/common/sync2.sv \
                  $(sort $(filter-out $(TOP_REPLACED),$(wildcard rtl/top/*.sv)) $(TOP_MODULES)) \
                  $(TOP)/pathgroup_blackbox.sv

# ---- block views -------------------------------------------------------------
# The partition's final abstract and timing views come from its routed
# layout; CI places the top against the early abstract of its grid stage.
PG_LEF         ?= $(PG)/pathgroup.lef
PG_LIB_SLOW    ?= $(PG)/pathgroup_slow.lib
DAC_LEF        := views/dacser/dacser.lef
DAC_LIB_SLOW   := views/dacser/dacser_slow_1p08V_125C.lib

PG_LIB_FAST    ?= $(PG)/pathgroup_fast.lib
PG_GDS         ?= $(PG)/final.gds
DAC_LIB_FAST   := views/dacser/dacser_fast_1p32V_m40C.lib
TOP_LIB_FAST   := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib

TOP_MACRO_LEFS := $(DAC_LEF) $(PG_LEF)
TOP_MACRO_LIBS := $(DAC_LIB_SLOW) $(wildcard $(PG_LIB_SLOW))
TOP_MACRO_FAST := $(DAC_LIB_FAST) $(wildcard $(PG_LIB_FAST))
TOP_ENV        := DESIGN=londrina RESULTS_DIR=$(TOP) SDC_FILE=$(TOP_SDC) \
                  MACRO_LEFS="$(TOP_MACRO_LEFS)" MACRO_LIBS_SLOW="$(TOP_MACRO_LIBS)" \
                  CELL_LIB_FAST=$(TOP_LIB_FAST) MACRO_LIBS_FAST="$(TOP_MACRO_FAST)" \
                  LAYOUT_HOOKS=tools/layout_hooks.tcl INPUT_ROWS=$(TOP_ROWS)
TOP_SETTINGS   := $(TOP_FLOW)/settings.tcl $(FLOW_SETTINGS)

# Layout runs of the top take four cores, one run at a time.
TOP_CORES      := taskset -c 8-11

define top_stage
	@mkdir -p $(TOP)/logs
	@echo "== londrina $(1)"
	@$(TOP_ENV) $(2) > $(TOP)/logs/$(1).log 2>&1 || { tail -40 $(TOP)/logs/$(1).log; exit 1; }
endef

# ---- synthesis ---------------------------------------------------------------
# The partitions are black boxes at the top: their ports are taken from the
# partition's RTL, so the two never disagree.
$(TOP)/pathgroup_blackbox.sv: $(PG_MODULE)
	@mkdir -p $(dir $@)
	@{ echo '(* blackbox *)'; sed -n '/^module pathgroup/,/);/p' $<; echo 'endmodule'; } > $@

# Synthesis reads the blocks' abstracts and timing views, so the partition's
# come first and their content is part of the stage's inputs.
$(TOP)/synth.md5: $(TOP)/pathgroup_blackbox.sv $(PG_LEF) FORCE
	@test -f $(TOP_SDC) || { echo "missing constraints $(TOP_SDC)"; exit 1; }
	$(call stamp,$(TOP_RTL) $(TOP_SDC) $(TOP_MACRO_LEFS) $(TOP_MACRO_LIBS) tools/synth.tcl tools/tools.mk,$(TOP_RTL))

$(TOP)/synth.v: $(TOP)/synth.md5
	$(call top_stage,synth,RTL_SOURCES="$(TOP_RTL)" $(SYNTH_RUN))

# ---- layout stages -----------------------------------------------------------
TOP_BACKEND    := $(TOP_SDC) $(TOP_MACRO_LIBS) $(TOP_MACRO_FAST) $(call top_script,corners.tcl) tools/layout_hooks.tcl \
                  $(TOP_SETTINGS)

# Release 1.3 takes release 1.2's routed top and has no layout stages of its
# own before the ECO.
ifneq ($(ECO_CLEAR),1)
$(TOP)/1_floorplan.md5: $(TOP)/synth.v $(PG_LEF) FORCE
	$(call stamp,$< $(TOP_SDC) $(TOP_MACRO_LEFS) $(call top_script,floorplan.tcl) $(TOP_SETTINGS),input rows $(TOP_ROWS))

$(TOP)/1_floorplan.odb: $(TOP)/1_floorplan.md5
	$(call top_stage,1_floorplan,$(LAYOUT_RUN) $(call top_script,floorplan.tcl))

$(TOP)/2_pins.md5: $(TOP)/1_floorplan.odb FORCE
	$(call stamp,$< $(call top_script,pins.tcl) $(TOP_SETTINGS))

$(TOP)/2_pins.odb: $(TOP)/2_pins.md5
	$(call top_stage,2_pins,$(LAYOUT_RUN) $(call top_script,pins.tcl))

$(TOP)/3_scan.md5: $(TOP)/2_pins.odb FORCE
	$(call stamp,$< $(call top_script,scan.tcl) flow/common/scan_swap.tcl $(TOP_SETTINGS))

$(TOP)/3_scan.odb: $(TOP)/3_scan.md5
	$(call top_stage,3_scan,$(TOP_CORES) $(LAYOUT_RUN) $(call top_script,scan.tcl))

$(TOP)/4_pdn.md5: $(TOP)/3_scan.odb FORCE
	$(call stamp,$< $(call top_script,pdn.tcl) $(TOP_SETTINGS))

$(TOP)/4_pdn.odb: $(TOP)/4_pdn.md5
	$(call top_stage,4_pdn,$(TOP_CORES) $(LAYOUT_RUN) $(call top_script,pdn.tcl))

$(TOP)/5_place.md5: $(TOP)/4_pdn.odb FORCE
	$(call stamp,$< $(TOP_SDC) $(TOP_MACRO_LIBS) $(call top_script,place.tcl) $(TOP_SETTINGS))

$(TOP)/5_place.odb: $(TOP)/5_place.md5
	$(call top_stage,5_place,$(TOP_CORES) $(LAYOUT_RUN) $(call top_script,place.tcl))

$(TOP)/6_stitch.md5: $(TOP)/5_place.odb FORCE
	$(call stamp,$< $(TOP_SDC) $(TOP_MACRO_LIBS) $(call top_script,stitch.tcl) $(TOP_SETTINGS))

$(TOP)/6_stitch.odb: $(TOP)/6_stitch.md5
	$(call top_stage,6_stitch,$(TOP_CORES) $(LAYOUT_RUN) $(call top_script,stitch.tcl))

# ---- clock tree and routing --------------------------------------------------

$(TOP)/7_cts.md5: $(TOP)/6_stitch.odb FORCE
	$(call stamp,$< $(TOP_BACKEND) $(call top_script,cts.tcl))

$(TOP)/7_cts.odb: $(TOP)/7_cts.md5
	$(call top_stage,7_cts,$(TOP_CORES) $(LAYOUT_RUN) $(call top_script,cts.tcl))

$(TOP)/8_groute.md5: $(TOP)/7_cts.odb FORCE
	$(call stamp,$< $(TOP_BACKEND) $(call top_script,groute.tcl))

$(TOP)/8_groute.odb: $(TOP)/8_groute.md5
	$(call top_stage,8_groute,$(TOP_CORES) $(LAYOUT_RUN) $(call top_script,groute.tcl))

$(TOP)/9_route.md5: $(TOP)/8_groute.odb FORCE
	$(call stamp,$< $(TOP_BACKEND) $(call top_script,route.tcl))

# As at the partition, a new route drops the routed ECO's stamp.
$(TOP)/9_route.odb $(TOP)/final.def $(TOP)/final.v $(TOP)/final_power.v &: $(TOP)/9_route.md5
	$(call top_stage,9_route,$(TOP_CORES) $(LAYOUT_RUN) $(call top_script,route.tcl))
	$(if $(filter 1,$(TOP_ECO)),@rm -f $(TOP)/10_eco.md5)

# ---- routed ECO --------------------------------------------------------------
# A build that sets TOP_ECO repairs timing on the routed top and routes the
# touched nets again; its final netlist, DEF and extraction then come from
# that stage.
ifeq ($(TOP_ECO),1)
TOP_ROUTED     := 10_eco

$(TOP)/10_eco.md5: $(TOP)/9_route.odb FORCE
	$(call stamp,$< $(TOP_BACKEND) $(call top_script,eco.tcl))

$(TOP)/10_eco.odb: $(TOP)/10_eco.md5
	$(call top_stage,10_eco,$(TOP_CORES) $(LAYOUT_RUN) $(call top_script,eco.tcl))
else
TOP_ROUTED     := 9_route
endif
endif

# ---- extracted timing by mode ------------------------------------------------
TOP_MODES      := func shift

$(TOP)/reports/timing_%.rpt: $(TOP)/$(TOP_ROUTED).odb $(call top_script,timing.tcl) constraints/londrina_%.sdc
	$(call top_stage,timing_$*,MODE=$* ROUTED_STAGE=$(TOP_ROUTED) SDC_FILE=constraints/londrina_$*.sdc $(TOP_CORES) $(LAYOUT_RUN) \
	    $(call top_script,timing.tcl))

timing-londrina: $(foreach mode,$(TOP_MODES),$(TOP)/reports/timing_$(mode).rpt)

.PHONY: timing-londrina

# ---- GDS ---------------------------------------------------------------------
# The partitions' own GDS goes in whole; the DAC macro is a black box and
# stays an empty cell for the chip level to fill.
TOP_CELL_GDS   := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds
TOP_SRAM_GDS   := $(foreach m,$(SRAMS),$(call sram_view,$(m),gds,.gds))

$(TOP)/final.gds: $(TOP)/final.def $(TOP)/$(TOP_ROUTED).odb $(PG_GDS) $(call top_script,merge_gds.py)
	$(call top_stage,gds,python3 $(call top_script,merge_gds.py) --def $< --gds $@ \
	    --tech $(PLATFORM_DIR)/sg13g2.lyt --map $(PLATFORM_DIR)/sg13g2.map \
	    $(foreach lef,$(TECH_LEF) $(CELL_LEF) $(TOP_MACRO_LEFS),--lef $(lef)) \
	    $(foreach gds,$(TOP_CELL_GDS) $(TOP_SRAM_GDS) $(PG_GDS),--cells $(gds)) --black-box dacser)

$(TOP)/routed.png: $(TOP)/final.def $(TOP)/$(TOP_ROUTED).odb $(call top_script,picture.tcl)
	$(call top_stage,routed_picture,DEF_FILE=$< IMAGE_FILE=$@ SHOW_WIRES=1 QT_QPA_PLATFORM=offscreen \
	    openroad -gui -exit $(call top_script,picture.tcl))

signoff-londrina: $(TOP)/final.gds $(TOP)/final.def $(TOP)/synth.v $(BENCH_SOURCE)
	signoff run signoff/$(TOP_LEVEL).toml -j 8 --out $(BUILD)/signoff/londrina

cts-londrina:       $(TOP)/7_cts.odb
groute-londrina:    $(TOP)/8_groute.odb
route-londrina:     $(TOP)/$(TOP_ROUTED).odb
gds-londrina:       $(TOP)/final.gds $(TOP)/routed.png

.PHONY: cts-londrina groute-londrina route-londrina gds-londrina signoff-londrina

# The router's own databases are not readable by the picture tool, so the
# picture is drawn from the DEF.
$(TOP)/placed.png: $(TOP)/6_stitch.odb $(call top_script,picture.tcl)
	$(call top_stage,picture,DEF_FILE=$(TOP)/6_stitch.def IMAGE_FILE=$@ QT_QPA_PLATFORM=offscreen \
	    openroad -gui -exit $(call top_script,picture.tcl))

synth-londrina:     $(TOP)/synth.v
floorplan-londrina: $(TOP)/1_floorplan.odb
pins-londrina:      $(TOP)/2_pins.odb
scan-londrina:      $(TOP)/3_scan.odb
pdn-londrina:       $(TOP)/4_pdn.odb
place-londrina:     $(TOP)/5_place.odb
stitch-londrina:    $(TOP)/6_stitch.odb
picture-londrina:   $(TOP)/placed.png

# ---- checks ------------------------------------------------------------------
check-floorplan-londrina: $(TOP)/6_stitch.odb
	python3 scripts/check_top_floorplan.py --stage placed $(TOP)/6_stitch.def --settings $(TOP_FLOW)/settings.tcl \
	    --floorplan $(FLOORPLAN) $(TOP_PLACED) \
	    --limits $(TOP_LIMITS) $(foreach lef,$(CELL_LEF) $(TOP_MACRO_LEFS),--lef $(lef))

check-floorplan-londrina-routed: $(TOP)/final.def $(TOP)/$(TOP_ROUTED).odb
	python3 scripts/check_top_floorplan.py --stage routed $(TOP)/final.def --settings $(TOP_FLOW)/settings.tcl \
	    --floorplan $(FLOORPLAN) \
	    --limits $(TOP_LIMITS) $(foreach lef,$(CELL_LEF) $(TOP_MACRO_LEFS),--lef $(lef))

early-londrina: $(TOP)/6_stitch.odb
	signoff run signoff/$(TOP_LEVEL).toml --early $(TOP)/6_stitch.def

.PHONY: synth-londrina floorplan-londrina pins-londrina scan-londrina pdn-londrina place-londrina stitch-londrina picture-londrina \
        check-floorplan-londrina check-floorplan-londrina-routed early-londrina
