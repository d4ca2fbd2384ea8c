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

# The top's own synthesis on the patched copy: sign-off's reference netlist
# and the hints of the release's proof, so the final target makes it. The
# layout takes no cell from it; the change is made with spare cells.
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

# Masks that stay exactly as they are, as the DEF names them
CONFIG_ECO_HELD_LAYERS = Metal5 Via4 TopVia1 TopMetal1 TopVia2 TopMetal2

# Rounds of antenna repair before the stage gives up
CONFIG_ECO_ANTENNA_ROUNDS = 3

CONFIG_ECO_LAYOUT_AT = KIT_ECO_PLATFORM_TILE=$(CONFIG_ECO_TILE)/views KIT_ECO_KIT_TILE=$(CONFIG_ECO_TILE)/views_kit \
                       $(MAKE) --no-print-directory probe LEVEL=conv_top conv_top_TILE_VIEWS=$(CONFIG_ECO_TILE)/views BUILD=
CONFIG_ECO_LAYOUT    = $(CONFIG_ECO_LAYOUT_AT)$(CONFIG_ECO_BUILD) PROBE=
CONFIG_ECO_SETTINGS = $(CONFIG_ECO_DIR)/common.tcl eco/kit_closure/common.tcl eco/signed_out/common.tcl \
                      flow/common.tcl flow/backend.tcl flow/corners.tcl flow/conv_top.tcl $(LAYOUT_HOOKS)

