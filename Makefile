# ---------------------------------------------------------------------------
# Makefile   Channel build: synthesis, layout stages and checks
# ---------------------------------------------------------------------------
include tools/tools.mk

.DEFAULT_GOAL := all

SHELL        := /bin/bash
.SHELLFLAGS  := -o pipefail -c

# ---- build setting -------------------------------------------------------------
# RELEASE selects the build. Release 1.2 is the north derivative: two paths
# per partition, partitions that pass every lane through without a register,
# and the top beside the DAC macro. It takes its own partition and top
# modules, since a hardened block is instantiated without parameters. The
# release 1.3 adds the CLEAR packet as a functional ECO on release
# 1.2's routed top: make builds release 1.2's database in build/north, applies
# the patches in eco/ to a copy of the sources and runs the ECO stage on that
# database in build/north_eco. The partition is release 1.2's. Release 1.0 is
# the channel at one path per partition, and release 1.1 the dual-path strip;
# each builds into a folder of its own, with its own sign-off levels and
# floorplan settings. The dual-path builds repair setup in the partition with
# a margin for the sign-off's extraction and run a timing repair on the routed
# database of both levels.
#
#   make                  release 1.4   build/lp          pathgroup_lp,    londrina_lp
#   make RELEASE=1.3      release 1.3   build/north_eco   pathgroup_north, londrina_north_eco
#   make RELEASE=1.2      release 1.2   build/north       pathgroup_north, londrina_north
#   make RELEASE=1.1      release 1.1   build/dual        pathgroup_dual,  londrina_dual
#   make RELEASE=1.0      release 1.0   build             pathgroup,       londrina
RELEASE      ?= 1.4
PATHS_1.0    := 1
PATHS_1.1    := 2
PATHS_1.2    := 2
PATHS_1.3    := 2
PATHS_1.4    := 2
FLOORPLAN_1.0 := strip
FLOORPLAN_1.1 := strip
FLOORPLAN_1.2 := north
FLOORPLAN_1.3 := north
FLOORPLAN_1.4 := north
ifeq ($(PATHS_$(RELEASE)),)
$(error RELEASE=$(RELEASE): the releases are 1.0, 1.1, 1.2, 1.3 and 1.4)
endif

# PATHS and FLOORPLAN on the command line keep the meaning that they had
# before release 1.2: PATHS alone builds a strip.
ifeq ($(origin PATHS),command line)
FLOORPLAN    ?= strip
endif
PATHS        ?= $(PATHS_$(RELEASE))
FLOORPLAN    ?= $(FLOORPLAN_$(RELEASE))
PG_MODULE    := rtl/pathgroup/pathgroup.sv
TOP_MODULES  :=
TOP_REPLACED :=
PG_LANES     := registered
PG_ALLOWANCE := 1.10
ifeq ($(PATHS),1)
BUILD        := build
LEVEL_SUFFIX :=
PACKAGE      := rtl/common/londrina_pkg.sv
PG_WIDTH     := 984.0
PG_PAIR      := trajectory coefficient
PG_ECO       := 0
PG_MARGIN    := 0.05
TOP_ROWS     := 73
TOP_ECO      := 0
else ifeq ($(PATHS)$(FLOORPLAN),2north)
BUILD        := build/north
LEVEL_SUFFIX := _north
PACKAGE      := rtl/north/londrina_pkg.sv
PG_MODULE    := rtl/north/pathgroup.sv
TOP_MODULES  := rtl/north/londrina.sv rtl/north/link_register.sv rtl/north/result_register.sv \
                rtl/north/status_output.sv rtl/north/status_source.sv
