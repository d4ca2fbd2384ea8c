# ----------------------------------------------------------------------------
# Makefile  Synthesis, layout and checks of every level
# ----------------------------------------------------------------------------

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

# Revision 2, the 125 MHz grade, builds each level into a folder named
# after its sign-off configuration.
GRADE     = 125
TILE_DIR  = build/conv_tile_$(GRADE)
TOP_DIR   = build/conv_top_$(GRADE)

LEVEL    ?= conv_tile
THREADS  ?= 4
BUILD    ?= build/$(LEVEL)_$(GRADE)
KIT_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2

include tools/tools.mk
include $(sort $(wildcard flow/*.mk))

# ============================================================================
# Level settings
# ============================================================================

# Each level's fragment flow/LEVEL.mk sets LEVEL_TOP, LEVEL_RTL, LEVEL_SDC,
# LEVEL_BLACKBOXES, LEVEL_LIBS and LEVEL_LEFS (views of hardened blocks and
# macros), LEVEL_FAST_LIBS (their fast views), LEVEL_SCRIPTS (its own layout
# scripts), LEVEL_FILL_LAYERS (the metals it fills), and LEVEL_CLOCKS and
# LEVEL_CONSTANTS for equivalence.
export FLOW_LEVEL        = $(LEVEL)
export FLOW_TOP          = $($(LEVEL)_TOP)
export FLOW_BUILD        = $(BUILD)
export FLOW_PLATFORM     = $(KIT_PLATFORM)
export FLOW_THREADS      = $(THREADS)
export FLOW_RTL          = $($(LEVEL)_RTL)
export FLOW_SDC          = $($(LEVEL)_SDC)
export FLOW_SYNTH_SDC    = $(FLOW_SDC)
export FLOW_BLACKBOXES   = $($(LEVEL)_BLACKBOXES)
export FLOW_EXTRA_LIBS   = $($(LEVEL)_LIBS)
export FLOW_EXTRA_LEFS   = $($(LEVEL)_LEFS)
export FLOW_FAST_LIBS    = $($(LEVEL)_FAST_LIBS)
export FLOW_EQ_CLOCKS    = $($(LEVEL)_CLOCKS)
export FLOW_EQ_CONSTANTS = $($(LEVEL)_CONSTANTS)
export FLOW_EQ_LIBS      = $($(LEVEL)_EQ_LIBS)
export FLOW_PATCH
export FLOW_PATCH_STAGE
export FLOW_STOP
export FLOW_CORNER
export FLOW_VIEW_STAGE
export FLOW_SEED

# Every mode constraint reads the clock periods from one file
SDC_PERIODS = constraints/periods.sdc

SETTINGS  = flow/$(LEVEL).tcl $($(LEVEL)_SCRIPTS) flow/common.tcl $(LAYOUT_HOOKS) $(SDC_PERIODS)
VARIABLES = $(FLOW_TOP) $(FLOW_BLACKBOXES) $(FLOW_EXTRA_LIBS) $(FLOW_EXTRA_LEFS) $(FLOW_PATCH) $(FLOW_PATCH_STAGE) $(THREADS) $(FLOW_SEED)

# ============================================================================
# Tile and top of revision 2
# ============================================================================

# The checks, power, flat timing, scan and four-state runs, model check and
# hand-off read the tile from TILE_BUILD, its models from views and
# views_kit there, and its sign-off runs from the folders named after its
# configuration (TILE_LEVEL and TILE_LEVEL_kit). The top that they read,
# sign off and hand off is RELEASE_TOP_BUILD, with its configuration on the
# kit's cell views. Both default to the flow's own folders.
TILE_BUILD             ?= $(TILE_DIR)
TILE_LEVEL             ?= $(notdir $(TILE_BUILD))
TILE_CHAINS            ?= $(TILE_BUILD)/5_1_scan.chains
TILE_BUILD_VIEWS        = $(TILE_BUILD)/views
TILE_BUILD_KIT_VIEWS    = $(TILE_BUILD)/views_kit
TILE_BUILD_KIT_SESSION  = $(TILE_BUILD)/views_kit_session
TILE_SIGNOFF            = $(SIGNOFF_RUNS)/$(TILE_LEVEL).full
TILE_KIT_SIGNOFF        = $(SIGNOFF_RUNS)/$(TILE_LEVEL)_kit.full

RELEASE_TOP_BUILD      ?= $(TOP_DIR)
RELEASE_TOP_LEVEL      ?= conv_top_$(GRADE)_kit
RELEASE_TOP_SIGNOFF     = $(SIGNOFF_RUNS)/$(RELEASE_TOP_LEVEL).full
RELEASE_DESIGN         ?= designs/conv_top_$(GRADE).json
RELEASE_RTL             = $(conv_top_RTL)

# The abstracts of the top's SRAMs and of the tile of TILE_BUILD
RELEASE_TOP_LEFS        = $(foreach sram,$(conv_top_SRAMS),$(conv_top_SRAM_VIEWS)/lef/$(sram).lef) \
                          $(TILE_BUILD_VIEWS)/conv_tile.lef

# ============================================================================
# Content stamps
# ============================================================================

# A stage runs again only when the content of its inputs changes. Its stamp
# holds their sums and the settings it was made with, and is rewritten only
# when these differ.
define stamp
	@mkdir -p $(@D)/reports $(@D)/logs
	@{ md5sum $(filter-out FORCE,$^); echo '$(strip $(VARIABLES))'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

# Runs a step with its log in the build folder, and shows the end of the
# log when the step fails.
define logged
	@echo "$(LEVEL): $(2)"
	@$(1) > $(BUILD)/logs/$(2).log 2>&1 || { tail -n 40 $(BUILD)/logs/$(2).log; false; }
endef

FORCE:
.PHONY: FORCE

# ============================================================================
# Stages
# ============================================================================

$(BUILD)/1_synth.md5: $(FLOW_RTL) $(FLOW_SYNTH_SDC) $(SDC_PERIODS) $(FLOW_EXTRA_LIBS) $(FLOW_EXTRA_LEFS) tools/synth.tcl FORCE
	$(stamp)
$(BUILD)/1_synth.v: $(BUILD)/1_synth.md5
	@rm -rf $(BUILD)/1_synth_stages
	$(call logged,$(SYNTHESIS),1_synth)

$(BUILD)/2_floorplan.md5: $(BUILD)/1_synth.v $(FLOW_SDC) $(FLOW_EXTRA_LIBS) $(FLOW_EXTRA_LEFS) $(SETTINGS) flow/floorplan.tcl FORCE
	$(stamp)
$(BUILD)/2_floorplan.odb: $(BUILD)/2_floorplan.md5
	$(call logged,$(LAYOUT) flow/floorplan.tcl,2_floorplan)

$(BUILD)/3_pdn.md5: $(BUILD)/2_floorplan.odb $(SETTINGS) flow/pdn.tcl FORCE
	$(stamp)
$(BUILD)/3_pdn.odb: $(BUILD)/3_pdn.md5
	$(call logged,$(LAYOUT) flow/pdn.tcl,3_pdn)

$(BUILD)/4_place.md5: $(BUILD)/3_pdn.odb $(FLOW_SDC) $(SETTINGS) flow/place.tcl FORCE
	$(stamp)
$(BUILD)/4_1_global.odb: $(BUILD)/4_place.md5
	$(call logged,FLOW_STOP=4_1_global $(LAYOUT) flow/place.tcl,4_1_global)
$(BUILD)/4_3_detail.odb: $(BUILD)/4_place.md5
	$(call logged,$(LAYOUT) flow/place.tcl,4_place)

# Stages 5 and 6 share the back-end settings and the router's hooks. From
# the clock tree on they also read the fast views.
BACKEND    = flow/backend.tcl flow/corners.tcl $(LAYOUT_HOOKS)
PYTHON_EXE ?= python3

$(BUILD)/5_1_scan.md5: $(BUILD)/4_3_detail.odb $(FLOW_SDC) $(SETTINGS) $(BACKEND) flow/scan.tcl FORCE
	$(stamp)
$(BUILD)/5_1_scan.odb: $(BUILD)/5_1_scan.md5
	$(call logged,$(LAYOUT) flow/scan.tcl,5_1_scan)

$(BUILD)/5_2_cts.md5: $(BUILD)/5_1_scan.odb $(FLOW_SDC) $(FLOW_FAST_LIBS) $(SETTINGS) $(BACKEND) flow/cts.tcl FORCE
	$(stamp)
$(BUILD)/5_2_cts.odb: $(BUILD)/5_2_cts.md5
	$(call logged,$(LAYOUT) flow/cts.tcl,5_2_cts)

$(BUILD)/6_route.md5: $(BUILD)/5_2_cts.odb $(FLOW_SDC) $(FLOW_FAST_LIBS) $(SETTINGS) $(BACKEND) flow/route.tcl FORCE
	$(stamp)
$(BUILD)/6_1_global.odb: $(BUILD)/6_route.md5
	$(call logged,FLOW_STOP=6_1_global $(LAYOUT) flow/route.tcl,6_1_global)
$(BUILD)/6_2_route.odb: $(BUILD)/6_route.md5
	$(call logged,$(LAYOUT) flow/route.tcl,6_2_route)

$(BUILD)/6_3_eco.md5: $(BUILD)/6_2_route.odb $(FLOW_SDC) $(FLOW_FAST_LIBS) $(SETTINGS) $(BACKEND) flow/eco.tcl FORCE
	$(stamp)
$(BUILD)/6_3_eco.odb: $(BUILD)/6_3_eco.md5
	$(call logged,$(LAYOUT) flow/eco.tcl,6_3_eco)

# The GDS gets metal fill on the layers that the level owns
# (LEVEL_FILL_LAYERS), outside its macros and hardened blocks, and fixed
# dates, so that the same layout gives the same sum.
$(BUILD)/6_final.md5: $(BUILD)/6_3_eco.odb $(FLOW_SDC) $(FLOW_FAST_LIBS) $(SETTINGS) $(BACKEND) flow/finish.tcl flow/merge_gds.py flow/fill.py flow/eco/gds_dates.py FORCE
	$(stamp)
$(BUILD)/6_final.odb: $(BUILD)/6_final.md5
	$(call logged,$(LAYOUT) flow/finish.tcl,6_final)
	$(call logged,$(PYTHON_EXE) flow/merge_gds.py $(BUILD)/6_final.def $(BUILD)/6_merged.gds,6_final_gds)
	$(call logged,$(PYTHON_EXE) flow/fill.py $(BUILD)/6_merged.gds $(BUILD)/6_final.gds $(BUILD)/6_final.def $($(LEVEL)_FILL_LAYERS),6_final_fill)
	$(call logged,python3 flow/eco/gds_dates.py $(BUILD)/6_final.gds,6_final_dates)

# Abstract and timing models of each level, one corner a session. The
# tile's come from the routed tile or the stage named, for the top to build
# on. Any level may ask for them, so the tile's stages up to that one are
# brought up to date first. Stages after the clock tree time the models with
# propagated clocks.
VIEW_STAGE   ?= 6_final
VIEW_CORNERS  = slow typ fast
TILE_VIEWS    = $(TILE_DIR)/views
TOP_VIEWS     = $(TOP_DIR)/views
VIEW_SCRIPT   = $(if $(filter 5_% 6_%,$(FLOW_VIEW_STAGE)),flow/views_tree.tcl,flow/views.tcl)

# Views of the macros and blocks that a level holds, at the session's corner
export FLOW_VIEW_LIBS = $($(LEVEL)_VIEW_LIBS_$(FLOW_CORNER))

tile-layout:
	@$(MAKE) --no-print-directory $(TILE_DIR)/$(VIEW_STAGE).odb LEVEL=conv_tile BUILD=$(TILE_DIR)

$(TILE_VIEWS)/views.md5: tile-layout flow/views.tcl flow/views_tree.tcl flow/common.tcl constraints/conv_tile.func.sdc $(SDC_PERIODS) FORCE
	@mkdir -p $(@D)
	@md5sum $(TILE_DIR)/$(VIEW_STAGE).odb $(filter-out tile-layout FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
$(TILE_VIEWS)/conv_tile_%.lib: $(TILE_VIEWS)/views.md5
	@echo "conv_tile: views at the $* corner"
	@$(MAKE) --no-print-directory view-session LEVEL=conv_tile BUILD=$(TILE_DIR) FLOW_CORNER=$* FLOW_VIEW_STAGE=$(VIEW_STAGE)
$(TILE_VIEWS)/conv_tile.lef: $(TILE_VIEWS)/conv_tile_slow.lib

# The top's views come from the routed top alone, timed on the tile's and
# the SRAMs' views of the same corner.
top-layout:
	@$(MAKE) --no-print-directory $(TOP_DIR)/6_final.odb LEVEL=conv_top BUILD=$(TOP_DIR)

TOP_VIEW_INPUTS = flow/views.tcl flow/views_tree.tcl flow/common.tcl constraints/conv_top.func.sdc $(SDC_PERIODS) \
                  $(sort $(foreach corner,$(VIEW_CORNERS),$(conv_top_VIEW_LIBS_$(corner))))

$(TOP_VIEWS)/views.md5: top-layout $(TOP_VIEW_INPUTS) FORCE
	@mkdir -p $(@D)
	@md5sum $(TOP_DIR)/6_final.odb $(TOP_VIEW_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
$(TOP_VIEWS)/conv_top_%.lib: $(TOP_VIEWS)/views.md5
	@echo "conv_top: views at the $* corner"
	@$(MAKE) --no-print-directory view-session LEVEL=conv_top BUILD=$(TOP_DIR) FLOW_CORNER=$* FLOW_VIEW_STAGE=6_final
$(TOP_VIEWS)/conv_top.lef: $(TOP_VIEWS)/conv_top_slow.lib

view-session:
	@$(LAYOUT) $(VIEW_SCRIPT) > $(BUILD)/logs/views_$(FLOW_CORNER).log 2>&1 \
	    || { tail -n 40 $(BUILD)/logs/views_$(FLOW_CORNER).log; false; }

# The flow's abstract with the antenna areas of each pin's net, summed from
# the routed database and the cells' LEFs. Arguments: level, database. The
# abstract comes out of the slow session, so the rules depend on its model,
# whose rule runs that session.
define pin_antenna
	@echo "$(1): antenna areas of the pins"
	@ANTENNA_DB=$(2) ANTENNA_ABSTRACT=$(@D)/$(1).lef ANTENNA_OUTPUT=$@ \
	    ANTENNA_CELL_LEFS="$(KIT_PLATFORM)/lef/sg13g2_stdcell.lef $($(1)_ANTENNA_LEFS)" \
	    $(LAYOUT) scripts/views/pin_antenna.tcl > build/$(1)_$(GRADE)/logs/pin_antenna.log 2>&1 \
	    || { tail -n 20 build/$(1)_$(GRADE)/logs/pin_antenna.log; false; }
endef

$(TILE_VIEWS)/conv_tile.antenna.lef: $(TILE_VIEWS)/conv_tile_slow.lib scripts/views/pin_antenna.tcl
	$(call pin_antenna,conv_tile,$(TILE_DIR)/$(VIEW_STAGE).odb)
$(TOP_VIEWS)/conv_top.antenna.lef: $(TOP_VIEWS)/conv_top_slow.lib $(conv_top_ANTENNA_LEFS) scripts/views/pin_antenna.tcl
	$(call pin_antenna,conv_top,$(TOP_DIR)/6_final.odb)

VIEWS_conv_tile = $(addprefix $(TILE_VIEWS)/,conv_tile.lef conv_tile.antenna.lef $(VIEW_CORNERS:%=conv_tile_%.lib))
VIEWS_conv_top  = $(addprefix $(TOP_VIEWS)/,conv_top.lef conv_top.antenna.lef $(VIEW_CORNERS:%=conv_top_%.lib))

views: $(VIEWS_$(LEVEL))

# The routed tile's models on the kit's own standard-cell views (revision
# 0.1.4), by the same script and from the same database and extraction.
# The sessions run on a copy of the flow platform whose three standard-cell
# corners are links to the kit's Liberty, and in a folder of their own whose
# database is the tile's and whose views folder is KIT_TILE_VIEWS.
KIT_CELL_VIEWS      = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
KIT_STDCELL_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
KIT_STDCELL_LIBS    = $(KIT_STDCELL_CORNERS:%=$(KIT_CELL_VIEWS)/sg13g2_stdcell_%.lib)
KIT_VIEW_PLATFORM   = build/platform_kit
KIT_TILE_VIEWS      = $(TILE_DIR)/views_kit
KIT_TILE_SESSION    = $(TILE_DIR)/views_kit_session

$(KIT_VIEW_PLATFORM)/links.txt: $(KIT_STDCELL_LIBS)
	@rm -rf $(@D)
	@mkdir -p $(@D)/lib
	@for entry in $(KIT_PLATFORM)/*; do \
	    [ "$${entry##*/}" = lib ] || ln -s $$entry $(@D)/; \
	done
	@for lib in $(KIT_PLATFORM)/lib/*; do ln -s $$lib $(@D)/lib/; done
	@for lib in $(KIT_STDCELL_LIBS); do ln -sf $$lib $(@D)/lib/; done
	@cd $(@D) && find . -type l -printf '%p -> %l\n' | sort > links.new && mv links.new links.txt
	@echo "platform_kit: the flow platform with the kit's standard-cell Liberty at $(KIT_STDCELL_CORNERS)"

kit-platform: $(KIT_VIEW_PLATFORM)/links.txt

KIT_TILE_INPUTS = $(TILE_DIR)/6_final.odb flow/views.tcl flow/views_tree.tcl flow/common.tcl \
                  constraints/conv_tile.func.sdc $(SDC_PERIODS) $(KIT_STDCELL_LIBS)

$(KIT_TILE_VIEWS)/views.md5: tile-layout $(KIT_VIEW_PLATFORM)/links.txt FORCE
	@mkdir -p $(@D) $(KIT_TILE_SESSION)/logs
	@ln -sfn ../6_final.odb $(KIT_TILE_SESSION)/6_final.odb
	@ln -sfn ../views_kit $(KIT_TILE_SESSION)/views
	@md5sum $(KIT_TILE_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

# The library of each model is renamed conv_tile_kit_CORNER, so that it
# cannot be taken for the platform model of the same corner.
$(KIT_TILE_VIEWS)/conv_tile_%.lib: $(KIT_TILE_VIEWS)/views.md5
	@echo "conv_tile: views on the kit's cells at the $* corner"
	@$(MAKE) --no-print-directory view-session LEVEL=conv_tile BUILD=$(KIT_TILE_SESSION) \
	    FLOW_PLATFORM=$(KIT_VIEW_PLATFORM) FLOW_CORNER=$* FLOW_VIEW_STAGE=6_final
	@sed -i '0,/^library (conv_tile_$*) {$$/s//library (conv_tile_kit_$*) {/' $@
	@grep -q '^library (conv_tile_kit_$*) {$$' $@ || { echo "conv_tile: $@ has no library conv_tile_kit_$*"; rm -f $@; false; }

KIT_TILE_MODELS = $(VIEW_CORNERS:%=$(KIT_TILE_VIEWS)/conv_tile_%.lib)

kit-tile-views: $(KIT_TILE_MODELS)

synth:     $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
pdn:       $(BUILD)/3_pdn.odb
global:    $(BUILD)/4_1_global.odb
place:     $(BUILD)/4_3_detail.odb
scan:      $(BUILD)/5_1_scan.odb
cts:       $(BUILD)/5_2_cts.odb
groute:    $(BUILD)/6_1_global.odb
route:     $(BUILD)/6_2_route.odb
eco:       $(BUILD)/6_3_eco.odb
final:     $(BUILD)/6_final.odb
.PHONY: synth floorplan pdn global place scan cts groute route eco final views view-session tile-layout top-layout \
        kit-platform kit-tile-views

# ============================================================================
# Checks
# ============================================================================

# Netlist of the last stage that was run, or the one named
EQ_STAGE   ?= 4_3_detail
EQ_NETLIST ?= $(BUILD)/$(EQ_STAGE).v

equivalence: $(BUILD)/$(EQ_STAGE).odb
	$(EQUIVALENCE) $(LEVEL) $(FLOW_TOP) $(EQ_NETLIST) $(FLOW_RTL)

PLACED_STAGE ?= 4_3_detail

check-floorplan: $(BUILD)/$(PLACED_STAGE).odb
	tclsh scripts/check_floorplan.tcl $(LEVEL) $(BUILD)/2_floorplan.def $(BUILD)/$(PLACED_STAGE).def

early: $(BUILD)/$(PLACED_STAGE).odb
	signoff run -j $(THREADS) signoff/$(LEVEL)_$(GRADE).toml --early $(BUILD)/$(PLACED_STAGE).def --out build/signoff/$(LEVEL)_$(GRADE).early

# The top's placed DEF with one SRAM mirrored about its x axis and with
# another moved west by one halo (10 um). Each copy must fail the floorplan
# check on its own item and on no other. The DEF must already exist, so
# that this check never starts a layout run. FLOORPLAN_PLACED may name a
# routed top's DEF instead.
FLOORPLAN_BROKEN = build/floorplan_broken
FLOORPLAN_TOP    = $(TOP_DIR)
FLOORPLAN_START  = $(FLOORPLAN_TOP)/2_floorplan.def
FLOORPLAN_PLACED = $(FLOORPLAN_TOP)/$(PLACED_STAGE).def
FLOORPLAN_FLIP   = u_psum_path.g_macro\[1\].u_sram.u_macro
FLOORPLAN_MOVE   = u_weight_feeder.g_macro\[3\].u_sram.u_macro
FLOORPLAN_EDIT   = /^UNITS DISTANCE MICRONS / { unit = $$4 } /^COMPONENTS / { inside = 1 } /^END COMPONENTS/ { inside = 0 }

floorplan-broken:
	@mkdir -p $(FLOORPLAN_BROKEN)
	@MACRO='$(FLOORPLAN_FLIP)' awk '$(FLOORPLAN_EDIT) \
	    inside && $$2 == ENVIRON["MACRO"] && $$10 == "N" { $$10 = "FS"; changed++ } { print } END { exit changed != 1 }' \
	    $(FLOORPLAN_PLACED) > $(FLOORPLAN_BROKEN)/flipped.def \
	    || { echo "floorplan: $(FLOORPLAN_FLIP) is not placed in N in $(FLOORPLAN_PLACED)"; false; }
	@MACRO='$(FLOORPLAN_MOVE)' awk '$(FLOORPLAN_EDIT) \
	    inside && $$2 == ENVIRON["MACRO"] && $$6 == "(" { $$7 -= 10 * unit; changed++ } { print } END { exit changed != 1 }' \
	    $(FLOORPLAN_PLACED) > $(FLOORPLAN_BROKEN)/moved.def \
	    || { echo "floorplan: $(FLOORPLAN_MOVE) has no place in $(FLOORPLAN_PLACED)"; false; }
	@expect() { \
	    copy=$$1; item=$$2; message=$$3; log=$(FLOORPLAN_BROKEN)/$$copy.log; \
	    if FLOW_EXTRA_LEFS="$(RELEASE_TOP_LEFS)" tclsh scripts/check_floorplan.tcl conv_top \
	            $(FLOORPLAN_START) $(FLOORPLAN_BROKEN)/$$copy.def > $$log 2>&1; then \
	        echo "floorplan: the top with one SRAM $$copy passed"; return 1; \
	    elif grep "^FAIL  $$item " $$log | grep -qF -- "$$message" \
	            && grep -q "^FLOORPLAN FAIL: 1 of the checks failed" $$log; then \
	        echo "floorplan: the top with one SRAM $$copy failed on $$item alone, as it must:"; \
	        grep "^FAIL" $$log; \
	    else \
	        tail -n 20 $$log; return 1; \
	    fi; \
	}; \
	expect flipped macro_orientation "1 turned from the floorplan: $(FLOORPLAN_FLIP) R0 to MX" \
	    && expect moved macro_places "1 moved: $(FLOORPLAN_MOVE) by -10.00 0.00 um,"

.PHONY: equivalence check-floorplan early floorplan-broken

# A script of one's own run with the level's settings, such as a report on
# one stage's database
probe:
	$(LAYOUT) $(PROBE)
.PHONY: probe

# Shift test of the tile's chains on the netlist of the stage named, then
# the same test with the first chain broken halfway, which must fail.
SCAN_STAGE   ?= 6_final
SCAN_NETLIST ?= $(BUILD)/$(SCAN_STAGE).v
SCAN_CHAINS  ?= $(BUILD)/5_1_scan.chains

scan-shift: $(BUILD)/$(SCAN_STAGE).odb
	SCAN_SIMULATOR=$(SIMULATE_GATES) scripts/scan/run_scan.sh $(SCAN_NETLIST) $(SCAN_CHAINS) $(BUILD)/scan_shift

scan-broken: $(BUILD)/$(SCAN_STAGE).odb
	@flop=$$(awk '$$1 == 0' $(SCAN_CHAINS) | sed -n '500p' | cut -d' ' -f2-); \
	if SCAN_SIMULATOR=$(SIMULATE_GATES) scripts/scan/run_scan.sh $(SCAN_NETLIST) $(SCAN_CHAINS) \
	        $(BUILD)/scan_broken "$$flop" > $(BUILD)/logs/scan_broken.log 2>&1; then \
	    echo "scan: the chain broken at $$flop passed"; false; \
	elif grep -q "chain 0 of [0-9]* flops lost" $(BUILD)/logs/scan_broken.log; then \
	    echo "scan: the chain broken at $$flop failed, as it must"; \
	else \
	    tail -n 20 $(BUILD)/logs/scan_broken.log; false; \
	fi

.PHONY: scan-shift scan-broken

# Shift test of the top's eight chains through the tiles, on the routed
# netlists of both levels, then the same test with one chain broken at its
# last lockup latch, which must fail on that chain alone.
SCAN_TOP_NETLIST ?= $(TOP_DIR)/6_final.v
SCAN_TOP_CHAINS  ?= $(TOP_DIR)/5_1_scan.chains
SCAN_TOP_FOLDER  ?= build/scan_top
SCAN_TILE_NETLIST ?= $(TILE_BUILD)/6_final.v
SCAN_TILE_CHAINS  ?= $(TILE_CHAINS)
SCAN_TOP_INPUTS    = $(SCAN_TOP_NETLIST) $(SCAN_TILE_NETLIST) $(SCAN_TOP_CHAINS) $(SCAN_TILE_CHAINS)
SCAN_BROKEN_CHAIN ?= 5

scan-shift-top:
	SCAN_SIMULATOR=$(SIMULATE_GATES) THREADS=$(THREADS) scripts/scan/run_scan_top.sh $(SCAN_TOP_INPUTS) $(SCAN_TOP_FOLDER)/shift

scan-broken-top:
	@latch=$$(awk '$$1 == $(SCAN_BROKEN_CHAIN) && $$2 ~ /^scan_lockup_/ {name = $$2} END {print name}' $(SCAN_TOP_CHAINS)); \
	[ -n "$$latch" ] || { echo "scan: $(SCAN_TOP_CHAINS) gives chain $(SCAN_BROKEN_CHAIN) no lockup latch"; false; }; \
	mkdir -p $(SCAN_TOP_FOLDER); \
	if SCAN_SIMULATOR=$(SIMULATE_GATES) THREADS=$(THREADS) scripts/scan/run_scan_top.sh $(SCAN_TOP_INPUTS) \
	        $(SCAN_TOP_FOLDER)/broken top $$latch > $(SCAN_TOP_FOLDER)/broken.log 2>&1; then \
	    echo "scan: chain $(SCAN_BROKEN_CHAIN) broken at $$latch passed"; false; \
	elif grep -q "^scan: chain $(SCAN_BROKEN_CHAIN) expected .* FAIL" $(SCAN_TOP_FOLDER)/broken.log \
	        && [ "$$(grep -c '^scan: chain [0-7] expected .* pass$$' $(SCAN_TOP_FOLDER)/broken.log)" -eq 7 ]; then \
	    echo "scan: chain $(SCAN_BROKEN_CHAIN) broken at $$latch failed alone, as it must"; \
	else \
	    tail -n 20 $(SCAN_TOP_FOLDER)/broken.log; false; \
	fi

.PHONY: scan-shift-top scan-broken-top

# Standard-cell power of the idle, partial and full workloads, from the
# testbench's activity on the netlists of the stage named. The clock tree
# stage (5_2_cts) is the fast loop: its wires are estimated from placement.
# The workloads are the cases of tests/cases/signed_out, written for the
# LAYER field signed_out: the idle case of tests/cases reads LAYER bit 26
# back as 0 after ones are written, where this design stores signed_out.
POWER_STAGE     ?= 1_synth
POWER_REFERENCE ?= 6_final

POWER_TARGET     = $(if $(filter 1_synth,$(POWER_STAGE)),1_synth.v,$(POWER_STAGE).odb)

# Both levels are first brought up to the stage, so that a clean checkout
# reproduces the table with this target alone.
power-netlists:
	@$(MAKE) --no-print-directory $(TILE_DIR)/$(POWER_TARGET) views LEVEL=conv_tile
	@$(MAKE) --no-print-directory $(TOP_DIR)/$(POWER_TARGET) LEVEL=conv_top

POWER_TOP_NETLIST  ?= $(TOP_DIR)/$(POWER_STAGE).v
POWER_TILE_NETLIST ?= $(TILE_DIR)/$(POWER_STAGE).v
POWER_FOLDER       ?= build/power/$(POWER_STAGE)
POWER_BENCH        ?= tb/conv_tb.sv
POWER_CASES        ?= tests/cases/signed_out
POWER_PARASITICS   ?= signoff

power: power-netlists
	POWER_BENCH=$(POWER_BENCH) POWER_CASES=$(POWER_CASES) POWER_PARASITICS=$(POWER_PARASITICS) \
	    scripts/power/run_power.sh $(POWER_TOP_NETLIST) $(POWER_TILE_NETLIST) $(POWER_FOLDER)

# The table of a finished power run on damaged inputs, each of which must fail
power-broken:
	scripts/power/table_broken.sh $(POWER_FOLDER) $(POWER_TOP_NETLIST) $(POWER_TILE_NETLIST)

# Figures of the stage named against those of the reference stage
power-compare:
	python3 scripts/power/power_compare.py build/power/$(POWER_STAGE) build/power/$(POWER_REFERENCE)

# The power change of one workload between two power runs traced to the
# nets whose wires or capacitance differ between their layouts, with the
# DEF of each level of both layouts (earlier first). By default both are
# the routed layouts of revision 2, so that only the reports differ.
POWER_NETS_REFERENCE ?= build/power/$(POWER_REFERENCE)
POWER_NETS_STAGE     ?= build/power/$(POWER_STAGE)
POWER_NETS_TOP_DEFS  ?= $(RELEASE_TOP_BUILD)/6_final.def $(RELEASE_TOP_BUILD)/6_final.def
POWER_NETS_TILE_DEFS ?= $(TILE_BUILD)/6_final.def $(TILE_BUILD)/6_final.def
POWER_NETS_WORKLOAD  ?= full
# Arguments: the two power folders, earlier first
power_nets_run        = python3 scripts/power/power_nets.py $(1) $(2) --workload $(POWER_NETS_WORKLOAD) \
                        --top-defs $(POWER_NETS_TOP_DEFS) --tile-defs $(POWER_NETS_TILE_DEFS) \
                        --lefs $(KIT_PLATFORM)/lef/sg13g2_stdcell.lef

power-nets:
	$(call power_nets_run,$(POWER_NETS_REFERENCE),$(POWER_NETS_STAGE))

# The same trace with the later run's power report short of the rows of
# one tile, which must fail
POWER_NETS_BROKEN = build/power_nets_broken

power-nets-broken:
	@rm -rf $(POWER_NETS_BROKEN)
	@mkdir -p $(POWER_NETS_BROKEN)
	@for file in $(abspath $(POWER_NETS_STAGE))/*; do ln -s $$file $(POWER_NETS_BROKEN)/; done
	@rm $(POWER_NETS_BROKEN)/$(POWER_NETS_WORKLOAD).power.rpt
	@grep -v 'u_tile3/' $(POWER_NETS_STAGE)/$(POWER_NETS_WORKLOAD).power.rpt > $(POWER_NETS_BROKEN)/$(POWER_NETS_WORKLOAD).power.rpt
	@if $(call power_nets_run,$(POWER_NETS_REFERENCE),$(POWER_NETS_BROKEN)) > $(POWER_NETS_BROKEN)/trace.log 2>&1; then \
	    echo "power: the trace without the rows of u_tile3 passed"; false; \
	elif grep -q "^POWER ERROR .* the instances add up to" $(POWER_NETS_BROKEN)/trace.log; then \
	    echo "power: the trace without the rows of u_tile3 failed, as it must:"; cat $(POWER_NETS_BROKEN)/trace.log; \
	else \
	    cat $(POWER_NETS_BROKEN)/trace.log; false; \
	fi

.PHONY: power power-netlists power-broken power-compare power-nets power-nets-broken

# ============================================================================
# Flat timing
# ============================================================================

# The routed top with the routed tile linked into its four instances, timed
# with the parasitics of both levels in one session per corner and mode.
# The netlists must already exist, so that this check never starts a layout
# run. Bad inputs must each fail on their own message. FLAT_CELLS may name
# another folder of standard-cell Liberty than the flow platform's, and
# each level's parasitics and sign-off figures come from the sign-off run
# named, when it read the same layout.
FLAT_THREADS      ?= 2
FLAT_FOLDER       ?= build/flat
FLAT_TOP          ?= $(TOP_DIR)/6_final.v
FLAT_TILE         ?= $(TILE_BUILD)/6_final.v
FLAT_CELLS        ?=
FLAT_TOP_SIGNOFF  ?= build/signoff/conv_top.full
FLAT_TILE_SIGNOFF ?= $(TILE_SIGNOFF)
FLAT_TIMING        = FLAT_LAYOUT="$(LAYOUT)" FLAT_THREADS=$(FLAT_THREADS) FLAT_SRAMS="$(conv_top_SRAMS)" \
                     FLAT_CELL_LIBS=$(FLAT_CELLS) FLAT_TOP_SIGNOFF=$(FLAT_TOP_SIGNOFF) FLAT_TILE_SIGNOFF=$(FLAT_TILE_SIGNOFF)

flat-timing flat-timing-broken: THREADS = $(FLAT_THREADS)

flat-timing:
	$(FLAT_TIMING) scripts/timing/flat_timing.sh $(FLAT_TOP) $(FLAT_TILE) $(FLAT_FOLDER)

flat-timing-broken:
	$(FLAT_TIMING) scripts/timing/flat_broken.sh $(FLAT_TOP) $(FLAT_TILE) $(FLAT_FOLDER)

.PHONY: flat-timing flat-timing-broken

# The same flat timing on the flow platform's standard-cell views and on the
# kit's, which chip integration times with. The probe reports negative slack
# and does not fail on it.
KIT_TIMING_FOLDER ?= build/kit_views

kit-timing: THREADS = $(FLAT_THREADS)

kit-timing:
	$(FLAT_TIMING) scripts/timing/kit_views.sh $(FLAT_TOP) $(FLAT_TILE) $(KIT_TIMING_FOLDER)

# The release step on the probe: the top with its tiles fails on any
# negative row of either set of views. The bad input is a copy of the
# probe's summary whose kit slack at the slow corner in func mode is made
# negative, which must fail on that row.
KIT_RELEASE_FOLDER ?= build/kit_views_release
KIT_BROKEN_FOLDER  ?= build/kit_views_broken
KIT_BROKEN_ROW      = top with tiles, all paths

kit-timing-release:
	@$(MAKE) --no-print-directory kit-timing FLAT_TOP=$(RELEASE_TOP) KIT_TIMING_FOLDER=$(KIT_RELEASE_FOLDER)
	python3 scripts/timing/kit_release.py $(KIT_RELEASE_FOLDER) | tee $(KIT_RELEASE_FOLDER)/release.txt

kit-timing-release-broken:
	@[ -f $(KIT_RELEASE_FOLDER)/summary.txt ] || { echo "kit views: no finished probe in $(KIT_RELEASE_FOLDER)"; false; }
	@rm -rf $(KIT_BROKEN_FOLDER)
	@mkdir -p $(KIT_BROKEN_FOLDER)
	@ROW='$(KIT_BROKEN_ROW)' awk 'index($$0, ENVIRON["ROW"]) == 1 && / func +setup slow / && !done { \
	    sub(/ [-0-9.]+ +[-0-9.]+ *$$/, "  -0.0100  -0.0100"); done = 1 } { print } END { exit !done }' \
	    $(KIT_RELEASE_FOLDER)/summary.txt > $(KIT_BROKEN_FOLDER)/summary.txt \
	    || { echo "kit views: $(KIT_RELEASE_FOLDER)/summary.txt has no row $(KIT_BROKEN_ROW) func setup slow"; false; }
	@if python3 scripts/timing/kit_release.py $(KIT_BROKEN_FOLDER) > $(KIT_BROKEN_FOLDER)/release.txt 2>&1; then \
	    echo "kit views: the probe with a negative kit slack passed the release step"; false; \
	elif grep -q "^Negative: $(KIT_BROKEN_ROW), func, setup slow, kit views: -" $(KIT_BROKEN_FOLDER)/release.txt \
	        && grep -q "^KIT RELEASE FAIL " $(KIT_BROKEN_FOLDER)/release.txt; then \
	    echo "kit views: the probe with a negative kit slack failed the release step, as it must:"; \
	    grep "^Negative: \|^KIT RELEASE FAIL " $(KIT_BROKEN_FOLDER)/release.txt; \
	else \
	    cat $(KIT_BROKEN_FOLDER)/release.txt; false; \
	fi

.PHONY: kit-timing kit-timing-release kit-timing-release-broken

# ============================================================================
# Scan port timing
# ============================================================================

# Setup and hold of the scan and test ports, and the clock-to-output delay
# of the scan outputs, in shift mode on the routed top with the tile's
# views of each corner (doc/integration.rst, section 6.4). The views must
# already exist, so that this step never starts a layout run. The table of
# a slow report without its outputs section must fail.
SHIFT_FOLDER       ?= build/shift_ports
SHIFT_TILE_NETLIST ?= $(TILE_BUILD)/6_final.v

shift-ports:
	THREADS=$(THREADS) SHIFT_SRAMS="$(conv_top_SRAMS)" SHIFT_TILE_NETLIST=$(SHIFT_TILE_NETLIST) \
	    scripts/timing/shift_ports.sh $(SHIFT_FOLDER)

shift-ports-broken:
	@[ -f $(SHIFT_FOLDER)/slow.txt ] && [ -f $(SHIFT_FOLDER)/fast.txt ] \
	    || { echo "shift ports: no finished run in $(SHIFT_FOLDER)"; false; }
	@mkdir -p $(SHIFT_FOLDER)/broken
	@awk '/^== outputs$$/ { skip = 1; next } /^== / { skip = 0 } !skip' \
	    $(SHIFT_FOLDER)/slow.txt > $(SHIFT_FOLDER)/broken/slow.txt
	@if tclsh scripts/timing/shift_table.tcl scan_en $(SHIFT_FOLDER)/broken/slow.txt $(SHIFT_FOLDER)/fast.txt \
	        > $(SHIFT_FOLDER)/broken/table.log 2>&1; then \
	    echo "shift ports: the slow report without its outputs section passed"; false; \
	elif grep -q "^SHIFT ERROR .*: no section 'outputs'$$" $(SHIFT_FOLDER)/broken/table.log; then \
	    echo "shift ports: the slow report without its outputs section failed, as it must: $$(cat $(SHIFT_FOLDER)/broken/table.log)"; \
	else \
	    cat $(SHIFT_FOLDER)/broken/table.log; false; \
	fi

.PHONY: shift-ports shift-ports-broken

# ============================================================================
# Four-state reset check
# ============================================================================

# conv_top from an all-X start through both resets at their minimum lengths,
# on the RTL and then with the tile netlist in place of the tile RTL. The
# netlist must already exist, so that this check never starts a layout run.
FOURSTATE_NETLIST ?= $(TILE_BUILD)/6_final.v
FOURSTATE_THREADS ?= 2

fourstate:
	THREADS=$(FOURSTATE_THREADS) scripts/fourstate/run_fourstate.sh rtl build/fourstate/rtl
	THREADS=$(FOURSTATE_THREADS) scripts/fourstate/run_fourstate.sh netlist build/fourstate/netlist $(FOURSTATE_NETLIST)

# Both netlists together, with the top's own gates in place of its RTL
FOURSTATE_TOP_NETLIST ?= $(TOP_DIR)/6_final.v

fourstate-gates:
	THREADS=$(FOURSTATE_THREADS) scripts/fourstate/run_fourstate.sh gates build/fourstate/gates \
	    $(FOURSTATE_NETLIST) $(FOURSTATE_TOP_NETLIST)

# Each broken copy must fail on the output behind the flop that lost its
# reset: m_axis_tlast in the RTL, cmp_below in the netlist.
FOURSTATE_BROKEN = broken:m_axis_tlast netlist-broken:u_tile0.cmp_below

fourstate-broken:
	@mkdir -p build/fourstate
	@for pair in $(FOURSTATE_BROKEN); do \
	    variant=$${pair%%:*}; output=$${pair#*:}; log=build/fourstate/$$variant.log; \
	    if THREADS=$(FOURSTATE_THREADS) scripts/fourstate/run_fourstate.sh $$variant build/fourstate/$$variant \
	            $(FOURSTATE_NETLIST) > $$log 2>&1; then \
	        echo "fourstate: $$variant passed"; exit 1; \
	    elif grep -qF "fourstate: $$output unknown" $$log; then \
	        echo "fourstate: $$variant failed on $$output, as it must"; \
	    else \
	        tail -n 20 $$log; exit 1; \
	    fi; \
	done

.PHONY: fourstate fourstate-gates fourstate-broken

# ============================================================================
# Monitor bench
# ============================================================================

# The testbench's ten runs with tb/monitors.sv bound into the design: tile
# clocks, quiet unscheduled tiles, memory ports, a model of each tile's
# shadow chain and the weight feeder's read enable registers and their
# gates. Sign-off's bench may not reach inside the design, so these
# checks run here.
MONITOR_FOLDER  ?= build/monitors
MONITOR_THREADS ?= $(THREADS)
MONITOR_RUN      = MONITOR_SIMULATOR=$(SIMULATE_BENCH) THREADS=$(MONITOR_THREADS) scripts/bench/run_monitors.sh

monitors:
	$(MONITOR_RUN) $(MONITOR_FOLDER)/rtl

# Each patch in tests/cases breaks the RTL where one monitor looks. Its run
# must fail on the checks listed after it, joined by +. Three change a
# reset value of the lane. The last three break the gates of the read enable
# registers: one opens them in every cycle, which costs power only, one
# keeps macro 5's shut, and one opens them on rising bits only, so that the
# registers never clear (design review R10).
MONITORS_BROKEN = flag_mask:partial:quiet-tile+partial-clocks \
                  pins_active:idle:tile-clock+idle-clocks \
                  mode_term:idle:tile-clock+idle-clocks \
                  window_read:short:memory-port \
                  lane_c5:partial:shadow-chain \
                  acc_reset:short:shadow-chain \
                  shadow_reset:idle:shadow-chain \
                  below_reset:idle:compare \
                  enable_high:short:enable-clock \
                  enable_low:short:enable-register \
                  enable_rise:partial:enable-register

monitors-broken:
	@mkdir -p $(MONITOR_FOLDER)
	@for entry in $(MONITORS_BROKEN); do \
	    name=$${entry%%:*}; rest=$${entry#*:}; test=$${rest%%:*}; checks=$${rest#*:}; \
	    log=$(MONITOR_FOLDER)/$$name.log; \
	    if $(MONITOR_RUN) -p tests/cases/monitors_$$name.patch -t $$test $(MONITOR_FOLDER)/$$name > $$log 2>&1; then \
	        echo "monitors: $$name passed the $$test run"; exit 1; \
	    fi; \
	    for check in $${checks//+/ }; do \
	        grep -q "^MONITOR ERROR: cycle [0-9]* $$check: " $(MONITOR_FOLDER)/$$name/*.log \
	            || { echo "monitors: $$name failed, but not on $$check"; tail -n 12 $$log; exit 1; }; \
	    done; \
	    echo "monitors: $$name failed the $$test run on $${checks//+/ and }, as it must"; \
	done

.PHONY: monitors monitors-broken

# ============================================================================
# Bench on broken RTL
# ============================================================================

# Each patch tests/cases/bench_*.patch breaks a copy of the RTL in
# build/bench_broken where one case of the testbench looks, and sign-off's
# bench on that copy must fail on the case's own message.
bench-broken:
	tests/cases/bench_broken.sh

.PHONY: bench-broken

# ============================================================================
# Project checks
# ============================================================================

# Targets that sign-off does not judge, on the stage named (the routed
# layout by default) of each level: utilization, gated flops, hold buffer
# area, and the static IR drop of both levels' sign-off runs summed per
# rail. A level's layout is taken from the folder that CHECK_BUILD_LEVEL
# names (TILE_BUILD for the tile, an ECO'd top's for the top), and its
# floorplan and clock tree report from its own build folder. Results go to
# build/checks/LEVEL.
CHECK_STAGE           ?= 6_final
CHECK_STAGE_conv_tile ?= $(CHECK_STAGE)
CHECK_STAGE_conv_top  ?= $(CHECK_STAGE)
CHECK_BUILD_conv_tile ?= $(TILE_BUILD)
CHECK_BUILD_conv_top  ?= $(RELEASE_TOP_BUILD)
CHECKS                 = build/checks
CHECK_OPENROAD         = openroad -no_init -no_splash -threads $(THREADS) -exit
CHECK_STA              = sta -no_init -no_splash -threads $(THREADS) -exit
CHECK_NOTES            = grep -v '^\[INFO\|^$$'

CHECK_LEFS_conv_tile = $(KIT_PLATFORM)/lef/sg13g2_tech.lef $(KIT_PLATFORM)/lef/sg13g2_stdcell.lef
CHECK_LEFS_conv_top  = $(CHECK_LEFS_conv_tile) $(RELEASE_TOP_LEFS)
CHECK_LIBS_conv_tile = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
CHECK_LIBS_conv_top  = $(CHECK_LIBS_conv_tile) $(TILE_BUILD_VIEWS)/conv_tile_typ.lib \
                       $(foreach sram,$(conv_top_SRAMS),$(conv_top_SRAM_VIEWS)/lib/$(sram)_typ_1p20V_25C.lib)

# The top's figures include its tiles, so the tile is checked first
CHECK_BLOCK_conv_top = conv_tile

check-utilization-%:
	@mkdir -p $(CHECKS)/$*
	@CHECK_LEVEL=$* CHECK_ROLE=start CHECK_DEF=build/$*_$(GRADE)/2_floorplan.def CHECK_LEFS="$(CHECK_LEFS_$*)" \
	    $(CHECK_OPENROAD) scripts/checks/utilization.tcl 2>&1 | $(CHECK_NOTES) | tee $(CHECKS)/$*/utilization_start.txt
	@CHECK_LEVEL=$* CHECK_ROLE=final CHECK_DEF=$(CHECK_BUILD_$*)/$(CHECK_STAGE_$*).def CHECK_LEFS="$(CHECK_LEFS_$*)" \
	    $(CHECK_OPENROAD) scripts/checks/utilization.tcl 2>&1 | $(CHECK_NOTES) | tee $(CHECKS)/$*/utilization.txt

check-gating-conv_top: check-gating-conv_tile
check-gating-%:
	@mkdir -p $(CHECKS)/$*
	@CHECK_LEVEL=$* CHECK_NETLIST=$(CHECK_BUILD_$*)/$(CHECK_STAGE_$*).v CHECK_LIBS="$(CHECK_LIBS_$*)" \
	    CHECK_RESULT=$(CHECKS)/$*/gating.result CHECK_BLOCK=$(CHECK_BLOCK_$*) \
	    CHECK_BLOCK_RESULT=$(CHECKS)/$(CHECK_BLOCK_$*)/gating.result \
	    $(CHECK_STA) scripts/checks/gating.tcl 2>&1 | tee $(CHECKS)/$*/gating.txt

check-hold-conv_top: check-hold-conv_tile
check-hold-%:
	@mkdir -p $(CHECKS)/$*
	@CHECK_LEVEL=$* CHECK_DEF=$(CHECK_BUILD_$*)/$(CHECK_STAGE_$*).def CHECK_LEFS="$(CHECK_LEFS_$*)" \
	    CHECK_REPORT=build/$*_$(GRADE)/reports/5_2_cts.txt CHECK_RESULT=$(CHECKS)/$*/hold.result \
	    CHECK_BLOCK=$(CHECK_BLOCK_$*) CHECK_BLOCK_RESULT=$(CHECKS)/$(CHECK_BLOCK_$*)/hold.result \
	    $(CHECK_OPENROAD) scripts/checks/hold_buffers.tcl 2>&1 | $(CHECK_NOTES) | tee $(CHECKS)/$*/hold.txt

CHECK_IR_TILE ?= $(TILE_SIGNOFF)
CHECK_IR_TOP  ?= build/signoff/conv_top.full

check-ir:
	@mkdir -p $(CHECKS)
	@python3 scripts/checks/ir_levels.py $(CHECK_IR_TILE)/report.json \
	    $(CHECK_IR_TOP)/report.json | tee $(CHECKS)/ir.txt

CHECK_LEVELS = conv_tile conv_top
checks: $(foreach check,utilization gating hold,$(addprefix check-$(check)-,$(CHECK_LEVELS))) check-ir

.PHONY: checks check-ir

# Antenna ratios of the routed GDS with a diode counted only on the layers
# that join it (10 minutes at the top, on one core), and the top's GDS
# without its antenna diodes, which must fail
check-antenna-%:
	@mkdir -p $(CHECKS)/$*
	@scripts/checks/antenna_strict.sh $(CHECK_BUILD_$*)/$(CHECK_STAGE_$*).gds $* $(CHECKS)/$*/antenna \
	    | tee $(CHECKS)/$*/antenna.txt

antenna-broken:
	@mkdir -p $(CHECKS)/broken
	@$(PYTHON_EXE) scripts/checks/strip_diodes.py $(CHECK_BUILD_conv_top)/$(CHECK_STAGE_conv_top).gds \
	    $(CHECKS)/broken/conv_top_nodiodes.gds
	@if scripts/checks/antenna_strict.sh $(CHECKS)/broken/conv_top_nodiodes.gds conv_top \
	        $(CHECKS)/broken/antenna > $(CHECKS)/broken/antenna.txt 2>&1; then \
	    echo "antenna: the top without its diodes passed"; false; \
	elif grep -q "^ANTENNA FAIL conv_top: [1-9]" $(CHECKS)/broken/antenna.txt; then \
	    echo "antenna: the top without its diodes failed, as it must: $$(head -n 1 $(CHECKS)/broken/antenna.txt)"; \
	else \
	    cat $(CHECKS)/broken/antenna.txt; false; \
	fi

antenna: check-antenna-conv_tile check-antenna-conv_top antenna-broken

.PHONY: antenna antenna-broken

# The kit's density rules on a level's final GDS, with every window that
# they check measured (8 minutes at the top on four threads). A window miss
# fails, and so does a global maximum. The global minimums are reported and
# left to the chip (doc/integration.rst, section 5.6). Results go to
# build/density/FOLDER, after the GDS's build folder.
DENSITY_GDS    ?= $(RELEASE_TOP_BUILD)/6_final.gds
DENSITY_TOP    ?= conv_top
DENSITY_LEVEL  ?= $(notdir $(patsubst %/,%,$(dir $(DENSITY_GDS))))
DENSITY_FOLDER ?= build/density/$(DENSITY_LEVEL)

density:
	@rm -rf $(DENSITY_FOLDER)
	@mkdir -p $(DENSITY_FOLDER)
	@$(PYTHON_EXE) scripts/checks/density.py $(DENSITY_GDS) $(DENSITY_TOP) $(DENSITY_FOLDER) \
	    --level $(DENSITY_LEVEL) --threads $(THREADS) > $(DENSITY_FOLDER)/density.txt 2>&1; \
	    status=$$?; cat $(DENSITY_FOLDER)/density.txt; exit $$status

# The released top and the tile that it merges, and the bad input
density-release:
	$(MAKE) density DENSITY_GDS=$(TILE_BUILD)/6_final.gds DENSITY_TOP=conv_tile
	$(MAKE) density DENSITY_GDS=$(RELEASE_TOP_BUILD)/6_final.gds DENSITY_TOP=conv_top
	$(MAKE) density-broken DENSITY_GDS=$(RELEASE_TOP_BUILD)/6_final.gds DENSITY_TOP=conv_top

# The same GDS without its Metal4 fill in the window at the die's
# south-west corner, which must fail on that window's M4Fil.h
DENSITY_BROKEN        = build/density/broken
DENSITY_BROKEN_WINDOW = 0 0 800 800

density-broken:
	@rm -rf $(DENSITY_BROKEN)
	@mkdir -p $(DENSITY_BROKEN)
	@$(PYTHON_EXE) scripts/checks/strip_fill.py $(DENSITY_GDS) $(DENSITY_BROKEN)/nofill.gds $(DENSITY_TOP) 50 \
	    $(DENSITY_BROKEN_WINDOW)
	@if $(PYTHON_EXE) scripts/checks/density.py $(DENSITY_BROKEN)/nofill.gds $(DENSITY_TOP) $(DENSITY_BROKEN)/run \
	        --level broken --threads $(THREADS) > $(DENSITY_BROKEN)/density.txt 2>&1; then \
	    echo "density: the GDS without one window's Metal4 fill passed"; false; \
	elif grep -q "^DENSITY WINDOW broken: M4Fil.h Metal4 (0, 0) to (800, 800) um: " $(DENSITY_BROKEN)/density.txt \
	        && grep -q "^DENSITY FAIL broken: " $(DENSITY_BROKEN)/density.txt; then \
	    echo "density: the GDS without one window's Metal4 fill failed, as it must:"; \
	    grep "^DENSITY WINDOW\|^DENSITY FAIL" $(DENSITY_BROKEN)/density.txt; \
	else \
	    tail -n 20 $(DENSITY_BROKEN)/density.txt; false; \
	fi

.PHONY: density density-release density-broken

# ============================================================================
# Pictures
# ============================================================================

# Drawn by OpenROAD from the DEF, then reduced to a palette of 64 colours,
# each named after its build folder (runs/conv_top_125_routed.png, say); the
# pictures named after a level alone are those of release 1.x
PICTURE = runs/$(notdir $(BUILD))

$(PICTURE)_placed.png: $(BUILD)/4_3_detail.odb flow/picture.tcl
	FLOW_PICTURE=$(BUILD)/picture.png QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads $(THREADS) -exit flow/picture.tcl \
	    > $(BUILD)/logs/picture.log 2>&1 || { tail -n 20 $(BUILD)/logs/picture.log; false; }
	pngquant --force --quality 40-80 64 --output $@ $(BUILD)/picture.png

$(PICTURE)_routed.png: $(BUILD)/6_final.odb flow/picture.tcl
	FLOW_PICTURE_STAGE=6_final FLOW_PICTURE=$(BUILD)/picture_routed.png QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads $(THREADS) -exit flow/picture.tcl \
	    > $(BUILD)/logs/picture_routed.log 2>&1 || { tail -n 20 $(BUILD)/logs/picture_routed.log; false; }
	pngquant --force --quality 40-80 64 --output $@ $(BUILD)/picture_routed.png

picture: $(PICTURE)_placed.png
picture-routed: $(PICTURE)_routed.png
.PHONY: picture picture-routed

# ============================================================================
# Hand-off views
# ============================================================================

# Each level's timing models against its routed netlist at every corner,
# on every bit of every port. A model may be at most 5 ps easier and 50 ps
# harder than its netlist (doc/integration.rst, section 5.5), on its setup
# times and late arrivals and on its hold times and early arrivals alike.
# The tile's models are checked on both cell view sets, each against the
# netlist timed on the views that its stamp lists. The views must already
# exist, so that this check never starts a layout run.
MODEL_CHECKS    = build/model_check
MODEL_OPTIMISM  = 0.005
MODEL_PESSIMISM = 0.050

# Arguments: level, build folder, model set, views folder, extraction
define model_check
	@MODEL_BUILD=$(2) MODEL_NAME=$(3) MODEL_VIEWS=$(4) MODEL_SPEF=$(5) THREADS=$(THREADS) \
	    scripts/views/check_models.sh $(1) $(MODEL_OPTIMISM) $(MODEL_PESSIMISM) $(MODEL_CHECKS)
endef

# Both levels routed, with their views and spare lists, the tile's views
# on both sets of cell views
layouts:
	$(MAKE) final views kit-tile-views spare-list LEVEL=conv_tile
	$(MAKE) final views spare-list LEVEL=conv_top

.PHONY: layouts

# The top handed off is RELEASE_TOP_BUILD, whose layouts, views and spare
# list the targets HANDOFF_LAYOUTS write, and the tile is that of
# TILE_BUILD. HANDOFF_CHANGES=yes adds the change list of a metal-only
# ECO, written by its plan stage.
HANDOFF_TOP_BUILD ?= $(RELEASE_TOP_BUILD)
HANDOFF_LAYOUTS   ?= layouts
HANDOFF_SPARES    ?= yes
HANDOFF_CHANGES   ?= no

# A model is held to its own netlist only. Hold across the tile's boundary
# in the top is judged by flat timing of the top with the routed tiles.
model-check:
	$(call model_check,conv_tile,$(TILE_BUILD),conv_tile,$(TILE_BUILD_VIEWS),$(TILE_BUILD)/views_CORNER.CORNER.spef)
	$(call model_check,conv_tile,$(TILE_BUILD),conv_tile_kit,$(TILE_BUILD_KIT_VIEWS),$(TILE_BUILD_KIT_SESSION)/views_CORNER.CORNER.spef)
	$(call model_check,conv_top,$(HANDOFF_TOP_BUILD),conv_top,$(HANDOFF_TOP_BUILD)/views,$(HANDOFF_TOP_BUILD)/views_CORNER.CORNER.spef)
	@for set in conv_tile conv_tile_kit; do \
	    echo "MODEL NOTE $$set: hold across the tile's boundary in the top is judged by flat timing of the top with the routed tiles" \
	        | tee -a $(MODEL_CHECKS)/$$set.summary.txt; \
	done

# Bad inputs, each of which must fail on its own message: the tile's slow
# model filed as its fast one; the slow model without the hold arc of
# w_data[61], a middle bit of its bus; the platform's slow model filed as
# the kit's; the kit's models with a stamp that gives the kit's slow
# Liberty another sum; and the platform's cell LEF without the antenna
# areas of sg13g2_buf_1, the tile's input buffer
VIEWS_BROKEN     = build/views_broken
VIEWS_BROKEN_BIT = w_data[61]
VIEWS_BROKEN_KIT = $(KIT_CELL_VIEWS)/sg13g2_stdcell_slow_1p08V_125C.lib

# Arguments: case, views folder, model set, corner, extraction; the check's
# log is VIEWS_BROKEN/CASE.log
broken_model_check = MODEL_BUILD=$(TILE_BUILD) MODEL_VIEWS=$(2) MODEL_NAME=$(3) MODEL_CORNERS=$(4) MODEL_SPEF=$(5) THREADS=$(THREADS) \
    scripts/views/check_models.sh conv_tile $(MODEL_OPTIMISM) $(MODEL_PESSIMISM) $(VIEWS_BROKEN)/$(1) > $(VIEWS_BROKEN)/$(1).log 2>&1

views-broken:
	@rm -rf $(VIEWS_BROKEN)
	@mkdir -p $(addprefix $(VIEWS_BROKEN)/,views bit kit stamp)
	@cp $(TILE_BUILD_VIEWS)/views.md5 $(TILE_BUILD_VIEWS)/conv_tile.views.sdc $(VIEWS_BROKEN)/views/
	@cp $(TILE_BUILD_VIEWS)/conv_tile_slow.lib $(VIEWS_BROKEN)/views/conv_tile_fast.lib
	@if $(call broken_model_check,model,$(VIEWS_BROKEN)/views,conv_tile,fast,$(TILE_BUILD)/views_CORNER.CORNER.spef); then \
	    echo "views: the slow model checked at the fast corner passed"; false; \
	elif grep -q "^MODEL FAIL conv_tile fast: " $(VIEWS_BROKEN)/model.log; then \
	    echo "views: the slow model checked at the fast corner failed, as it must, on" \
	        "$$(grep -c '^MODEL FAIL conv_tile fast: ' $(VIEWS_BROKEN)/model.log) figures"; \
	else \
	    tail -n 20 $(VIEWS_BROKEN)/model.log; false; \
	fi
	@cp $(TILE_BUILD_VIEWS)/views.md5 $(TILE_BUILD_VIEWS)/conv_tile.views.sdc $(VIEWS_BROKEN)/bit/
	@BIT='$(VIEWS_BROKEN_BIT)' awk ' \
	    /^ *pin\(/ { inside = index($$0, "pin(\"" ENVIRON["BIT"] "\")") > 0 } \
	    inside && /^ *timing\(\) *\{/ { group = $$0 "\n"; depth = 1; next } \
	    depth > 0 { \
	        group = group $$0 "\n"; depth += gsub(/\{/, "{") - gsub(/\}/, "}"); \
	        if (depth == 0) { if (group ~ /timing_type : hold_rising;/) { removed++; inside = 0 } else printf "%s", group } \
	        next \
	    } \
	    { print } \
	    END { exit removed != 1 }' $(TILE_BUILD_VIEWS)/conv_tile_slow.lib > $(VIEWS_BROKEN)/bit/conv_tile_slow.lib \
	    || { echo "views: $(TILE_BUILD_VIEWS)/conv_tile_slow.lib has no single hold arc at $(VIEWS_BROKEN_BIT)"; false; }
	@if $(call broken_model_check,bit,$(VIEWS_BROKEN)/bit,conv_tile,slow,$(TILE_BUILD)/views_CORNER.CORNER.spef); then \
	    echo "views: the slow model without the hold arc of $(VIEWS_BROKEN_BIT) passed"; false; \
	elif grep -qxF "MODEL FAIL conv_tile slow: $(VIEWS_BROKEN_BIT) clk hold is timed only in the netlist" $(VIEWS_BROKEN)/bit.log \
	        && [ "$$(grep -c '^MODEL FAIL conv_tile slow: ' $(VIEWS_BROKEN)/bit.log)" -eq 1 ]; then \
	    echo "views: the slow model without the hold arc of $(VIEWS_BROKEN_BIT) failed on that figure alone, as it must"; \
	else \
	    tail -n 20 $(VIEWS_BROKEN)/bit.log; false; \
	fi
	@cp $(TILE_BUILD_KIT_VIEWS)/views.md5 $(TILE_BUILD_KIT_VIEWS)/conv_tile.views.sdc $(VIEWS_BROKEN)/kit/
	@cp $(TILE_BUILD_VIEWS)/conv_tile_slow.lib $(VIEWS_BROKEN)/kit/
	@if $(call broken_model_check,kit,$(VIEWS_BROKEN)/kit,conv_tile_kit,slow,$(TILE_BUILD_KIT_SESSION)/views_CORNER.CORNER.spef); then \
	    echo "views: the platform's slow model checked as the kit's passed"; false; \
	elif grep -q "^MODEL FAIL conv_tile_kit slow: .*, the model is easier$$" $(VIEWS_BROKEN)/kit.log; then \
	    echo "views: the platform's slow model checked as the kit's failed, as it must, on" \
	        "$$(grep -c '^MODEL FAIL conv_tile_kit slow: ' $(VIEWS_BROKEN)/kit.log) figures"; \
	else \
	    tail -n 20 $(VIEWS_BROKEN)/kit.log; false; \
	fi
	@cp $(TILE_BUILD_KIT_VIEWS)/conv_tile.views.sdc $(TILE_BUILD_KIT_VIEWS)/conv_tile_slow.lib $(VIEWS_BROKEN)/stamp/
	@LIB='$(VIEWS_BROKEN_KIT)' awk '$$2 == ENVIRON["LIB"] { $$1 = "00000000000000000000000000000000"; changed++ } { print } \
	    END { exit changed != 1 }' $(TILE_BUILD_KIT_VIEWS)/views.md5 > $(VIEWS_BROKEN)/stamp/views.md5 \
	    || { echo "views: $(TILE_BUILD_KIT_VIEWS)/views.md5 does not list $(VIEWS_BROKEN_KIT)"; false; }
	@if $(call broken_model_check,stamp,$(VIEWS_BROKEN)/stamp,conv_tile_kit,slow,$(TILE_BUILD_KIT_SESSION)/views_CORNER.CORNER.spef); then \
	    echo "views: the kit's models with another sum of the kit's slow Liberty passed"; false; \
	elif grep -qxF "MODEL ERROR $(VIEWS_BROKEN_KIT) has changed since the views in $(VIEWS_BROKEN)/stamp were written" \
	        $(VIEWS_BROKEN)/stamp.log; then \
	    echo "views: the kit's models with another sum of the kit's slow Liberty failed, as they must"; \
	else \
	    tail -n 20 $(VIEWS_BROKEN)/stamp.log; false; \
	fi
	@awk '/^MACRO / { cell = $$2 } !(cell == "sg13g2_buf_1" && /ANTENNA/)' \
	    $(KIT_PLATFORM)/lef/sg13g2_stdcell.lef > $(VIEWS_BROKEN)/sg13g2_stdcell.lef
	@if ANTENNA_DB=$(TILE_BUILD)/$(VIEW_STAGE).odb ANTENNA_ABSTRACT=$(TILE_BUILD_VIEWS)/conv_tile.lef \
	        ANTENNA_OUTPUT=$(VIEWS_BROKEN)/conv_tile.antenna.lef ANTENNA_CELL_LEFS=$(VIEWS_BROKEN)/sg13g2_stdcell.lef \
	        $(LAYOUT) scripts/views/pin_antenna.tcl > $(VIEWS_BROKEN)/antenna.log 2>&1; then \
	    echo "views: the tile's antenna areas without those of sg13g2_buf_1 passed"; false; \
	elif grep -q "^PIN ANTENNA ERROR .*sg13g2_buf_1/A" $(VIEWS_BROKEN)/antenna.log; then \
	    echo "views: the tile's antenna areas without those of sg13g2_buf_1 failed, as it must"; \
	else \
	    tail -n 20 $(VIEWS_BROKEN)/antenna.log; false; \
	fi

# Routed databases, GDS, netlists, SPEF and SDC of both levels with their
# abstracts and timing models, the tile's on both cell view sets, collected
# in build/handoff with a manifest that names the run (RUN, by default the
# commit)
RUN ?= $(shell git rev-parse --short HEAD 2>/dev/null)

handoff-collect:
	$(MAKE) model-check views-broken
	HANDOFF_TOP_BUILD=$(HANDOFF_TOP_BUILD) HANDOFF_TILE_BUILD=$(TILE_BUILD) HANDOFF_SPARES=$(HANDOFF_SPARES) \
	    HANDOFF_CHANGES=$(HANDOFF_CHANGES) scripts/handoff.sh build/handoff $(RUN)

handoff:
	$(MAKE) $(HANDOFF_LAYOUTS)
	$(MAKE) handoff-collect

# The hand-off with bad inputs of the tile, each of which must fail on its
# own message: its routed SDC without its case analysis, and its list of
# spares short of its first spare
HANDOFF_BROKEN = build/handoff_broken

handoff-broken:
	@rm -rf $(HANDOFF_BROKEN)
	@mkdir -p $(HANDOFF_BROKEN)
	@expect() { \
	    copy=$$1; text=$$2; message=$$3; shift 3; log=$(HANDOFF_BROKEN)/$$copy.log; \
	    if env HANDOFF_TOP_BUILD=$(HANDOFF_TOP_BUILD) HANDOFF_TILE_BUILD=$(TILE_BUILD) HANDOFF_SPARES=$(HANDOFF_SPARES) \
	            HANDOFF_CHANGES=$(HANDOFF_CHANGES) "$$@" scripts/handoff.sh $(HANDOFF_BROKEN)/$$copy broken > $$log 2>&1; then \
	        echo "handoff: $$text passed"; return 1; \
	    elif grep -qxF "$$message" $$log; then \
	        echo "handoff: $$text failed, as it must"; \
	    else \
	        tail -n 20 $$log; return 1; \
	    fi; \
	}; \
	awk '/^set_case_analysis / { removed++; next } { print } END { exit !removed }' $(TILE_BUILD)/6_final.sdc \
	    > $(HANDOFF_BROKEN)/routed.sdc || { echo "handoff: $(TILE_BUILD)/6_final.sdc holds no case analysis"; exit 1; }; \
	expect sdc "the tile's routed SDC without its case analysis" \
	    "HANDOFF ERROR conv_tile.routed.sdc does not hold the case analysis of conv_tile.func.sdc" \
	    HANDOFF_TILE_SDC=$(HANDOFF_BROKEN)/routed.sdc || exit 1; \
	awk '/^#/ || done++' $(TILE_BUILD)/spares.txt > $(HANDOFF_BROKEN)/spares.txt || exit 1; \
	expect spares "the tile's list of spares short of one spare" \
	    "HANDOFF ERROR conv_tile.spares.txt and conv_tile.v name different spare cells" \
	    HANDOFF_SPARES=yes HANDOFF_TILE_SPARES=$(HANDOFF_BROKEN)/spares.txt

# The case analysis of a level's routed SDC against its functional mode
# constraints. The SDC must already exist, so that this check never starts
# a layout run. The bad inputs are copies of excerpts of both levels'
# routed SDCs in tests/cases, and run without a layout.
HANDOFF_SDC ?= $(BUILD)/6_final.sdc

handoff-sdc:
	tclsh scripts/handoff_sdc.tcl $(LEVEL) $(FLOW_SDC) $(HANDOFF_SDC)

handoff-sdc-broken:
	tests/cases/handoff_sdc_broken.sh

.PHONY: model-check views-broken handoff-collect handoff handoff-broken handoff-sdc handoff-sdc-broken

# ============================================================================
# Checks of the top
# ============================================================================

# The top that make signoff signs off, with the flow's chain list
RELEASE_TOP        = $(RELEASE_TOP_BUILD)/6_final.v
RELEASE_CHAINS     = $(RELEASE_TOP_BUILD)/5_1_scan.chains

# The routed layout against the top's floorplan
release-floorplan:
	FLOW_EXTRA_LEFS="$(RELEASE_TOP_LEFS)" tclsh scripts/check_floorplan.tcl conv_top \
	    $(TOP_DIR)/2_floorplan.def $(RELEASE_TOP_BUILD)/6_final.def

# The routed netlist against the RTL, with the hints of the top's synthesis
release-equivalence:
	@$(MAKE) --no-print-directory equivalence LEVEL=conv_top EQ_STAGE=6_final EQ_NETLIST=$(RELEASE_TOP)

# The RTL from an all-X start, then the routed netlist with the tile's
release-fourstate:
	FOURSTATE_DESIGN=$(RELEASE_DESIGN) THREADS=$(FOURSTATE_THREADS) \
	    scripts/fourstate/run_fourstate.sh rtl build/fourstate_release/rtl
	THREADS=$(FOURSTATE_THREADS) scripts/fourstate/run_fourstate.sh gates build/fourstate_release/gates \
	    $(FOURSTATE_NETLIST) $(RELEASE_TOP)

# The offsets that the crossings between clk and axil_clk allow at the
# clock ports (doc/integration.rst, section 1.1), on the released top's
# netlist and SPEF with the tile's models, on both sets of cell views. The
# bad input is the tile's SPEF given for the top, which must fail.
OFFSET_FOLDER ?= build/clock_offset
OFFSET_TOP    ?= $(RELEASE_TOP)
OFFSET_RUN     = THREADS=$(FLAT_THREADS) OFFSET_TILE_VIEWS=$(TILE_BUILD_VIEWS) OFFSET_KIT_TILE_VIEWS=$(TILE_BUILD_KIT_VIEWS) \
                 scripts/timing/clock_offset.sh

clock-offset:
	$(OFFSET_RUN) $(OFFSET_TOP) $(OFFSET_FOLDER)

clock-offset-broken:
	@rm -rf $(OFFSET_FOLDER)/broken
	@mkdir -p $(OFFSET_FOLDER)/broken/top
	@ln -s $(abspath $(OFFSET_TOP)) $(OFFSET_FOLDER)/broken/top/6_final.v
	@ln -s $(abspath $(TILE_BUILD)/6_final.slow.spef) $(OFFSET_FOLDER)/broken/top/6_final.slow.spef
	@if OFFSET_SETS=platform OFFSET_CORNERS=slow $(OFFSET_RUN) $(OFFSET_FOLDER)/broken/top/6_final.v \
	        $(OFFSET_FOLDER)/broken/run > $(OFFSET_FOLDER)/broken/run.log 2>&1; then \
	    echo "clock offset: the top with the tile's SPEF passed"; false; \
	elif grep -q "OFFSET ERROR [0-9]* drivers have no parasitics" $(OFFSET_FOLDER)/broken/run.log; then \
	    echo "clock offset: the top with the tile's SPEF failed, as it must:" \
	        "$$(grep -o 'OFFSET ERROR [0-9]* drivers have no parasitics' $(OFFSET_FOLDER)/broken/run.log | head -n 1)"; \
	else \
	    tail -n 20 $(OFFSET_FOLDER)/broken/run.log; false; \
	fi

# The same table on parasitics extracted here from a routed top: by
# OpenROAD from its DEF in a process of its own (OFFSET_EXTRACTION=matched),
# which meets sign-off's slack, or by the router from its database (router),
# as the layout stages write their SPEF. OFFSET_WIRES_NETS may name nets
# that first take their wires from the DEF OFFSET_WIRES_FROM. The bad input
# is the tile's DEF extracted for the top, which must fail.
OFFSET_EXTRACTION ?= matched
OFFSET_LAYOUT     ?= $(RELEASE_TOP_BUILD)/6_final.$(if $(filter router,$(OFFSET_EXTRACTION)),odb,def)
OFFSET_NETLIST    ?= $(RELEASE_TOP)
OFFSET_EXTRACTED  ?= build/clock_offset_$(OFFSET_EXTRACTION)
OFFSET_WIRES_FROM ?=
OFFSET_WIRES_NETS ?=
OFFSET_EXTRACT     = THREADS=$(FLAT_THREADS) OFFSET_RULES=$(KIT_PLATFORM)/IHP_rcx_patterns.rules OFFSET_ROUTER="$(LAYOUT)" \
                     OFFSET_LEFS="$(KIT_PLATFORM)/lef/sg13g2_tech.lef $(KIT_PLATFORM)/lef/sg13g2_stdcell.lef $(RELEASE_TOP_LEFS)" \
                     scripts/timing/offset_extract.sh
OFFSET_EXTRACTED_LAYOUT = $(if $(OFFSET_WIRES_NETS),$(OFFSET_EXTRACTED)/wires.def,$(OFFSET_LAYOUT))

clock-offset-extracted:
	@mkdir -p $(OFFSET_EXTRACTED)
	$(if $(OFFSET_WIRES_NETS),python3 scripts/timing/def_wires.py $(OFFSET_LAYOUT) $(OFFSET_WIRES_FROM) \
	    $(OFFSET_EXTRACTED)/wires.def $(OFFSET_WIRES_NETS))
	$(OFFSET_EXTRACT) $(OFFSET_EXTRACTION) $(OFFSET_EXTRACTED_LAYOUT) $(OFFSET_NETLIST) $(OFFSET_EXTRACTED)/top
	$(OFFSET_RUN) $(OFFSET_EXTRACTED)/top/6_final.v $(OFFSET_EXTRACTED)/offsets

clock-offset-extracted-broken:
	@rm -rf $(OFFSET_EXTRACTED)/broken
	@mkdir -p $(OFFSET_EXTRACTED)/broken
	@if { $(OFFSET_EXTRACT) matched $(TILE_BUILD)/6_final.def $(OFFSET_NETLIST) $(OFFSET_EXTRACTED)/broken/top \
	        && OFFSET_SETS=platform OFFSET_CORNERS=fast $(OFFSET_RUN) $(OFFSET_EXTRACTED)/broken/top/6_final.v \
	            $(OFFSET_EXTRACTED)/broken/run; } > $(OFFSET_EXTRACTED)/broken/run.log 2>&1; then \
	    echo "clock offset: the top on the tile's extraction passed"; false; \
	elif grep -q "OFFSET ERROR [0-9]* drivers have no parasitics" $(OFFSET_EXTRACTED)/broken/run.log; then \
	    echo "clock offset: the top on the tile's extraction failed, as it must:" \
	        "$$(grep -o 'OFFSET ERROR [0-9]* drivers have no parasitics' $(OFFSET_EXTRACTED)/broken/run.log | head -n 1)"; \
	else \
	    tail -n 20 $(OFFSET_EXTRACTED)/broken/run.log; false; \
	fi

.PHONY: release-floorplan release-equivalence release-fourstate clock-offset clock-offset-broken clock-offset-extracted clock-offset-extracted-broken

# ============================================================================
# Continuous integration
# ============================================================================

# The tile through global placement, held to its constraints, supplies,
# macros, floorplan targets and sign-off's early checks, then proved equal
# to the RTL.
ci-flow:
	$(MAKE) global LEVEL=conv_tile
	$(MAKE) -k check-floorplan early equivalence LEVEL=conv_tile PLACED_STAGE=4_1_global EQ_STAGE=4_1_global

# The tile's chains, stitched after detail placement, shifted through and
# broken halfway
ci-scan:
	$(MAKE) scan-shift scan-broken LEVEL=conv_tile SCAN_STAGE=5_1_scan

flow-cases:
	tests/cases/flow_cases.sh

versions:
	@$(TOOL_VERSIONS)

.PHONY: ci-flow ci-scan flow-cases versions

# Sign-off's function checks at both levels, with coverage and mutants on
# the top. The configurations on the kit's cell views share the design and
# bench of the platform's, so only their lock and design checks run here.
CI_OUT ?= build/ci

ci-function:
	signoff run signoff/conv_tile_$(GRADE).toml --only lock,design,bench -j $(THREADS) --out $(CI_OUT)/conv_tile.function
	signoff run signoff/conv_tile_$(GRADE)_kit.toml --only lock,design -j $(THREADS) --out $(CI_OUT)/conv_tile_kit.function
	signoff run signoff/conv_top_$(GRADE).toml --only lock,design,bench,coverage,mutants -j $(THREADS) \
	    --out $(CI_OUT)/conv_top.function
	signoff run signoff/conv_top_$(GRADE)_kit.toml --only lock,design -j $(THREADS) --out $(CI_OUT)/conv_top_kit.function

# The top is not placed in CI: its early checks read the synthesized
# netlist, built on the views of the placed tile at all three corners.
ci-top-early:
	$(MAKE) views VIEW_STAGE=4_3_detail
	$(MAKE) synth LEVEL=conv_top VIEW_STAGE=4_3_detail
	signoff run signoff/conv_top_$(GRADE).toml --early $(TOP_DIR)/1_synth.v --out $(CI_OUT)/conv_top.early

ci-monitors: monitors monitors-broken

ci: ci-function ci-monitors ci-flow ci-top-early ci-scan handoff-sdc-broken
.PHONY: ci ci-function ci-monitors ci-top-early

# ============================================================================
# Sign-off of every level
# ============================================================================

# Both levels are laid out, the tile first, then handed off. Sign-off's
# whole runs of the tile on both sets of cell views and of the top go one at
# a time, while the project's checks of both levels run beside them. The
# steps that read sign-off's parasitics or IR drop follow the runs. Every
# step runs even when an earlier one fails, and the summary lists each with
# its result. The run records its figures in runs/signoff.csv.
SIGNOFF_RUNS    = build/signoff
SIGNOFF_LOGS    = build/signoff/logs
SIGNOFF_SUMMARY = $(SIGNOFF_LOGS)/summary.txt
SIGNOFF_JOBS   ?= $(THREADS)

define signoff_step
	@echo "signoff: $(1)"; \
	if $(2) > $(SIGNOFF_LOGS)/$(1).log 2>&1; then \
	    echo "$(1) pass" >> $(SIGNOFF_SUMMARY); \
	else \
	    echo "$(1) FAIL" >> $(SIGNOFF_SUMMARY); tail -n 5 $(SIGNOFF_LOGS)/$(1).log; \
	fi
endef

RELEASE_CHECKS = CHECK_BUILD_conv_top=$(RELEASE_TOP_BUILD) CHECK_IR_TILE=$(TILE_KIT_SIGNOFF) CHECK_IR_TOP=$(RELEASE_TOP_SIGNOFF)
RELEASE_POWER  = POWER_STAGE=6_final POWER_TOP_NETLIST=$(RELEASE_TOP) POWER_TILE_NETLIST=$(TILE_BUILD)/6_final.v \
                 POWER_FOLDER=build/power/release POWER_PARASITICS=extract
RELEASE_FLAT   = FLAT_TOP=$(RELEASE_TOP) FLAT_FOLDER=build/flat_release
RELEASE_KIT    = FLAT_TOP=$(RELEASE_TOP) FLAT_FOLDER=build/flat_release_kit \
                 FLAT_CELLS=$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib \
                 FLAT_TOP_SIGNOFF=$(RELEASE_TOP_SIGNOFF) FLAT_TILE_SIGNOFF=$(TILE_KIT_SIGNOFF)

signoff:
	@mkdir -p $(SIGNOFF_LOGS)
	@rm -f $(SIGNOFF_SUMMARY)
	$(call signoff_step,tile_layout,$(MAKE) final views kit-tile-views spare-list LEVEL=conv_tile)
	$(call signoff_step,top_layout,$(MAKE) final views spare-list LEVEL=conv_top)
	$(call signoff_step,handoff,$(MAKE) handoff-collect handoff-broken handoff-sdc-broken)
	@$(MAKE) --no-print-directory -j 2 signoff-runs signoff-scripts
	$(call signoff_step,checks,$(MAKE) -k checks $(RELEASE_CHECKS))
	$(call signoff_step,flat_timing,$(MAKE) flat-timing flat-timing-broken $(RELEASE_FLAT))
	$(call signoff_step,flat_timing_kit,$(MAKE) flat-timing $(RELEASE_KIT))
	$(call signoff_step,kit_timing,$(MAKE) kit-timing-release kit-timing-release-broken)
	$(call signoff_step,density,$(MAKE) density-release)
	@echo "signoff: summary"
	@cat $(SIGNOFF_SUMMARY)
	@! grep -q FAIL $(SIGNOFF_SUMMARY)

# Sign-off's whole runs, one at a time
signoff-runs:
	$(call signoff_step,tile_signoff,signoff run -j $(SIGNOFF_JOBS) signoff/$(TILE_LEVEL).toml --record --out $(TILE_SIGNOFF))
	$(call signoff_step,tile_kit_signoff,signoff run -j $(SIGNOFF_JOBS) signoff/$(TILE_LEVEL)_kit.toml --record --out $(TILE_KIT_SIGNOFF))
	$(call signoff_step,top_kit_signoff,signoff run -j $(SIGNOFF_JOBS) signoff/$(RELEASE_TOP_LEVEL).toml --record --out $(RELEASE_TOP_SIGNOFF))

# The project's own checks of both levels. Power takes its own extraction
# of both levels, so that its figures do not depend on how far the sign-off
# runs beside it have got.
signoff-scripts:
	$(call signoff_step,top_floorplan,$(MAKE) -k release-floorplan floorplan-broken FLOORPLAN_PLACED=$(RELEASE_TOP_BUILD)/6_final.def)
	$(call signoff_step,tile_equivalence,$(MAKE) equivalence LEVEL=conv_tile EQ_STAGE=6_final EQ_NETLIST=$(TILE_BUILD)/6_final.v)
	$(call signoff_step,top_equivalence,$(MAKE) release-equivalence)
	$(call signoff_step,power,$(MAKE) power $(RELEASE_POWER))
	$(call signoff_step,power_broken,$(MAKE) power-broken $(RELEASE_POWER))
	$(call signoff_step,shift_ports,$(MAKE) shift-ports shift-ports-broken SHIFT_FOLDER=build/shift_ports_release SHIFT_TOP_NETLIST=$(RELEASE_TOP))
	$(call signoff_step,clock_offset,$(MAKE) clock-offset clock-offset-broken)
	$(call signoff_step,tile_scan,$(MAKE) scan-shift scan-broken LEVEL=conv_tile SCAN_NETLIST=$(TILE_BUILD)/6_final.v SCAN_CHAINS=$(TILE_CHAINS))
	$(call signoff_step,top_scan,$(MAKE) scan-shift-top scan-broken-top SCAN_TOP_NETLIST=$(RELEASE_TOP) SCAN_TOP_CHAINS=$(RELEASE_CHAINS) SCAN_TOP_FOLDER=build/scan_release)
	$(call signoff_step,fourstate,$(MAKE) fourstate-broken release-fourstate)
	$(call signoff_step,antenna,$(MAKE) -k -j 3 antenna CHECK_BUILD_conv_top=$(RELEASE_TOP_BUILD))
	$(call signoff_step,monitors,$(MAKE) monitors monitors-broken)
	$(call signoff_step,bench_broken,$(MAKE) bench-broken)

.PHONY: signoff signoff-runs signoff-scripts

# The release bars of the sign-off command at the tile on both sets of cell
# views and at the top, on the layouts that make signoff built, each run in
# a folder of its own
RELEASE_LEVELS = $(TILE_LEVEL) $(TILE_LEVEL)_kit $(RELEASE_TOP_LEVEL)

release-check:
	@mkdir -p $(SIGNOFF_LOGS)
	@rm -f $(SIGNOFF_LOGS)/release.txt
	@for level in $(RELEASE_LEVELS); do \
	    echo "release: $$level"; \
	    if signoff run -j $(SIGNOFF_JOBS) signoff/$$level.toml --release --out $(SIGNOFF_RUNS)/$$level.release \
	        > $(SIGNOFF_LOGS)/$${level}_release.log 2>&1; then \
	        echo "$$level pass" >> $(SIGNOFF_LOGS)/release.txt; \
	    else \
	        echo "$$level FAIL" >> $(SIGNOFF_LOGS)/release.txt; \
	    fi; \
	    tail -n 1 $(SIGNOFF_LOGS)/$${level}_release.log; \
	done
	@! grep -q FAIL $(SIGNOFF_LOGS)/release.txt

.PHONY: release-check

# ============================================================================
# Release 1.5
# ============================================================================

# Release 1.5, the 118 MHz part, rebuilt from its commit in a clone of its
# own, where its make signoff runs as it did at its release. Sign-off looks
# for the lock beside the project's root, so it does not compare the lock
# in that folder.
RELEASE_1_5_COMMIT = 9b9994f
RELEASE_1_5_FOLDER = build/release_1_5

release-1.5:
	rm -rf $(RELEASE_1_5_FOLDER)
	git clone --quiet --no-checkout $(CURDIR) $(RELEASE_1_5_FOLDER)
	git -C $(RELEASE_1_5_FOLDER) checkout --quiet $(RELEASE_1_5_COMMIT)
	mkdir -p $(RELEASE_1_5_FOLDER)/build
	$(MAKE) -C $(RELEASE_1_5_FOLDER) signoff THREADS=$(THREADS) SIGNOFF_JOBS=$(SIGNOFF_JOBS)

.PHONY: release-1.5
