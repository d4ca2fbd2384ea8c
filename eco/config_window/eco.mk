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

# ============================================================================
# Layout
# ============================================================================

# The ECO starts from release 1.4's routed top, which ECO spares' own rules
# bring up to date and nothing here rebuilds. Its scripts run as probes of
# the top on the spare tile's views, with the start, its chains, routed SDC
# and spare list here.
CONFIG_ECO_FROM  = build/conv_top_spare
CONFIG_ECO_TILE  = build/conv_tile_spare

export CONFIG_ECO_START     = $(CONFIG_ECO_FROM)/6_final.odb
export CONFIG_ECO_START_DEF = $(CONFIG_ECO_FROM)/6_final.def
export CONFIG_ECO_CHAINS    = $(CONFIG_ECO_FROM)/6_final.chains
export CONFIG_ECO_SDC       = $(CONFIG_ECO_FROM)/6_final.sdc
export CONFIG_ECO_SPARES    = $(CONFIG_ECO_FROM)/spares.txt

CONFIG_ECO_LAYOUT   = KIT_ECO_PLATFORM_TILE=$(CONFIG_ECO_TILE)/views KIT_ECO_KIT_TILE=$(CONFIG_ECO_TILE)/views_kit \
                      $(MAKE) --no-print-directory probe LEVEL=conv_top BUILD=$(CONFIG_ECO_BUILD) \
                      conv_top_TILE_VIEWS=$(CONFIG_ECO_TILE)/views PROBE=
CONFIG_ECO_SETTINGS = $(CONFIG_ECO_DIR)/common.tcl eco/kit_closure/common.tcl eco/signed_out/common.tcl \
                      flow/common.tcl flow/backend.tcl flow/corners.tcl flow/conv_top.tcl $(LAYOUT_HOOKS)

# A stage's stamp holds the sums of its inputs, the start's among them
define config_eco_stamp
	@mkdir -p $(@D)/reports $(@D)/logs
	@{ md5sum $(filter-out config-eco-start FORCE,$^) $(1); echo '$(THREADS)'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

# Arguments: script, log name
define config_eco_logged
	@echo "conv_top_config: $(2)"
	@$(CONFIG_ECO_LAYOUT)$(1) > $(CONFIG_ECO_BUILD)/logs/$(2).log 2>&1 || { tail -n 40 $(CONFIG_ECO_BUILD)/logs/$(2).log; false; }
endef

config-eco-start:
	@$(MAKE) --no-print-directory spare-eco-top-final

.PHONY: config-eco-start

ifneq ($(BUILD),$(CONFIG_ECO_BUILD))

$(CONFIG_ECO_BUILD)/1_plan.md5: config-eco-start $(CONFIG_ECO_DIR)/plan.tcl $(CONFIG_ECO_SETTINGS) FORCE
	$(call config_eco_stamp,$(CONFIG_ECO_START) $(CONFIG_ECO_SPARES))
$(CONFIG_ECO_BUILD)/1_plan.txt: $(CONFIG_ECO_BUILD)/1_plan.md5
	$(call config_eco_logged,$(CONFIG_ECO_DIR)/plan.tcl,1_plan)

endif

config-eco-plan: $(CONFIG_ECO_BUILD)/1_plan.txt

.PHONY: config-eco-plan
