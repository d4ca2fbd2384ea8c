# ----------------------------------------------------------------------------
# bench.mk  Window cases of the testbench on release 1.4's RTL
# ----------------------------------------------------------------------------

# The model and testbench patches of this folder on ECO signed_out's copy,
# without the RTL patch: release 1.4's RTL with the new bench. Each part of
# the window cases runs alone and must fail there on its own message. The
# core-reset parity part passes on that RTL, which refuses no write, so it is
# not listed.
CONFIG_ECO_BROKEN_BENCH   = $(CONFIG_ECO_BUILD)/broken_bench
CONFIG_ECO_BROKEN_SOURCE  = $(CONFIG_ECO_BROKEN_BENCH)/source
CONFIG_ECO_BENCH_PATCHES  = $(filter-out $(CONFIG_ECO_DIR)/rtl.patch,$(CONFIG_ECO_PATCHES))
CONFIG_ECO_BENCH_BROKEN   = "edges:case:read of 010 gave" \
                            "signed_edges:edge:right behind the CONTROL write: register 010 reads" \
                            "resets:reset:from the core's reset: register 010 reads"

config-eco-bench-broken: $(CONFIG_ECO_SIGNED)/patched.md5 $(CONFIG_ECO_BENCH_PATCHES) $(CONFIG_ECO_DIR)/rtl.patch
	@rm -rf $(CONFIG_ECO_BROKEN_BENCH)
	@mkdir -p $(CONFIG_ECO_BROKEN_SOURCE)
	@cp -r $(addprefix $(CONFIG_ECO_SIGNED)/source/,$(CONFIG_ECO_COPIED)) $(CONFIG_ECO_BROKEN_SOURCE)/
	@for patch in $(CONFIG_ECO_BENCH_PATCHES); do \
	    patch -p1 -s --no-backup-if-mismatch -d $(CONFIG_ECO_BROKEN_SOURCE) < $$patch \
	        || { echo "config-eco-bench: $$patch does not apply"; exit 1; }; \
	done
	@diff -r -q $(CONFIG_ECO_SIGNED)/source/rtl $(CONFIG_ECO_BROKEN_SOURCE)/rtl > /dev/null \
	    || { echo "config-eco-bench: $(CONFIG_ECO_BROKEN_SOURCE)/rtl is not release 1.4's RTL"; exit 1; }
	@diff -r -q $(CONFIG_ECO_SIGNED)/source/tb $(CONFIG_ECO_BROKEN_SOURCE)/tb > /dev/null \
	    && { echo "config-eco-bench: the patches leave the testbench unchanged"; exit 1; } || true
	@SIMULATOR=$(SIMULATE_BENCH) THREADS=$(THREADS) eco/config_window/bench_broken.sh \
	    $(CONFIG_ECO_BROKEN_SOURCE) $(CONFIG_ECO_BROKEN_BENCH) $(CONFIG_ECO_BENCH_BROKEN)

.PHONY: config-eco-bench-broken
