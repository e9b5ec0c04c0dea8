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