TOP_REPLACED := rtl/top/londrina.sv rtl/top/status.sv
PG_SDC       ?= constraints/pathgroup_north_func.sdc
PG_WIDTH     := 1244.16
PG_PAIR      := coefficient trajectory
PG_LANES     := feedthrough
PG_ALLOWANCE := 1.135
PG_PLACED    := --placed-target 0.497
PG_RC        := signoff
PG_ECO       := 1
PG_MARGIN    := 0.20
TOP_ROWS     := 3
TOP_ECO      := 1
TOP_VARIANT  := flow/north
else ifeq ($(PATHS),2)
BUILD        := build/dual
LEVEL_SUFFIX := _dual
PACKAGE      := rtl/dual/londrina_pkg.sv
PG_WIDTH     := 1244.16
PG_PAIR      := coefficient trajectory
PG_ECO       := 1
PG_MARGIN    := 0.20
PG_PLACED    := --placed-target 0.517
TOP_ROWS     := 49
TOP_ECO      := 1
else
$(error PATHS=$(PATHS): the channel is built with 1 or 2 paths per partition)
endif
ifneq ($(FLOORPLAN),strip)
ifneq ($(BUILD),build/north)
$(error FLOORPLAN=$(FLOORPLAN): the north floorplan is built with PATHS=2)
endif
endif

