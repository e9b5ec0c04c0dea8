# ---------------------------------------------------------------------------
# backend.mk   Clock tree, routing, views, GDS and sign-off of pathgroup
# ---------------------------------------------------------------------------

# ---- kit views ---------------------------------------------------------------
export CELL_LIB_FAST   := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
export CELL_LIB_TYP    := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
export MACRO_LIBS_FAST := $(foreach m,$(SRAMS),$(call sram_view,$(m),lib,_fast_1p32V_m55C.lib))
export MACRO_LIBS_TYP  := $(foreach m,$(SRAMS),$(call sram_view,$(m),lib,_typ_1p20V_25C.lib))
export CELL_GDS        := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds
export MACRO_GDS       := $(foreach m,$(SRAMS),$(call sram_view,$(m),gds,.gds))
export LAYOUT_HOOKS    := tools/layout_hooks.tcl

# Layout runs take eight cores, one run at a time.
PIN_CORES      := taskset -c 0-7
BACKEND_COMMON := $(STAGE_COMMON) flow/pathgroup/corners.tcl flow/pathgroup/backend.mk $(LAYOUT_HOOKS)

# ---- clock tree --------------------------------------------------------------
$(PG)/6_cts.md5: $(PG)/5_place.odb FORCE
	$(call stamp,$< $(BACKEND_COMMON) flow/pathgroup/cts.tcl,$(MACRO_LIBS_FAST) setup margin $(PG_MARGIN))

$(PG)/6_cts.odb: $(PG)/6_cts.md5
	$(call run_stage,6_cts,$(PIN_CORES) $(LAYOUT_RUN) flow/pathgroup/cts.tcl)

# ---- routing -----------------------------------------------------------------
$(PG)/7_route.md5: $(PG)/6_cts.odb FORCE
	$(call stamp,$< $(BACKEND_COMMON) flow/pathgroup/route.tcl,setup margin $(PG_MARGIN))

# The route stage writes the final netlist and DEF. Where a routed ECO
# follows, it writes them again, so a new route also drops the ECO's stamp:
# an identical route database would otherwise leave the route's DEF in
# place of the ECO's.
$(PG)/7_route.odb $(PG)/final.def $(PG)/final.v $(PG)/final_power.v &: $(PG)/7_route.md5
	$(call run_stage,7_route,$(PIN_CORES) $(LAYOUT_RUN) flow/pathgroup/route.tcl)
	$(if $(filter 1,$(PG_ECO)),@rm -f $(PG)/8_eco.md5)

# ---- routed ECO ---------------------------------------------------------------
# A build that sets PG_ECO repairs timing on the routed partition and routes
# the touched nets again; its final netlist and DEF then come from that stage.
ifeq ($(PG_ECO),1)
PG_ROUTED := 8_eco

$(PG)/8_eco.md5: $(PG)/7_route.odb FORCE
	$(call stamp,$< $(BACKEND_COMMON) flow/pathgroup/eco.tcl,setup margin $(PG_MARGIN))

$(PG)/8_eco.odb: $(PG)/8_eco.md5
	$(call run_stage,8_eco,$(PIN_CORES) $(LAYOUT_RUN) flow/pathgroup/eco.tcl)
else
PG_ROUTED := 7_route
endif

# ---- hand-off views ----------------------------------------------------------
# Each corner's timing view comes from a session of its own, because a view
# written with several corners loaded takes the slow clock-to-output.
$(PG)/pathgroup_%.lib: $(PG)/$(PG_ROUTED).odb flow/pathgroup/views.tcl $(BACKEND_COMMON)
	$(call run_stage,views_$*,VIEW=$* ROUTED_STAGE=$(PG_ROUTED) $(PIN_CORES) $(LAYOUT_RUN) flow/pathgroup/views.tcl)

$(PG)/pathgroup.lef: $(PG)/$(PG_ROUTED).odb flow/pathgroup/views.tcl $(BACKEND_COMMON)
	$(call run_stage,views_abstract,VIEW=abstract ROUTED_STAGE=$(PG_ROUTED) $(LAYOUT_RUN) flow/pathgroup/views.tcl)

# ---- GDS and picture ---------------------------------------------------------
$(PG)/final.gds: $(PG)/final.def $(PG)/$(PG_ROUTED).odb scripts/stream_gds.py
	$(call run_stage,gds,python3 scripts/stream_gds.py --def $< --gds $@ \
	    --tech $(PLATFORM_DIR)/sg13g2.lyt --map $(PLATFORM_DIR)/sg13g2.map \
	    $(foreach lef,$(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS),--lef $(lef)) \
	    $(foreach gds,$(CELL_GDS) $(MACRO_GDS),--cells $(gds)))

$(PG)/routed.png: $(PG)/final.def flow/common/picture.tcl
	$(call run_stage,routed_picture,DEF_FILE=$< IMAGE_FILE=$@ QT_QPA_PLATFORM=offscreen openroad -exit flow/common/picture.tcl)

# ---- targets -----------------------------------------------------------------
PG_VIEWS := $(PG)/pathgroup.lef $(PG)/pathgroup_slow.lib $(PG)/pathgroup_typ.lib $(PG)/pathgroup_fast.lib

cts-pathgroup:     $(PG)/6_cts.odb
route-pathgroup:   $(PG)/$(PG_ROUTED).odb
views-pathgroup:   $(PG_VIEWS)
gds-pathgroup:     $(PG)/final.gds $(PG)/routed.png

signoff-pathgroup: $(PG)/final.gds $(PG)/final.def $(PG)/synth.v $(PG_VIEWS) $(BENCH_SOURCE)
	signoff run signoff/$(PG_LEVEL).toml -j 8 --out $(BUILD)/signoff/pathgroup

.PHONY: cts-pathgroup route-pathgroup views-pathgroup gds-pathgroup signoff-pathgroup
