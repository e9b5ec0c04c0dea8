# ---------------------------------------------------------------------------
# clear.mk   Release 1.3: patched sources and the ECO on release 1.2
# ---------------------------------------------------------------------------
# Included by the Makefile when ECO_CLEAR is 1, after the top's rules.

# ---- patched sources -----------------------------------------------------------
# The RTL, model, bench and cases are copied and the patches in eco/ applied
# in name order; the copy is remade when a patch or a source changes.
ECO_SRC      := $(BUILD)/src
ECO_PATCHES  := $(sort $(wildcard eco/*.patch))
ECO_SOURCES  := $(shell find rtl model tb tests -type f -not -path '*/__pycache__/*' \
                  -not -path '*/.pytest_cache/*' | LC_ALL=C sort)

$(ECO_SRC)/patched.md5: FORCE
	$(call stamp,$(ECO_PATCHES) $(ECO_SOURCES))

$(ECO_SRC)/patched: $(ECO_SRC)/patched.md5
	@rm -rf $(addprefix $(ECO_SRC)/,rtl model tb tests)
	@tar cf - $(ECO_SOURCES) | tar xf - -C $(ECO_SRC)
	@for patch in $(ECO_PATCHES); do \
	    patch -d $(ECO_SRC) -p1 -s --no-backup-if-mismatch < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	@touch $@

eco-source: $(ECO_SRC)/patched

.PHONY: eco-source

# ---- release 1.2's database ------------------------------------------------------
# Built by release 1.2's own rules in its own folder, so that it stays the
# database that release 1.2 signed off.
ECO_START    := $(BASE)/londrina/10_eco

release-1.2-top:
	$(MAKE) RELEASE=1.2 route-londrina

.PHONY: release-1.2-top

# ---- functional patch ---------------------------------------------------------------
# The changed registers, their new cones and the new registers, from the
# netlist of the patched RTL against the start's own netlist. The new
# registers sit beside the registers of the same pipeline stage.
ECO_ANCHORS  := 'u_pkt_decoder.clear_pulse$$_DFF_PN0_=u_pkt_decoder.error_pulse$$_DFF_PN0_' \
                'u_status_source.lane_clear$$_DFF_PN0_=u_status_source.lane_error$$_DFF_PN0_'

$(TOP)/eco_patch.md5: $(TOP)/synth.v release-1.2-top FORCE
	$(call stamp,$< $(BASE)/londrina/final.v $(BASE)/londrina/final.def scripts/eco_cones.py,$(ECO_ANCHORS))

$(TOP)/eco_patch.tcl: $(TOP)/eco_patch.md5
	@mkdir -p $(TOP)/reports
	python3 scripts/eco_cones.py --old $(BASE)/londrina/final.v --def $(BASE)/londrina/final.def --new $(TOP)/synth.v \
	    --cells $(CELL_LIB_SLOW) --liberty $(PG_LIB_SLOW) --liberty $(DAC_LIB_SLOW) \
	    $(foreach anchor,$(ECO_ANCHORS),--anchor $(anchor)) --tcl $@ --report $(TOP)/reports/eco_patch.rpt

# ---- ECO stage ------------------------------------------------------------------------
$(TOP)/11_clear.md5: $(TOP)/eco_patch.tcl FORCE
	$(call stamp,$< $(ECO_START).odb $(ECO_START).spef $(TOP_BACKEND) flow/north_eco/clear.tcl)

$(TOP)/11_clear.odb $(TOP)/final.def $(TOP)/final.v $(TOP)/final_power.v &: $(TOP)/11_clear.md5
	$(call top_stage,11_clear,START_DB=$(ECO_START) ECO_PATCH=$(TOP)/eco_patch.tcl $(TOP_CORES) $(LAYOUT_RUN) \
	    flow/north_eco/clear.tcl)

eco-londrina: $(TOP)/11_clear.odb

.PHONY: eco-londrina

# The patched sources come first.
$(TOP)/synth.md5: $(ECO_SRC)/patched

# ---- pictures -----------------------------------------------------------------------
# The added cells and the clear net over the whole strip, and the north
# region's changes, for the ECO's record.
$(TOP)/eco_strip.png $(TOP)/eco_north.png &: $(TOP)/final.def $(TOP)/11_clear.odb flow/north_eco/picture.tcl
	$(call top_stage,eco_picture,DEF_FILE=$(TOP)/final.def CHANGES=$(TOP)/reports/11_clear_changes.rpt \
	    IMAGE_FILE=$(TOP)/eco_strip.png DETAIL_FILE=$(TOP)/eco_north.png QT_QPA_PLATFORM=offscreen \
	    openroad -gui -exit flow/north_eco/picture.tcl)

eco-picture: $(TOP)/eco_strip.png $(TOP)/eco_north.png

.PHONY: eco-picture