# A stage's stamp holds the sums of its inputs, the start's among them
define config_eco_stamp
	@mkdir -p $(@D)/reports $(@D)/logs
	@{ md5sum $(filter-out config-eco-start FORCE,$^) $(1); echo '$(THREADS)'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

# Arguments: script, log name, settings of the script
define config_eco_logged
	@echo "conv_top_config: $(2)"
	@$(3) $(CONFIG_ECO_LAYOUT)$(1) > $(CONFIG_ECO_BUILD)/logs/$(2).log 2>&1 || { tail -n 40 $(CONFIG_ECO_BUILD)/logs/$(2).log; false; }
endef

config-eco-start:
	@$(MAKE) --no-print-directory spare-eco-top-final

.PHONY: config-eco-start

ifneq ($(BUILD),$(CONFIG_ECO_BUILD))

$(CONFIG_ECO_BUILD)/1_plan.md5: config-eco-start $(CONFIG_ECO_DIR)/plan.tcl $(CONFIG_ECO_SETTINGS) FORCE
	$(call config_eco_stamp,$(CONFIG_ECO_START) $(CONFIG_ECO_SPARES))
$(CONFIG_ECO_BUILD)/1_plan.txt: $(CONFIG_ECO_BUILD)/1_plan.md5
	$(call config_eco_logged,$(CONFIG_ECO_DIR)/plan.tcl,1_plan)

$(CONFIG_ECO_BUILD)/2_connect.md5: $(CONFIG_ECO_BUILD)/1_plan.txt $(CONFIG_ECO_DIR)/connect.tcl $(CONFIG_ECO_SETTINGS) FORCE
	$(call config_eco_stamp,$(CONFIG_ECO_START))
$(CONFIG_ECO_BUILD)/2_connect.odb: $(CONFIG_ECO_BUILD)/2_connect.md5
	$(call config_eco_logged,$(CONFIG_ECO_DIR)/connect.tcl,2_connect)

# The changed nets are routed in a session of their own with every other
# net held, and their wires are then encoded into the connected database.
# The held nets' wires must equal the start's.
$(CONFIG_ECO_BUILD)/4_route.md5: $(CONFIG_ECO_BUILD)/2_connect.odb $(CONFIG_ECO_DIR)/route.tcl $(CONFIG_ECO_DIR)/load.tcl \
        eco/held_route.tcl eco/held_wires.py $(CONFIG_ECO_SETTINGS) FORCE
	$(call config_eco_stamp,$(CONFIG_ECO_START_DEF))
$(CONFIG_ECO_BUILD)/4_route.odb: $(CONFIG_ECO_BUILD)/4_route.md5
	$(call config_eco_logged,$(CONFIG_ECO_DIR)/route.tcl,4_route_scratch,CONFIG_ECO_ROUTE_FROM=$(CONFIG_ECO_BUILD)/2_connect.odb \
	    CONFIG_ECO_ROUTE_NETS=$(CONFIG_ECO_BUILD)/2_connect.nets CONFIG_ECO_ROUTE_STAGE=4_route)
	$(call config_eco_logged,$(CONFIG_ECO_DIR)/load.tcl,4_route,CONFIG_ECO_LOAD_FROM=$(CONFIG_ECO_BUILD)/2_connect.odb \
	    CONFIG_ECO_LOAD_DEF=$(CONFIG_ECO_BUILD)/4_route_scratch.def CONFIG_ECO_ROUTE_NETS=$(CONFIG_ECO_BUILD)/2_connect.nets \
	    CONFIG_ECO_LOAD_STAGE=4_route)
	@$(PYTHON_EXE) eco/held_wires.py $(CONFIG_ECO_START_DEF) $(CONFIG_ECO_BUILD)/4_route.def $(CONFIG_ECO_BUILD)/2_connect.nets \
	    $(CONFIG_ECO_HELD_LAYERS) > $(CONFIG_ECO_BUILD)/reports/4_route_held.txt \
	    || { cat $(CONFIG_ECO_BUILD)/reports/4_route_held.txt; false; }
	@cat $(CONFIG_ECO_BUILD)/reports/4_route_held.txt

# The antenna rounds in a build folder, from its 4_route stage. A round's
# nets go back to the router with every other net held.
define config_eco_antenna_rounds
	@build=$(1); from=$$build/4_route; round=0; \
	while :; do \
	    CONFIG_ECO_ANTENNA_FROM=$$from.odb CONFIG_ECO_ANTENNA_REPORT=$$build/reports/5_antenna_$$round.txt \
	    CONFIG_ECO_ANTENNA_NETS=$$build/5_antenna_$$round.nets CONFIG_ECO_ROUTE_NETS=$$build/2_connect.nets \
	        $(CONFIG_ECO_LAYOUT_AT)$$build PROBE=$(CONFIG_ECO_DIR)/antenna.tcl > $$build/logs/5_antenna_$$round.log 2>&1 \
	        || { tail -n 20 $$build/logs/5_antenna_$$round.log; exit 1; }; \
	    tail -n 1 $$build/logs/5_antenna_$$round.log; \
	    [ -s $$build/5_antenna_$$round.nets ] || break; \
	    [ $$round -lt $(CONFIG_ECO_ANTENNA_ROUNDS) ] || { echo "conv_top_config: antenna violations left after $$round rounds"; exit 1; }; \
	    echo "conv_top_config: 5_antenna round $$round routes $$(wc -l < $$build/5_antenna_$$round.nets) nets again"; \
	    CONFIG_ECO_ROUTE_FROM=$$from.odb CONFIG_ECO_ROUTE_NETS=$$build/5_antenna_$$round.nets CONFIG_ECO_ROUTE_STAGE=5_antenna_$$round \
	        $(CONFIG_ECO_LAYOUT_AT)$$build PROBE=$(CONFIG_ECO_DIR)/route.tcl > $$build/logs/5_antenna_$${round}_route.log 2>&1 \
	        || { tail -n 20 $$build/logs/5_antenna_$${round}_route.log; exit 1; }; \
	    CONFIG_ECO_LOAD_FROM=$$from.odb CONFIG_ECO_LOAD_DEF=$$build/5_antenna_$${round}_scratch.def \
	    CONFIG_ECO_ROUTE_NETS=$$build/5_antenna_$$round.nets CONFIG_ECO_LOAD_STAGE=5_antenna_$${round}_routed \
	        $(CONFIG_ECO_LAYOUT_AT)$$build PROBE=$(CONFIG_ECO_DIR)/load.tcl > $$build/logs/5_antenna_$${round}_load.log 2>&1 \
	        || { tail -n 20 $$build/logs/5_antenna_$${round}_load.log; exit 1; }; \
	    from=$$build/5_antenna_$${round}_routed; round=$$((round + 1)); \
	done; \
	echo "5_antenna: $$round rounds of repair" > $$build/reports/5_antenna.txt; \
	cp $$from.def $$build/5_antenna.def; cp $$from.odb $$build/5_antenna.odb.new; mv $$build/5_antenna.odb.new $$build/5_antenna.odb
endef

# Antenna rounds: each checks the routed stage, and a net that breaks the
# rules is routed again by the router, which cures it with bridges in the
# metal layers, until the check is clean
$(CONFIG_ECO_BUILD)/5_antenna.md5: $(CONFIG_ECO_BUILD)/4_route.odb $(CONFIG_ECO_DIR)/antenna.tcl $(CONFIG_ECO_DIR)/route.tcl \
        $(CONFIG_ECO_DIR)/load.tcl eco/held_route.tcl eco/held_wires.py $(CONFIG_ECO_SETTINGS) FORCE
	$(call config_eco_stamp,$(CONFIG_ECO_START_DEF))
$(CONFIG_ECO_BUILD)/5_antenna.odb: $(CONFIG_ECO_BUILD)/5_antenna.md5
	@echo "conv_top_config: 5_antenna"
	$(call config_eco_antenna_rounds,$(CONFIG_ECO_BUILD))
	@$(PYTHON_EXE) eco/held_wires.py $(CONFIG_ECO_START_DEF) $(CONFIG_ECO_BUILD)/5_antenna.def $(CONFIG_ECO_BUILD)/2_connect.nets \
	    $(CONFIG_ECO_HELD_LAYERS) > $(CONFIG_ECO_BUILD)/reports/5_antenna_held.txt \
	    || { cat $(CONFIG_ECO_BUILD)/reports/5_antenna_held.txt; false; }
	@cat $(CONFIG_ECO_BUILD)/reports/5_antenna.txt $(CONFIG_ECO_BUILD)/reports/5_antenna_held.txt

# The final stage writes the database, DEF, netlist, SPEF, SDC and chain
# list. The GDS is merged as the top's own with release 1.4's spare tile,
# and then filled by the ECO's own fill.
$(CONFIG_ECO_BUILD)/6_final.md5: $(CONFIG_ECO_BUILD)/5_antenna.odb $(CONFIG_ECO_DIR)/finish.tcl eco/scan_chains.tcl \
        scripts/power/extract.tcl flow/merge_gds.py $(CONFIG_ECO_SETTINGS) FORCE
	$(call config_eco_stamp,$(CONFIG_ECO_CHAINS) $(CONFIG_ECO_SDC) $(CONFIG_ECO_FROM)/platform/gds/sg13g2_stdcell.gds)
$(CONFIG_ECO_BUILD)/6_final.odb: $(CONFIG_ECO_BUILD)/6_final.md5
	$(call config_eco_logged,$(CONFIG_ECO_DIR)/finish.tcl,6_final)
	@echo "conv_top_config: 6_final_gds"
	@FLOW_PLATFORM=$(abspath $(CONFIG_ECO_FROM)/platform) FLOW_TOP=conv_top \
	    FLOW_EXTRA_LEFS="$(subst build/conv_tile/views,$(CONFIG_ECO_TILE)/views,$(conv_top_LEFS))" \
	    $(PYTHON_EXE) flow/merge_gds.py $(CONFIG_ECO_BUILD)/6_final.def $(CONFIG_ECO_BUILD)/6_merged.gds \
	    > $(CONFIG_ECO_BUILD)/logs/6_final_gds.log 2>&1 || { tail -n 40 $(CONFIG_ECO_BUILD)/logs/6_final_gds.log; false; }
$(CONFIG_ECO_BUILD)/6_merged.gds: $(CONFIG_ECO_BUILD)/6_final.odb

# The list of spares, written from the final database as release 1.4's
$(CONFIG_ECO_BUILD)/spares.txt: $(CONFIG_ECO_BUILD)/6_final.odb eco/spares/list.tcl
	@SPARE_LIST_DATABASE=$(CONFIG_ECO_BUILD)/6_final.odb SPARE_LIST_OUTPUT=$@ $(LAYOUT) eco/spares/list.tcl \
	    > $(CONFIG_ECO_BUILD)/logs/spares.log 2>&1 || { tail -n 20 $(CONFIG_ECO_BUILD)/logs/spares.log; false; }
	@tail -n 1 $(CONFIG_ECO_BUILD)/logs/spares.log

# ============================================================================
# Views
# ============================================================================

# The top's abstract, antenna areas and models, as for release 1.4's top.
# The change moves no pin, so the abstract must equal release 1.4's.
CONFIG_ECO_VIEWS       = $(CONFIG_ECO_BUILD)/views
CONFIG_ECO_VIEW_INPUTS = $(CONFIG_ECO_BUILD)/6_final.odb flow/views.tcl flow/views_tree.tcl flow/common.tcl \
                         constraints/conv_top.func.sdc \
                         $(subst build/conv_tile/views,$(CONFIG_ECO_TILE)/views,$(sort $(conv_top_VIEW_LIBS_slow) \
                             $(conv_top_VIEW_LIBS_typ) $(conv_top_VIEW_LIBS_fast)))

$(CONFIG_ECO_VIEWS)/views.md5: $(CONFIG_ECO_VIEW_INPUTS) FORCE
	@mkdir -p $(@D)
	@md5sum $(CONFIG_ECO_VIEW_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
$(CONFIG_ECO_VIEWS)/conv_top_%.lib: $(CONFIG_ECO_VIEWS)/views.md5
	@echo "conv_top_config: views at the $* corner"
	@$(MAKE) --no-print-directory view-session LEVEL=conv_top BUILD=$(CONFIG_ECO_BUILD) FLOW_CORNER=$* FLOW_VIEW_STAGE=6_final \
	    conv_top_TILE_VIEWS=$(CONFIG_ECO_TILE)/views
$(CONFIG_ECO_VIEWS)/conv_top.lef: $(CONFIG_ECO_VIEWS)/conv_top_slow.lib
	@cmp -s $@ $(CONFIG_ECO_FROM)/views/conv_top.lef \
	    || { diff $@ $(CONFIG_ECO_FROM)/views/conv_top.lef | head -20; echo "conv_top_config: $@ differs from release 1.4's abstract"; false; }
	@echo "conv_top_config: $@ equals release 1.4's abstract"
	@touch $@
$(CONFIG_ECO_VIEWS)/conv_top.antenna.lef: $(CONFIG_ECO_VIEWS)/conv_top_slow.lib \
        $(CONFIG_ECO_TILE)/views/conv_tile.antenna.lef scripts/views/pin_antenna.tcl
	@echo "conv_top_config: antenna areas of the pins"
	@ANTENNA_DB=$(CONFIG_ECO_BUILD)/6_final.odb ANTENNA_ABSTRACT=$(@D)/conv_top.lef ANTENNA_OUTPUT=$@ \
	    ANTENNA_CELL_LEFS="$(KIT_PLATFORM)/lef/sg13g2_stdcell.lef $(subst build/conv_tile/views,$(CONFIG_ECO_TILE)/views,$(conv_top_ANTENNA_LEFS))" \
	    $(LAYOUT) scripts/views/pin_antenna.tcl > $(CONFIG_ECO_BUILD)/logs/pin_antenna.log 2>&1 \
	    || { tail -n 20 $(CONFIG_ECO_BUILD)/logs/pin_antenna.log; false; }

endif

config-eco-plan:    $(CONFIG_ECO_BUILD)/1_plan.txt
config-eco-route:   $(CONFIG_ECO_BUILD)/4_route.odb
config-eco-antenna: $(CONFIG_ECO_BUILD)/5_antenna.odb
config-eco-views:   $(addprefix $(CONFIG_ECO_VIEWS)/,conv_top.lef conv_top.antenna.lef conv_top_slow.lib conv_top_typ.lib \
                        conv_top_fast.lib)
config-eco-final:   $(CONFIG_ECO_BUILD)/6_final.odb $(CONFIG_ECO_BUILD)/6_final.gds $(CONFIG_ECO_BUILD)/spares.txt \
                    config-eco-views config-eco-synth

.PHONY: config-eco-plan config-eco-route config-eco-antenna config-eco-views config-eco-final

# ============================================================================
# Bad inputs
# ============================================================================

# A copy of the routed stage with a 400 um stub on a changed net must take
# exactly one antenna round, after which the held wires still equal the
# start's
CONFIG_ECO_BROKEN_ANTENNA = $(CONFIG_ECO_BUILD)/broken_antenna

config-eco-antenna-broken: $(CONFIG_ECO_BUILD)/4_route.odb
	@rm -rf $(CONFIG_ECO_BROKEN_ANTENNA)
	@mkdir -p $(CONFIG_ECO_BROKEN_ANTENNA)/reports $(CONFIG_ECO_BROKEN_ANTENNA)/logs
	@cp $(CONFIG_ECO_BUILD)/4_route.odb $(CONFIG_ECO_BUILD)/2_connect.nets $(CONFIG_ECO_BROKEN_ANTENNA)/
	@$(CONFIG_ECO_LAYOUT_AT)$(CONFIG_ECO_BROKEN_ANTENNA) PROBE=$(CONFIG_ECO_DIR)/broken_antenna.tcl \
	    > $(CONFIG_ECO_BROKEN_ANTENNA)/logs/broken.log 2>&1 || { tail -n 20 $(CONFIG_ECO_BROKEN_ANTENNA)/logs/broken.log; false; }
	@tail -n 1 $(CONFIG_ECO_BROKEN_ANTENNA)/logs/broken.log
	$(call config_eco_antenna_rounds,$(CONFIG_ECO_BROKEN_ANTENNA))
	@grep -qx "5_antenna: 1 rounds of repair" $(CONFIG_ECO_BROKEN_ANTENNA)/reports/5_antenna.txt \
	    || { cat $(CONFIG_ECO_BROKEN_ANTENNA)/reports/5_antenna.txt; echo "antenna: the stub was not cured in one round"; false; }
	@$(PYTHON_EXE) eco/held_wires.py $(CONFIG_ECO_START_DEF) $(CONFIG_ECO_BROKEN_ANTENNA)/5_antenna.def \
	    $(CONFIG_ECO_BUILD)/2_connect.nets $(CONFIG_ECO_HELD_LAYERS)
	@echo "antenna: the copy with a stub took one round of repair and came out clean, as it must"

# The routed DEF with one held net's first wire moved by one track must
# fail the held-wire check on that net
CONFIG_ECO_BROKEN_HELD = $(CONFIG_ECO_BUILD)/broken_held

config-eco-held-broken: $(CONFIG_ECO_BUILD)/4_route.odb
	@rm -rf $(CONFIG_ECO_BROKEN_HELD)
	@mkdir -p $(CONFIG_ECO_BROKEN_HELD)
	@awk 'BEGIN { while ((getline line < "$(CONFIG_ECO_BUILD)/2_connect.nets") > 0) listed[line] = 1 } \
	    /^NETS / { nets = 1 } \
	    nets && /^    - / { name = $$2; gsub(/\\/, "", name) } \
	    nets && !done && !(name in listed) && /NEW Metal2 \( [0-9]+ [0-9]+ \) \( \* [0-9]+ \)/ { \
	        $$4 = $$4 + 480; done = 1; print "moved", name > "/dev/stderr" } \
	    { print }' $(CONFIG_ECO_BUILD)/4_route.def > $(CONFIG_ECO_BROKEN_HELD)/4_route.def 2> $(CONFIG_ECO_BROKEN_HELD)/moved.txt
	@grep -q "^moved " $(CONFIG_ECO_BROKEN_HELD)/moved.txt || { echo "held: no held wire was moved"; false; }
	@if $(PYTHON_EXE) eco/held_wires.py $(CONFIG_ECO_START_DEF) $(CONFIG_ECO_BROKEN_HELD)/4_route.def $(CONFIG_ECO_BUILD)/2_connect.nets \
	        $(CONFIG_ECO_HELD_LAYERS) > $(CONFIG_ECO_BROKEN_HELD)/held.log 2>&1; then \
	    echo "held: the DEF with a moved held wire passed"; false; \
	elif grep -qxF "held: held net $$(awk '{ print $$2 }' $(CONFIG_ECO_BROKEN_HELD)/moved.txt) differs" $(CONFIG_ECO_BROKEN_HELD)/held.log; then \
	    echo "held: the DEF with a moved wire of $$(awk '{ print $$2 }' $(CONFIG_ECO_BROKEN_HELD)/moved.txt) failed on that net, as it must"; \
	else \
	    cat $(CONFIG_ECO_BROKEN_HELD)/held.log; false; \
	fi

config-eco-broken: config-eco-antenna-broken config-eco-held-broken config-eco-masks-broken config-eco-bench-broken
eco-broken: config-eco-broken

.PHONY: config-eco-antenna-broken config-eco-held-broken config-eco-broken

include eco/config_window/masks.mk
include eco/config_window/bench.mk

# The ECO's new wires in red over the part of the routed top they reach
runs/conv_top_config_routed.png: $(CONFIG_ECO_BUILD)/6_final.gds $(CONFIG_ECO_FROM)/6_final.gds $(CONFIG_ECO_BUILD)/1_plan.txt \
        $(CONFIG_ECO_DIR)/picture.py
	$(PYTHON_EXE) $(CONFIG_ECO_DIR)/picture.py $(CONFIG_ECO_BUILD)/6_final.gds $(CONFIG_ECO_FROM)/6_final.gds \
	    $(CONFIG_ECO_BUILD)/1_plan.txt $(CONFIG_ECO_BUILD)/picture_routed.png 900 > $(CONFIG_ECO_BUILD)/logs/picture_routed.log 2>&1 \
	    || { tail -n 20 $(CONFIG_ECO_BUILD)/logs/picture_routed.log; false; }
	pngquant --force --quality 40-80 64 --output $@ $(CONFIG_ECO_BUILD)/picture_routed.png

config-eco-picture: runs/conv_top_config_routed.png

.PHONY: config-eco-picture
