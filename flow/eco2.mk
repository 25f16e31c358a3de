# ============================================================================
# eco2.mk : revision ECO 2 of the block, on the ECO's routed layout
# ============================================================================
# Included by the Makefile after flow/eco.mk. The released RTL stays in rtl/.
# The patch in eco/ is applied to copies of the files that it touches, below
# $(ECO2_RTL), and ECO 2's design description names those copies.

ECO2_DIR   := $(FLOW_BUILD)/nts_eco2
ECO2_RTL   := build/eco2/rtl
ECO2_PATCH := eco/nts_eco2.patch

# ----------------------------------------------------------------------------
# Patched RTL
# ----------------------------------------------------------------------------
ECO2_TOUCHED   := $(shell sed -n 's|^+++ b/||p' $(ECO2_PATCH))
ECO2_RTL_FILES := $(patsubst rtl/%,$(ECO2_RTL)/%,$(ECO2_TOUCHED))
ECO2_BLOCK_RTL := $(foreach file,$(BLOCK_RTL),$(if $(filter $(file),$(ECO2_TOUCHED)),$(patsubst rtl/%,$(ECO2_RTL)/%,$(file)),$(file)))

$(ECO2_RTL)/patch.stamp: $(ECO2_PATCH) $(ECO2_TOUCHED)
	@$(STAMP) check $@ $^ || { \
	    echo "eco2: patching $(ECO2_TOUCHED)"; \
	    rm -rf $(ECO2_RTL) && mkdir -p $(ECO2_RTL) && \
	    cp $(ECO2_TOUCHED) $(ECO2_RTL)/ && \
	    patch -p1 -d $(dir $(ECO2_RTL)) --no-backup-if-mismatch --quiet < $(ECO2_PATCH) || exit 1; \
	    $(STAMP) write $@ $^; }

$(ECO2_RTL_FILES): $(ECO2_RTL)/patch.stamp ;

.PHONY: eco2-rtl
eco2-rtl: $(ECO2_RTL)/patch.stamp
