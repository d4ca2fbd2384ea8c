# ----------------------------------------------------------------------------
# eco.mk  Sources and synthesis of ECO signed_out
# ----------------------------------------------------------------------------

# The ECO works on the routed top of release 1.1, which the frozen RTL and
# scripts rebuild. Its own RTL, model and testbench are copies of the frozen
# ones with the patches of this folder applied.
ECO_NAME    = signed_out
ECO_DIR     = eco/$(ECO_NAME)
ECO_BUILD   = build/conv_top_signed
ECO_SOURCE  = $(ECO_BUILD)/source
ECO_PATCHES = $(sort $(wildcard $(ECO_DIR)/*.patch))
ECO_COPIED  = rtl model tb

# ============================================================================
# Patched sources
# ============================================================================

# Rewritten only when the result differs, so that later stages see the
# same content and dates
$(ECO_BUILD)/patched.md5: $(ECO_PATCHES) $(wildcard rtl/*.v model/*.py tb/*.sv) FORCE
	@rm -rf $(ECO_SOURCE).new
	@mkdir -p $(ECO_SOURCE).new
	@cp -r $(ECO_COPIED) $(ECO_SOURCE).new/
	@for patch in $(ECO_PATCHES); do \
	    patch -p1 -s --no-backup-if-mismatch -d $(ECO_SOURCE).new < $$patch \
	        || { echo "eco: $$patch does not apply"; exit 1; }; \
	done
	@cd $(ECO_SOURCE).new && find $(ECO_COPIED) -type f | sort | xargs md5sum \
	    | sed 's|  |  $(ECO_SOURCE)/|' > ../patched.md5.new
	@if [ -d $(ECO_SOURCE) ] && cmp -s $(ECO_BUILD)/patched.md5.new $@; then \
	    rm -rf $(ECO_SOURCE).new $(ECO_BUILD)/patched.md5.new; \
	else \
	    rm -rf $(ECO_SOURCE); mv $(ECO_SOURCE).new $(ECO_SOURCE); \
	    mv $(ECO_BUILD)/patched.md5.new $@; echo "eco: sources patched"; \
	fi

eco-source: $(ECO_BUILD)/patched.md5

# ============================================================================
# Synthesis of the patched RTL
# ============================================================================

# The top's own synthesis, on the patched copy of its RTL. The result is
# the netlist that the new logic is taken from, and sign-off's reference.
ECO_RTL = $(patsubst rtl/%,$(ECO_SOURCE)/rtl/%,$(conv_top_RTL))

eco-synth: eco-source
	@$(MAKE) --no-print-directory synth LEVEL=conv_top BUILD=$(ECO_BUILD)/synth conv_top_RTL="$(ECO_RTL)"

.PHONY: eco-source eco-synth