# Release 1.4 is the north channel built again from its own RTL, with clock
# gates on the register banks that load in few cycles. Its changed modules
# are in rtl/lp, and it builds in build/lp with the north floorplan's scripts.
LOW_POWER    := 0
ifeq ($(RELEASE)$(BUILD)$(origin PATHS),1.4build/northfile)
LOW_POWER    := 1
BUILD        := build/lp
LEVEL_SUFFIX := _lp
LP_MODULES   := rtl/lp/pathgroup.sv rtl/lp/poly_upsampler.sv rtl/lp/cubic_interp.sv rtl/lp/delay_line.sv
PG_MODULE    := rtl/lp/pathgroup.sv
PG_RTL       := $(PACKAGE) $(filter-out rtl/common/londrina_pkg.sv,$(sort $(wildcard rtl/common/*.sv))) \
                $(sort $(filter-out rtl/pathgroup/pathgroup.sv $(LP_MODULES:rtl/lp/%=rtl/pathgroup/%),\
                  $(wildcard rtl/pathgroup/*.sv)) $(LP_MODULES))
TOP_MODULES  := rtl/common/clock_gate.sv rtl/lp/londrina.sv rtl/north/link_register.sv rtl/north/result_register.sv \
                rtl/lp/status_output.sv rtl/lp/status_source.sv rtl/lp/pkt_decoder.sv rtl/lp/resampler.sv
TOP_REPLACED := rtl/top/londrina.sv rtl/top/status.sv rtl/top/pkt_decoder.sv rtl/top/resampler.sv
TOP_VARIANT  := flow/lp
# The gates' trees come with the clock tree stage, so the top grows more
# from placement to routing than the release 1.0 top that the check's own
# placed target comes from: 245,880 um2 placed and 265,151 um2 routed (run
# lp-top-route-13) put 50% after routing at 46.4% after placement.
TOP_PLACED   := --placed-target 46.4
PG_SCAN      := flow/lp/pathgroup_scan.tcl
PG_SCAN_EXTRA := flow/lp/scan_reset.tcl
SOURCE_ROOT  := $(BUILD)/src
endif
PG_LEVEL     := pathgroup$(LEVEL_SUFFIX)
TOP_LEVEL    := londrina$(LEVEL_SUFFIX)

# Release 1.3 keeps release 1.2's partition and routed top in BASE and builds
# its own top in BUILD. PATHS or FLOORPLAN on the command line build without
# the ECO, as before release 1.3.
BASE         := $(BUILD)
ECO_CLEAR    := 0
ifeq ($(RELEASE)$(BUILD)$(origin PATHS),1.3build/northfile)
ECO_CLEAR    := 1
BUILD        := build/north_eco
LEVEL_SUFFIX := _north_eco
TOP_LEVEL    := londrina_north_eco
TOP_LIMITS   := signoff/londrina_north.limits.toml
TOP_RTL       = $(addprefix $(BUILD)/src/,$(PACKAGE) rtl/common/rst_sync.sv rtl/common/sync2.sv \
                $(sort $(filter-out $(TOP_REPLACED),$(wildcard rtl/top/*.sv)) $(TOP_MODULES))) \
                $(TOP)/pathgroup_blackbox.sv
SOURCE_ROOT  := $(BUILD)/src
TOP_ROUTED   := 11_clear
endif
SOURCE_ROOT  ?= .

# Releases 1.3 and 1.4 run their bench from a patched copy in the build
# folder, so every target that runs the bench makes the copy first.
BENCH_SOURCE := $(if $(filter 1,$(ECO_CLEAR)),eco-source) $(if $(filter 1,$(LOW_POWER)),lp-source)

# ---- kit views ---------------------------------------------------------------
export PLATFORM_DIR    := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR               := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS                  := RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist \
                          RM_IHPSG13_1P_256x16_c2_bm_bist

# Memory views come from the kit, as sign-off takes them. The platform's copy
# of the 256x64 Liberty views gives the read-data pins a capacitance limit of
# 6.4e-14 pF for the kit's 0.064, under which the repairs size no driver there.
sram_view = $(SRAM_DIR)/$(2)/$(1)$(3)

export TECH_LEF        := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export CELL_LEF        := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
export CELL_LIB_SLOW   := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
export MACRO_LEFS      := $(foreach m,$(SRAMS),$(call sram_view,$(m),lef,.lef))
export MACRO_LIBS_SLOW := $(foreach m,$(SRAMS),$(call sram_view,$(m),lib,_slow_1p08V_125C.lib))
export SIGNOFF_SDC_DIR := /opt/signoff

# ---- partition pathgroup -----------------------------------------------------
PG            := $(BASE)/pathgroup
PG_RTL        ?= $(patsubst rtl/common/londrina_pkg.sv,$(PACKAGE),$(sort $(wildcard rtl/common/*.sv))) \
                 $(patsubst rtl/pathgroup/pathgroup.sv,$(PG_MODULE),$(sort $(wildcard rtl/pathgroup/*.sv)))
PG_SDC        ?= constraints/pathgroup_func.sdc
PG_ENV        := DESIGN=pathgroup RESULTS_DIR=$(PG) SDC_FILE=$(PG_SDC) PARTITION_WIDTH=$(PG_WIDTH) \
                 LOWER_PAIR="$(PG_PAIR)" SETUP_MARGIN=$(PG_MARGIN) PARTITION_LANES=$(PG_LANES) \
                 PARTITION_ALLOWANCE=$(PG_ALLOWANCE) $(if $(PG_RC),RC_CORNERS=$(PG_RC))
PG_SCAN       ?= flow/pathgroup/scan.tcl
PG_SCAN_EXTRA ?=
FLOW_SETTINGS := flow/common/settings.tcl
STAGE_COMMON  := $(FLOW_SETTINGS) tools/tools.mk $(PG_SDC)

# A stage runs again only when the content of one of its inputs changes: each
# stage's .md5 file is rewritten only when the sums of its inputs differ.
define stamp
	@mkdir -p $(dir $@)
	@{ echo '$(strip $(2))'; md5sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Logs go to the stage's log file; a failed stage shows its last lines.
define run_stage
	@mkdir -p $(PG)/logs
	@echo "== $(1)"
	@$(PG_ENV) $(2) > $(PG)/logs/$(1).log 2>&1 || { tail -40 $(PG)/logs/$(1).log; exit 1; }
endef

$(PG)/synth.md5: FORCE
	@test -f $(PG_SDC) || { echo "missing constraints $(PG_SDC)"; exit 1; }
	@test -n "$(wildcard rtl/pathgroup/*.sv)$(filter-out rtl/%,$(PG_RTL))" || { echo "missing RTL of pathgroup"; exit 1; }
	$(call stamp,$(PG_RTL) $(PG_SDC) tools/synth.tcl tools/tools.mk,$(PG_RTL) $(MACRO_LIBS_SLOW))

$(PG)/synth.v: $(PG)/synth.md5
	$(call run_stage,synth,RTL_SOURCES="$(PG_RTL)" $(SYNTH_RUN))

$(PG)/1_floorplan.md5: $(PG)/synth.v FORCE
	$(call stamp,$< $(STAGE_COMMON) flow/pathgroup/floorplan.tcl,$(MACRO_LEFS) width $(PG_WIDTH) pair $(PG_PAIR)$(if $(filter feedthrough,$(PG_LANES)), lanes $(PG_LANES) allowance $(PG_ALLOWANCE))$(if $(PG_RC), rc $(PG_RC)))

$(PG)/1_floorplan.odb: $(PG)/1_floorplan.md5
	$(call run_stage,1_floorplan,$(LAYOUT_RUN) flow/pathgroup/floorplan.tcl)

$(PG)/2_scan.md5: $(PG)/1_floorplan.odb FORCE
	$(call stamp,$< $(STAGE_COMMON) $(PG_SCAN) flow/common/scan_swap.tcl $(PG_SCAN_EXTRA))

$(PG)/2_scan.odb: $(PG)/2_scan.md5
	$(call run_stage,2_scan,$(LAYOUT_RUN) $(PG_SCAN))

$(PG)/3_pdn.md5: $(PG)/2_scan.odb FORCE
	$(call stamp,$< $(STAGE_COMMON) flow/pathgroup/pdn.tcl)

$(PG)/3_pdn.odb $(PG)/pathgroup_early.lef &: $(PG)/3_pdn.md5
	$(call run_stage,3_pdn,$(LAYOUT_RUN) flow/pathgroup/pdn.tcl)

$(PG)/4_stitch.md5: $(PG)/3_pdn.odb FORCE
	$(call stamp,$< $(STAGE_COMMON) flow/pathgroup/stitch.tcl flow/common/scan_stitch.tcl)

$(PG)/4_stitch.odb: $(PG)/4_stitch.md5
	$(call run_stage,4_stitch,$(LAYOUT_RUN) flow/pathgroup/stitch.tcl)

$(PG)/5_place.md5: $(PG)/4_stitch.odb FORCE
	$(call stamp,$< $(STAGE_COMMON) flow/pathgroup/place.tcl flow/common/placed_checks.tcl)

$(PG)/5_place.odb: $(PG)/5_place.md5
	$(call run_stage,5_place,$(LAYOUT_RUN) flow/pathgroup/place.tcl)

$(PG)/placed.png: $(PG)/5_place.odb flow/common/picture.tcl
	$(call run_stage,picture,DEF_FILE=$(PG)/5_place.def IMAGE_FILE=$@ QT_QPA_PLATFORM=offscreen openroad -exit flow/common/picture.tcl)

synth-pathgroup:     $(PG)/synth.v
floorplan-pathgroup: $(PG)/1_floorplan.odb
scan-pathgroup:      $(PG)/2_scan.odb
pdn-pathgroup:       $(PG)/3_pdn.odb
stitch-pathgroup:    $(PG)/4_stitch.odb
place-pathgroup:     $(PG)/5_place.odb
picture-pathgroup:   $(PG)/placed.png
abstract-pathgroup:  $(PG)/pathgroup_early.lef

# ---- checks ------------------------------------------------------------------
check-floorplan-pathgroup: $(PG)/5_place.odb
	python3 scripts/check_floorplan.py --stage placed --def $(PG)/5_place.def --settings $(FLOW_SETTINGS) $(PG_PLACED) \
	    --lanes $(PG_LANES) \
	    $(foreach lef,$(CELL_LEF) $(MACRO_LEFS),--lef $(lef))

check-floorplan-pathgroup-routed: $(PG)/final.def
	python3 scripts/check_floorplan.py --stage routed --def $(PG)/final.def --settings $(FLOW_SETTINGS) --lanes $(PG_LANES) \
	    $(foreach lef,$(CELL_LEF) $(MACRO_LEFS),--lef $(lef))

equivalence-pathgroup: $(PG)/5_place.odb
	$(EQUIV_RUN) --top pathgroup --netlist $(PG)/5_place.v --stages $(PG)/synth_stages \
	    --work $(PG)/equivalence --clock clk --scan-outputs scan_out --hold scan_en=0 $(PG_RTL)

early-pathgroup: $(PG)/5_place.odb
	signoff run signoff/$(PG_LEVEL).toml --early $(PG)/5_place.def

ci-pathgroup: check-floorplan-pathgroup equivalence-pathgroup early-pathgroup

.PHONY: FORCE synth-pathgroup floorplan-pathgroup scan-pathgroup pdn-pathgroup stitch-pathgroup \
        place-pathgroup picture-pathgroup abstract-pathgroup check-floorplan-pathgroup \
        check-floorplan-pathgroup-routed equivalence-pathgroup early-pathgroup ci-pathgroup
FORCE:

# ---- working shell -----------------------------------------------------------
# Runs LAYOUT_SCRIPT on the pathgroup results with the flow's environment.
layout-shell-pathgroup:
	$(PG_ENV) $(LAYOUT_RUN) $(LAYOUT_SCRIPT)
.PHONY: layout-shell-pathgroup

# ---- partition back end -------------------------------------------------------
include flow/pathgroup/backend.mk

# ---- channel top londrina -----------------------------------------------------
include flow/londrina/londrina.mk

# ---- release 1.3 ---------------------------------------------------------------
ifeq ($(ECO_CLEAR),1)
include flow/north_eco/clear.mk
endif

# ---- release 1.4 ---------------------------------------------------------------
ifeq ($(LOW_POWER),1)
include flow/lp/lp.mk
endif

# ---- own checks ---------------------------------------------------------------
include flow/checks.mk
include flow/checks_dac.mk
include flow/flat_timing.mk
include flow/power.mk
ifeq ($(LOW_POWER),1)
include flow/lp/checks.mk
include flow/lp/properties.mk
endif

# ---- default -------------------------------------------------------------------
# Both levels of the selected release to GDS, with their pictures. The top
# runs in a make of its own, as in make signoff, because its synthesis takes
# the partition's timing view only where the view exists when make starts.
all: gds-pathgroup views-pathgroup
	$(MAKE) gds-londrina

.PHONY: all

# ---- continuous integration --------------------------------------------------
# The model's own tests and the functional checks of the sign-off at every
# release, releases 1.3 and 1.4 on their patched bench sources, and release
# 1.4's partition and top through placement with their floorplan checks, the
# partition's equivalence proof and the early constraint checks.
SIGNOFF_CORES ?= 8

test-model: $(BENCH_SOURCE)
	cd $(SOURCE_ROOT) && LONDRINA_PATHS=$(PATHS) LONDRINA_BUILD=$(if $(filter north,$(FLOORPLAN)),north) \
	    python3 -m pytest -q -p no:cacheprovider tests/model

signoff-function: $(BENCH_SOURCE)
	signoff run signoff/$(TOP_LEVEL).toml --only lock,design,bench,coverage,mutants \
	    -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/function

# The five builds are checked side by side, each sign-off run on CI_CORES
# cores, so that CI stays within its 20 minutes on 15 cores. Each build
# writes into its own folder, and each job's output is kept together.
CI_CORES ?= 3

ci:
	$(MAKE) -j 5 --output-sync=recurse ci-lp ci-1.3 ci-1.2 ci-1.1 ci-1.0 SIGNOFF_CORES=$(CI_CORES)

ci-1.3 ci-1.2 ci-1.1 ci-1.0:
	$(MAKE) RELEASE=$(@:ci-%=%) test-model signoff-function

# The top is placed against the partition's early abstract from its grid
# stage, since CI takes the partition no further than placement.
ci-lp:
	$(MAKE) RELEASE=1.4 test-model signoff-function ci-pathgroup
	$(MAKE) RELEASE=1.4 check-floorplan-londrina early-londrina PG_LEF=$(PG)/pathgroup_early.lef

.PHONY: test-model signoff-function ci ci-lp ci-1.3 ci-1.2 ci-1.1 ci-1.0

# ---- README picture ------------------------------------------------------------
# doc/layout.png, doc/layout_dual.png and doc/layout_north.png (releases 1.0,
# 1.1 and 1.2) are drawn from the top's merged GDS and committed.
doc/layout$(LEVEL_SUFFIX).png: $(BUILD)/londrina/final.gds scripts/layout_picture.py
	klayout -zz -r scripts/layout_picture.py -rd gds=$< -rd png=$@ -rd width=200

layout-picture: doc/layout$(LEVEL_SUFFIX).png
.PHONY: layout-picture

# ---- full sign-off -------------------------------------------------------------
# Both levels from a clean checkout to GDS, each level's sign-off (the partition
# first, since the top's levels check reads its verdict), then the project's
# own checks on the routed layouts.
OWN_CHECKS := check-floorplan-pathgroup-routed check-floorplan-londrina-routed scan-shift reset-x \
              flat-timing check-dac antenna-strict

signoff: signoff-pathgroup
	$(MAKE) signoff-londrina
	$(MAKE) -k $(OWN_CHECKS) ANTENNA_THREADS=8

# ---- hand-off views ------------------------------------------------------------
# GDS, abstracts, timing views, the DAC macro's model, netlists, parasitics and
# constraints of both levels, as chip integration takes them, with a manifest.
# The parasitics are the sign-off's own extraction, which is not rerun here, so
# the runs that made them are named:
#   make handoff HANDOFF_RUNS="pathgroup=north-pg-signoff-4 londrina=north-top-signoff-4"
HANDOFF         := $(BUILD)/handoff
# Release 1.3's views are compared with release 1.2's hand-off, whose
# manifest is kept in runs/.
HANDOFF_REFERENCE := runs/excerpts/handoff_manifest_north.txt
HANDOFF_SOURCES := $(BUILD)/handoff_sources.txt
HANDOFF_LEVELS  := pathgroup londrina
HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C

# A level without a run fails here, before any layout target starts.
ifneq ($(filter handoff,$(MAKECMDGOALS)),)
$(foreach level,$(HANDOFF_LEVELS),$(if $(filter $(level)=%,$(HANDOFF_RUNS)),,\
    $(error HANDOFF_RUNS names no sign-off run of $(level) (HANDOFF_RUNS="pathgroup=RUN londrina=RUN"))))
endif

# Every corner that the level's sign-off extracted. The three timed corners are
# always listed, so that a missing one fails the copy.
signoff_spef = $(sort $(wildcard $(BUILD)/signoff/$(1)/parasitics/*.spef) \
                      $(HANDOFF_CORNERS:%=$(BUILD)/signoff/$(1)/parasitics/%.spef))

# Copies to a hand-off name, or into a hand-off folder (ending in /), and notes
# each file's source for the manifest.
handoff_copy = cp $(strip $(1)) $(HANDOFF)/$(strip $(2)) && printf '%s %s\n' \
               $(foreach file,$(1),$(strip $(2))$(if $(filter %/,$(2)),$(notdir $(file))) $(file)) >> $(HANDOFF_SOURCES)

# The flow's constraints count port budgets from the helper's mean clock
# arrival. The hand-off writes that register clock pin in, one file for each
# mode and corner, because the register nearest the mean differs by corner.
# The north partition has constraints of its own, with the feedthrough
# budgets, and the manifest lists them as the partition's budgets.
HANDOFF_MODES               := func shift
HANDOFF_SDC_pathgroup         = $(PG_SDC:%_func.sdc=%)
HANDOFF_SDC_londrina          = $(TOP_SDC:%_func.sdc=%)
HANDOFF_LEFS_pathgroup        = $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)
HANDOFF_LEFS_londrina         = $(TECH_LEF) $(CELL_LEF) $(DAC_LEF) $(PG)/pathgroup.lef
HANDOFF_LIBS_slow_1p08V_125C  = $(CELL_LIB_SLOW) $(MACRO_LIBS_SLOW)
HANDOFF_LIBS_typ_1p20V_25C    = $(CELL_LIB_TYP) $(MACRO_LIBS_TYP)
HANDOFF_LIBS_fast_1p32V_m40C  = $(CELL_LIB_FAST) $(MACRO_LIBS_FAST)
handoff_libs = $(HANDOFF_LIBS_$(2)) $(if $(filter londrina,$(1)),views/dacser/dacser_$(2).lib \
               $(PG)/pathgroup_$(firstword $(subst _, ,$(2))).lib)
HANDOFF_DIR_pathgroup         = $(PG)
HANDOFF_DIR_londrina          = $(TOP)
handoff_sdc  = python3 scripts/handoff_sdc.py $(HANDOFF_SDC_$(1))_$(2).sdc --top $(1) --netlist $(HANDOFF_DIR_$(1))/final.v \
               --run $(patsubst $(1)=%,%,$(filter $(1)=%,$(HANDOFF_RUNS))) --out $(BUILD)/handoff_sdc/$(1) \
               $(foreach lef,$(HANDOFF_LEFS_$(1)),--lef $(lef)) $(foreach corner,$(HANDOFF_CORNERS),--corner $(corner) \
               $(BUILD)/signoff/$(1)/parasitics/$(corner).spef "$(strip $(call handoff_libs,$(1),$(corner)))")

# The partition's abstract is named in full rather than by PG_LEF, which CI
# points at the early abstract of the grid stage.
handoff: gds-londrina gds-pathgroup views-pathgroup
	rm -rf $(HANDOFF) $(HANDOFF_SOURCES)
	mkdir -p $(addprefix $(HANDOFF)/,gds lef lib model netlist sdc $(addprefix spef/,$(HANDOFF_LEVELS)))
# layout
	$(call handoff_copy, $(TOP)/final.gds,                   gds/londrina.gds)
	$(call handoff_copy, $(PG)/final.gds,                    gds/pathgroup.gds)
# abstracts
	$(call handoff_copy, $(PG)/pathgroup.lef,                lef/)
	$(call handoff_copy, views/dacser/dacser.lef,            lef/)
# timing views
	$(call handoff_copy, $(HANDOFF_CORNERS:%=views/dacser/dacser_%.lib), lib/)
	$(call handoff_copy, $(PG)/pathgroup_slow.lib $(PG)/pathgroup_typ.lib $(PG)/pathgroup_fast.lib, lib/)
# DAC macro model
	$(call handoff_copy, views/dacser/dacser_pkg.sv views/dacser/dacser_model.sv, model/)
# routed netlists
	$(call handoff_copy, $(TOP)/final.v,                     netlist/londrina.v)
	$(call handoff_copy, $(TOP)/final_power.v,               netlist/londrina_power.v)
	$(call handoff_copy, $(PG)/final.v,                      netlist/pathgroup.v)
	$(call handoff_copy, $(PG)/final_power.v,                netlist/pathgroup_power.v)
# sign-off extraction
	$(call handoff_copy, $(call signoff_spef,londrina),      spef/londrina/)
	$(call handoff_copy, $(call signoff_spef,pathgroup),     spef/pathgroup/)
# constraints by mode and corner, with the partition's port budgets
	$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(call handoff_sdc,$(level),$(mode)) &&)) true
	$(foreach level,$(HANDOFF_LEVELS),$(call handoff_copy, $(foreach mode,$(HANDOFF_MODES),\
	    $(HANDOFF_CORNERS:%=$(BUILD)/handoff_sdc/$(level)/$(notdir $(HANDOFF_SDC_$(level)))_$(mode)_%.sdc)), sdc/) &&) true

	python3 scripts/handoff_manifest.py $(HANDOFF) --sources $(HANDOFF_SOURCES) --runs "$(HANDOFF_RUNS)" \
	    --levels $(HANDOFF_LEVELS) --signoff $(BUILD)/signoff$(if $(filter feedthrough,$(PG_LANES)), --budgets \
	    'sdc/$(notdir $(HANDOFF_SDC_pathgroup))_*.sdc') $(if $(filter 1,$(ECO_CLEAR)),--reference $(HANDOFF_REFERENCE))

.PHONY: signoff handoff
