# ---------------------------------------------------------------------------
# lp.mk   Release 1.4: bench sources and low-power build rules
# ---------------------------------------------------------------------------
# Included by the Makefile when RELEASE is 1.4, after the top's rules.

# ---- bench sources --------------------------------------------------------------
# Release 1.4 takes release 1.3's bench, cases and model: the committed
# files with the model, bench and cases patches of eco/ applied to a copy.
# Its RTL is committed in full, so the RTL patch is not applied here.
LP_SRC       := $(BUILD)/src
LP_PATCHES   := eco/bench.patch eco/cases.patch eco/model.patch
LP_SOURCES   := $(shell find model tb tests -type f -not -path '*/__pycache__/*' \
                  -not -path '*/.pytest_cache/*' | LC_ALL=C sort)

$(LP_SRC)/patched.md5: FORCE
	$(call stamp,$(LP_PATCHES) $(LP_SOURCES))

$(LP_SRC)/patched: $(LP_SRC)/patched.md5
	@rm -rf $(addprefix $(LP_SRC)/,model tb tests)
	@tar cf - $(LP_SOURCES) | tar xf - -C $(LP_SRC)
	@for patch in $(LP_PATCHES); do \
	    patch -d $(LP_SRC) -p1 -s --no-backup-if-mismatch < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	@touch $@

lp-source: $(LP_SRC)/patched

.PHONY: lp-source

# ---- layout ---------------------------------------------------------------------
# The top's scan stage also sources the reset flops' restore, so it belongs
# to every top stage's inputs.
TOP_SETTINGS += flow/lp/scan_reset.tcl
