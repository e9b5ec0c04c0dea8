# ---------------------------------------------------------------------------
# power.mk   Power of each partition copy and the channel's breakdown
# ---------------------------------------------------------------------------
# Included by the Makefile after the levels are set.

# ---- partition copies ------------------------------------------------------------
# The partition's sign-off measures one copy, the one that its design file
# names. Each copy's own figure comes from a run of the sign-off's power check
# with a configuration that differs from the level's in the instance alone.
# The configurations are generated into the build folder.
POWER_COPIES  := u_pg0 u_pg1 u_pg2 u_pg3
POWER_DIR     := $(BUILD)/power
POWER_TOP_PG  ?= u_pg3
POWER_CORES   ?= 4

$(POWER_DIR)/$(PG_LEVEL)_%.toml: signoff/$(PG_LEVEL).toml FORCE
	@mkdir -p $(POWER_DIR)
	python3 scripts/power_config.py --config $< --instance dut.$* --name $(PG_LEVEL)_$* \
	    --design-out $(POWER_DIR)/$(PG_LEVEL)_$*.json --out $@

$(POWER_DIR)/$(TOP_LEVEL)_%.toml: signoff/$(TOP_LEVEL).toml FORCE
	@mkdir -p $(POWER_DIR)
	python3 scripts/power_config.py --config $< --name $(TOP_LEVEL)_$* \
	    --block-report pathgroup=$(BUILD)/signoff/power_$*/report.json --out $@

power-copy-%: $(POWER_DIR)/$(PG_LEVEL)_%.toml $(BENCH_SOURCE)
	signoff run $< --only power -j $(POWER_CORES) --out $(BUILD)/signoff/power_$*

# The top counted with one copy's figure for all four.
power-top: $(POWER_DIR)/$(TOP_LEVEL)_$(POWER_TOP_PG).toml $(BENCH_SOURCE)
	signoff run $< --only power -j $(POWER_CORES) --out $(BUILD)/signoff/power_top_$(POWER_TOP_PG)

power-copies: $(POWER_COPIES:%=power-copy-%)

.PHONY: power-copies power-top
.SECONDARY: $(POWER_COPIES:%=$(POWER_DIR)/$(PG_LEVEL)_%.toml) $(POWER_COPIES:%=$(POWER_DIR)/$(TOP_LEVEL)_%.toml)
