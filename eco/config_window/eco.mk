# ----------------------------------------------------------------------------
# eco.mk  Sources, synthesis and stages of ECO config_window
# ----------------------------------------------------------------------------

# A metal-only ECO on release 1.4's routed top: the spare cells of ECO
# spares are reconnected so that configuration writes are refused while a
# command is pending (interface, section 2). Every name here carries the
# prefix CONFIG_ECO or config-eco, because the eco.mk files are read in
# sorted order and the last of two equal names would win. The ECO writes
# only into its own build folder.
CONFIG_ECO_DIR     = eco/config_window
CONFIG_ECO_BUILD   = build/conv_top_config
CONFIG_ECO_SOURCE  = $(CONFIG_ECO_BUILD)/source
CONFIG_ECO_PATCHES = $(sort $(wildcard $(CONFIG_ECO_DIR)/*.patch))
CONFIG_ECO_COPIED  = rtl model tb

# ECO signed_out's patched sources. This file is read before ECO
# signed_out's, so its names are not used here.
CONFIG_ECO_SIGNED  = build/conv_top_signed

# ============================================================================
# Patched sources
# ============================================================================

# The patches apply to ECO signed_out's patched copy of the RTL, model and
# testbench; the frozen sources and the earlier patches stay as they are.
# Rewritten only when the result differs, so that later stages see the same
# content and dates.
$(CONFIG_ECO_BUILD)/patched.md5: $(CONFIG_ECO_PATCHES) $(CONFIG_ECO_SIGNED)/patched.md5 FORCE
	@rm -rf $(CONFIG_ECO_SOURCE).new
	@mkdir -p $(CONFIG_ECO_SOURCE).new
	@cp -r $(addprefix $(CONFIG_ECO_SIGNED)/source/,$(CONFIG_ECO_COPIED)) $(CONFIG_ECO_SOURCE).new/
	@for patch in $(CONFIG_ECO_PATCHES); do \
	    patch -p1 -s --no-backup-if-mismatch -d $(CONFIG_ECO_SOURCE).new < $$patch \
	        || { echo "config-eco: $$patch does not apply"; exit 1; }; \
	done
	@cd $(CONFIG_ECO_SOURCE).new && find $(CONFIG_ECO_COPIED) -type f | sort | xargs md5sum \
	    | sed 's|  |  $(CONFIG_ECO_SOURCE)/|' > ../patched.md5.new
	@if [ -d $(CONFIG_ECO_SOURCE) ] && cmp -s $(CONFIG_ECO_BUILD)/patched.md5.new $@; then \
	    rm -rf $(CONFIG_ECO_SOURCE).new $(CONFIG_ECO_BUILD)/patched.md5.new; \
	else \
	    rm -rf $(CONFIG_ECO_SOURCE); mv $(CONFIG_ECO_SOURCE).new $(CONFIG_ECO_SOURCE); \
	    mv $(CONFIG_ECO_BUILD)/patched.md5.new $@; echo "config-eco: sources patched"; \
	fi

config-eco-source: $(CONFIG_ECO_BUILD)/patched.md5

# ============================================================================
# Synthesis of the patched RTL
# ============================================================================

# The top's own synthesis on the patched copy: sign-off's reference netlist.
# The layout takes no cell from it; the change is made with spare cells.
CONFIG_ECO_RTL = $(patsubst rtl/%,$(CONFIG_ECO_SOURCE)/rtl/%,$(conv_top_RTL))

config-eco-synth: config-eco-source
	@$(MAKE) --no-print-directory synth LEVEL=conv_top BUILD=$(CONFIG_ECO_BUILD)/synth conv_top_RTL="$(CONFIG_ECO_RTL)"

.PHONY: config-eco-source config-eco-synth

include eco/config_window/bench.mk
