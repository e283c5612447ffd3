# ============================================================================
#  block.mk : the block's macros, clocks and scan ports for make
# ============================================================================

SRAMS         := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_8x1024_8
BLOCK_CLOCKS  := core_clk pclk
BLOCK_RESETS  := core_rst_n presetn
SCAN_HOLD     := scan_en scan_mode
SCAN_OUT_PORT := scan_out

# ----------------------------------------------------------------------------
#  Variants
# ----------------------------------------------------------------------------
# A variant keeps its settings, and any stage script of its own, in
# block/VARIANT, read after the block's own, and signs off under its own
# configuration and committed views.
ifneq ($(VARIANT),)
ifeq ($(wildcard block/$(VARIANT)/settings.tcl),)
$(error no variant '$(VARIANT)': block/$(VARIANT)/settings.tcl is missing)
endif
endif

NAME           := $(TOP)$(if $(VARIANT),_$(VARIANT))
BLOCK_DIRS     := $(if $(VARIANT),block/$(VARIANT)) block
BLOCK_SETTINGS := block/settings.tcl $(if $(VARIANT),block/$(VARIANT)/settings.tcl)
SIGNOFF_CONFIG := signoff/$(NAME).toml
VIEWS_COMMIT   := views$(if $(VARIANT),/$(VARIANT))

# ----------------------------------------------------------------------------
#  Macro views
# ----------------------------------------------------------------------------
BLOCK_VIEWS := $(BUILD)/block

$(BLOCK_VIEWS)/views.done: block/macro_views.tcl
	mkdir -p $(BLOCK_VIEWS)
	tclsh block/macro_views.tcl $(BLOCK_VIEWS)
	find $(BLOCK_VIEWS) -type f ! -name "views.done*" -print0 | sort -z | xargs -0 sha256sum > $@.new && mv $@.new $@
