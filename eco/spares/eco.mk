# ----------------------------------------------------------------------------
# eco.mk  Stages, views and bad inputs of ECO spares
# ----------------------------------------------------------------------------

# The ECO puts spare clusters into release 1.2's routed tile and release
# 1.3's routed top, which their own rules bring up to date and nothing here
# rebuilds. Every name here carries the prefix SPARE_ECO or spare-eco,
# because the eco.mk files are read in sorted order and the last of two
# equal names would win.
SPARE_ECO_DIR  = eco/spares
SPARE_ECO_TILE = build/conv_tile_spare
SPARE_ECO_TOP  = build/conv_top_spare

# Start of each level, its chain list and routed SDC, and its clusters
SPARE_ECO_FROM_conv_tile_spare     = build/conv_tile
SPARE_ECO_CHAINS_conv_tile_spare   = build/conv_tile/5_1_scan.chains
SPARE_ECO_CLUSTERS_conv_tile_spare = 10
SPARE_ECO_LEVEL_conv_tile_spare    = conv_tile

SPARE_ECO_FROM_conv_top_spare      = build/conv_top_kit
SPARE_ECO_CHAINS_conv_top_spare    = build/conv_top_kit/6_final.chains
SPARE_ECO_CLUSTERS_conv_top_spare  = 27
SPARE_ECO_LEVEL_conv_top_spare     = conv_top

# The top's stages read the spare tile's abstract and models, which the
# tile's views below make
SPARE_ECO_TILE_VIEWS = $(SPARE_ECO_TILE)/views

SPARE_ECO_SCRIPTS  = $(SPARE_ECO_DIR)/common.tcl eco/signed_out/common.tcl flow/common.tcl flow/backend.tcl \
                     flow/corners.tcl $(LAYOUT_HOOKS)
SPARE_ECO_SETTINGS = $(SPARE_ECO_SCRIPTS) flow/$(1).tcl $($(1)_SCRIPTS) $($(1)_SDC) $($(1)_LIBS) \
                     $($(1)_FAST_LIBS) $($(1)_LEFS)

# A stage's stamp holds the sums of its inputs, the start's among them
define spare_eco_stamp
	@mkdir -p $(@D)/reports $(@D)/logs
	@{ md5sum $(filter-out spare-eco-%-start FORCE,$^) $(1); echo '$(THREADS)'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

# A layout script as a probe of a level, with that level's start and
# clusters. Arguments: the ECO's folder of the level, the folder that the
# script works in, then the script (after the call).
spare_eco_environment = SPARE_ECO_START=$(SPARE_ECO_FROM_$(notdir $(1)))/6_final.odb \
                        SPARE_ECO_CHAINS=$(SPARE_ECO_CHAINS_$(notdir $(1))) \
                        SPARE_ECO_SDC=$(SPARE_ECO_FROM_$(notdir $(1)))/6_final.sdc \
                        SPARE_ECO_CLUSTERS=$(SPARE_ECO_CLUSTERS_$(notdir $(1)))
spare_eco_layout      = $(spare_eco_environment) $(MAKE) --no-print-directory probe \
                        LEVEL=$(SPARE_ECO_LEVEL_$(notdir $(1))) BUILD=$(2) conv_top_TILE_VIEWS=$(SPARE_ECO_TILE_VIEWS) PROBE=

# Arguments: folder, script, log name
define spare_eco_logged
	@echo "$(notdir $(1)): $(3)"
	@$(call spare_eco_layout,$(1),$(1))$(2) > $(1)/logs/$(3).log 2>&1 || { tail -n 40 $(1)/logs/$(3).log; false; }
endef

spare-eco-tile-start:
	@$(MAKE) --no-print-directory final LEVEL=conv_tile

spare-eco-top-start:
	@$(MAKE) --no-print-directory kit-eco-final

.PHONY: spare-eco-tile-start spare-eco-top-start

# ============================================================================
# Stages
# ============================================================================

# The same six scripts serve both levels. Arguments: build folder, level,
# start target, further inputs of the final stage.
define spare_eco_stages
$(1)/1_plan.md5: spare-eco-$(3)-start $(SPARE_ECO_DIR)/plan.tcl $(call SPARE_ECO_SETTINGS,$(2)) FORCE
	$$(call spare_eco_stamp,$(SPARE_ECO_FROM_$(notdir $(1)))/6_final.odb)
$(1)/1_plan.txt: $(1)/1_plan.md5
	$$(call spare_eco_logged,$(1),$(SPARE_ECO_DIR)/plan.tcl,1_plan)

$(1)/2_place.md5: $(1)/1_plan.txt $(SPARE_ECO_DIR)/place.tcl $(call SPARE_ECO_SETTINGS,$(2)) FORCE
	$$(call spare_eco_stamp,$(SPARE_ECO_FROM_$(notdir $(1)))/6_final.odb)
$(1)/2_place.odb: $(1)/2_place.md5
	$$(call spare_eco_logged,$(1),$(SPARE_ECO_DIR)/place.tcl,2_place)

$(1)/3_tie.md5: $(1)/2_place.odb $(SPARE_ECO_DIR)/tie.tcl $(call SPARE_ECO_SETTINGS,$(2)) FORCE
	$$(spare_eco_stamp)
$(1)/3_tie.odb: $(1)/3_tie.md5
	$$(call spare_eco_logged,$(1),$(SPARE_ECO_DIR)/tie.tcl,3_tie)

$(1)/4_route.md5: $(1)/3_tie.odb $(SPARE_ECO_DIR)/route.tcl $(call SPARE_ECO_SETTINGS,$(2)) FORCE
	$$(spare_eco_stamp)
$(1)/4_route.odb: $(1)/4_route.md5
	$$(call spare_eco_logged,$(1),$(SPARE_ECO_DIR)/route.tcl,4_route)

$(1)/5_antenna.md5: $(1)/4_route.odb $(SPARE_ECO_DIR)/antenna.tcl $(call SPARE_ECO_SETTINGS,$(2)) FORCE
	$$(spare_eco_stamp)
$(1)/5_antenna.odb: $(1)/5_antenna.md5
	$$(call spare_eco_logged,$(1),$(SPARE_ECO_DIR)/antenna.tcl,5_antenna)

$(1)/6_final.md5: $(1)/5_antenna.odb $(SPARE_ECO_DIR)/finish.tcl eco/scan_chains.tcl flow/merge_gds.py flow/fill.py \
        $(SPARE_ECO_DATES) $(4) \
        $(call SPARE_ECO_SETTINGS,$(2)) FORCE
	$$(call spare_eco_stamp,$(SPARE_ECO_CHAINS_$(notdir $(1))) $(SPARE_ECO_FROM_$(notdir $(1)))/6_final.sdc)
$(1)/6_final.odb: $(1)/6_final.md5
	$$(call spare_eco_logged,$(1),$(SPARE_ECO_DIR)/finish.tcl,6_final)
	$$(call spare_eco_gds,$(1),$(2))
endef

# The GDS is merged and filled as the level's own. The top's copy of the
# platform holds the spare tile's layout. The layout writer stamps the
# library and every cell with the time of writing, so the final GDS and the
# platform copy get fixed dates, and the same layout gives the same sum.
SPARE_ECO_PLATFORM_conv_tile = $(abspath $(KIT_PLATFORM))
SPARE_ECO_PLATFORM_conv_top  = $(abspath $(SPARE_ECO_TOP)/platform)
SPARE_ECO_DATES              = eco/gds_dates.py

define spare_eco_gds
	@echo "$(notdir $(1)): 6_final_gds"
	@FLOW_PLATFORM=$(SPARE_ECO_PLATFORM_$(2)) FLOW_TOP=$(2) FLOW_EXTRA_LEFS="$(subst build/conv_tile/views,$(SPARE_ECO_TILE_VIEWS),$($(2)_LEFS))" \
	    $(PYTHON_EXE) flow/merge_gds.py $(1)/6_final.def $(1)/6_merged.gds > $(1)/logs/6_final_gds.log 2>&1 \
	    || { tail -n 40 $(1)/logs/6_final_gds.log; false; }
	@echo "$(notdir $(1)): 6_final_fill"
	@FLOW_TOP=$(2) $(PYTHON_EXE) flow/fill.py $(1)/6_merged.gds $(1)/6_final.gds $(1)/6_final.def $($(2)_FILL_LAYERS) \
	    > $(1)/logs/6_final_fill.log 2>&1 || { tail -n 40 $(1)/logs/6_final_fill.log; false; }
	@echo "$(notdir $(1)): 6_final_dates"
	@python3 $(SPARE_ECO_DATES) $(1)/6_final.gds > $(1)/logs/6_final_dates.log 2>&1 \
	    || { tail -n 1 $(1)/logs/6_final_dates.log; false; }
endef

# The probes and view sessions run in a make of the ECO's own build
# folders, whose stage and platform rules would clash with the ones below
ifeq ($(filter $(BUILD),$(SPARE_ECO_TILE) $(SPARE_ECO_TOP)),)
SPARE_ECO_TOP_CELL_GDS = $(foreach sram,$(conv_top_SRAMS),$(conv_top_SRAM_VIEWS)/gds/$(sram).gds) $(SPARE_ECO_TILE)/6_final.gds

$(SPARE_ECO_TOP)/platform/gds/sg13g2_stdcell.gds: flow/conv_top.platform.py $(KIT_PLATFORM)/gds/sg13g2_stdcell.gds \
        $(SPARE_ECO_TOP_CELL_GDS) $(SPARE_ECO_DATES)
	@mkdir -p $(SPARE_ECO_TOP)/logs
	@echo "conv_top_spare: 6_platform"
	@$(PYTHON_EXE) flow/conv_top.platform.py $(KIT_PLATFORM) $(SPARE_ECO_TOP)/platform $(SPARE_ECO_TOP_CELL_GDS) \
	    > $(SPARE_ECO_TOP)/logs/6_platform.log 2>&1 || { tail -n 40 $(SPARE_ECO_TOP)/logs/6_platform.log; false; }
	@python3 $(SPARE_ECO_DATES) $@ >> $(SPARE_ECO_TOP)/logs/6_platform.log 2>&1 \
	    || { tail -n 1 $(SPARE_ECO_TOP)/logs/6_platform.log; false; }

$(eval $(call spare_eco_stages,$(SPARE_ECO_TILE),conv_tile,tile,))
$(eval $(call spare_eco_stages,$(SPARE_ECO_TOP),conv_top,top,$(SPARE_ECO_TOP)/platform/gds/sg13g2_stdcell.gds \
    $(SPARE_ECO_TILE_VIEWS)/conv_tile.lef $(SPARE_ECO_TILE_VIEWS)/conv_tile_slow.lib $(SPARE_ECO_TILE_VIEWS)/conv_tile_fast.lib))
endif

spare-eco-tile-final: $(SPARE_ECO_TILE)/6_final.odb
spare-eco-top-final: $(SPARE_ECO_TOP)/6_final.odb

.PHONY: spare-eco-tile-final spare-eco-top-final

# ============================================================================
# Views
# ============================================================================

# The spare tile's abstract, antenna areas and timing models, by the scripts
# and sessions that make the released tile's, on the flow platform's views
# (SPARE_ECO_TILE_VIEWS) and on the kit's (SPARE_ECO_KIT_VIEWS). The spares
# add no pin, so each abstract must equal release 1.2's, whose master the
# top's database keeps.
SPARE_ECO_KIT_VIEWS   = $(SPARE_ECO_TILE)/views_kit
SPARE_ECO_KIT_SESSION = $(SPARE_ECO_TILE)/views_kit_session
SPARE_ECO_VIEW_INPUTS = $(SPARE_ECO_TILE)/6_final.odb flow/views.tcl flow/views_tree.tcl flow/common.tcl \
                        constraints/conv_tile.func.sdc

$(SPARE_ECO_TILE_VIEWS)/views.md5: $(SPARE_ECO_VIEW_INPUTS) FORCE
	@mkdir -p $(@D)
	@md5sum $(SPARE_ECO_VIEW_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
$(SPARE_ECO_TILE_VIEWS)/conv_tile_%.lib: $(SPARE_ECO_TILE_VIEWS)/views.md5
	@echo "conv_tile_spare: views at the $* corner"
	@$(MAKE) --no-print-directory view-session LEVEL=conv_tile BUILD=$(SPARE_ECO_TILE) FLOW_CORNER=$* FLOW_VIEW_STAGE=6_final
# Arguments: abstract, release 1.2's abstract
define spare_eco_same_abstract
	@cmp -s $(1) $(2) || { diff $(1) $(2) | head -20 || true; echo "conv_tile_spare: $(1) differs from release 1.2's abstract $(2)"; false; }
	@echo "conv_tile_spare: $(1) equals release 1.2's abstract"
	@touch $(1)
endef

$(SPARE_ECO_TILE_VIEWS)/conv_tile.lef: $(SPARE_ECO_TILE_VIEWS)/conv_tile_slow.lib
	$(call spare_eco_same_abstract,$@,build/conv_tile/views/conv_tile.lef)

$(SPARE_ECO_TILE_VIEWS)/conv_tile.antenna.lef: $(SPARE_ECO_TILE_VIEWS)/conv_tile.lef scripts/views/pin_antenna.tcl
	@echo "conv_tile_spare: antenna areas of the pins"
	@ANTENNA_DB=$(SPARE_ECO_TILE)/6_final.odb ANTENNA_ABSTRACT=$< ANTENNA_OUTPUT=$@ \
	    ANTENNA_CELL_LEFS="$(KIT_PLATFORM)/lef/sg13g2_stdcell.lef" \
	    $(LAYOUT) scripts/views/pin_antenna.tcl > $(SPARE_ECO_TILE)/logs/pin_antenna.log 2>&1 \
	    || { tail -n 20 $(SPARE_ECO_TILE)/logs/pin_antenna.log; false; }

# The Makefile sets the kit's platform copy and Liberty after reading this
# file, so they are named in recipes only, and the platform copy through
# its own target.
SPARE_ECO_CORNERS = slow typ fast

$(SPARE_ECO_KIT_VIEWS)/views.md5: $(SPARE_ECO_VIEW_INPUTS) kit-platform FORCE
	@mkdir -p $(@D) $(SPARE_ECO_KIT_SESSION)/logs
	@ln -sfn ../6_final.odb $(SPARE_ECO_KIT_SESSION)/6_final.odb
	@ln -sfn ../views_kit $(SPARE_ECO_KIT_SESSION)/views
	@md5sum $(SPARE_ECO_VIEW_INPUTS) $(KIT_STDCELL_LIBS) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
$(SPARE_ECO_KIT_VIEWS)/conv_tile_%.lib: $(SPARE_ECO_KIT_VIEWS)/views.md5
	@echo "conv_tile_spare: views on the kit's cells at the $* corner"
	@$(MAKE) --no-print-directory view-session LEVEL=conv_tile BUILD=$(SPARE_ECO_KIT_SESSION) \
	    FLOW_PLATFORM=$(KIT_VIEW_PLATFORM) FLOW_CORNER=$* FLOW_VIEW_STAGE=6_final
	@sed -i '0,/^library (conv_tile_$*) {$$/s//library (conv_tile_kit_$*) {/' $@
	@grep -q '^library (conv_tile_kit_$*) {$$' $@ || { echo "conv_tile_spare: $@ has no library conv_tile_kit_$*"; rm -f $@; false; }
$(SPARE_ECO_KIT_VIEWS)/conv_tile.lef: $(SPARE_ECO_KIT_VIEWS)/conv_tile_slow.lib
	$(call spare_eco_same_abstract,$@,build/conv_tile/views_kit/conv_tile.lef)

SPARE_ECO_TILE_MODELS = $(foreach folder,$(SPARE_ECO_TILE_VIEWS) $(SPARE_ECO_KIT_VIEWS), \
                            $(folder)/conv_tile.lef $(SPARE_ECO_CORNERS:%=$(folder)/conv_tile_%.lib)) \
                        $(SPARE_ECO_TILE_VIEWS)/conv_tile.antenna.lef

spare-eco-tile-views: $(SPARE_ECO_TILE_MODELS)

# The spare top's abstract, antenna areas and models, timed on the spare
# tile's models, as for the earlier tops
SPARE_ECO_TOP_VIEWS       = $(SPARE_ECO_TOP)/views
SPARE_ECO_TOP_VIEW_INPUTS = $(SPARE_ECO_TOP)/6_final.odb flow/views.tcl flow/views_tree.tcl flow/common.tcl \
                            constraints/conv_top.func.sdc \
                            $(subst build/conv_tile/views,$(SPARE_ECO_TILE_VIEWS),$(sort $(conv_top_VIEW_LIBS_slow) \
                                $(conv_top_VIEW_LIBS_typ) $(conv_top_VIEW_LIBS_fast)))

$(SPARE_ECO_TOP_VIEWS)/views.md5: $(SPARE_ECO_TOP_VIEW_INPUTS) FORCE
	@mkdir -p $(@D)
	@md5sum $(SPARE_ECO_TOP_VIEW_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
$(SPARE_ECO_TOP_VIEWS)/conv_top_%.lib: $(SPARE_ECO_TOP_VIEWS)/views.md5
	@echo "conv_top_spare: views at the $* corner"
	@$(MAKE) --no-print-directory view-session LEVEL=conv_top BUILD=$(SPARE_ECO_TOP) FLOW_CORNER=$* FLOW_VIEW_STAGE=6_final \
	    conv_top_TILE_VIEWS=$(SPARE_ECO_TILE_VIEWS)
$(SPARE_ECO_TOP_VIEWS)/conv_top.lef: $(SPARE_ECO_TOP_VIEWS)/conv_top_slow.lib
$(SPARE_ECO_TOP_VIEWS)/conv_top.antenna.lef: $(SPARE_ECO_TOP_VIEWS)/conv_top_slow.lib \
        $(SPARE_ECO_TILE_VIEWS)/conv_tile.antenna.lef scripts/views/pin_antenna.tcl
	@echo "conv_top_spare: antenna areas of the pins"
	@ANTENNA_DB=$(SPARE_ECO_TOP)/6_final.odb ANTENNA_ABSTRACT=$(@D)/conv_top.lef ANTENNA_OUTPUT=$@ \
	    ANTENNA_CELL_LEFS="$(KIT_PLATFORM)/lef/sg13g2_stdcell.lef $(subst build/conv_tile/views,$(SPARE_ECO_TILE_VIEWS),$(conv_top_ANTENNA_LEFS))" \
	    $(LAYOUT) scripts/views/pin_antenna.tcl > $(SPARE_ECO_TOP)/logs/pin_antenna.log 2>&1 \
	    || { tail -n 20 $(SPARE_ECO_TOP)/logs/pin_antenna.log; false; }

spare-eco-top-views: $(addprefix $(SPARE_ECO_TOP_VIEWS)/,conv_top.lef conv_top.antenna.lef conv_top_slow.lib \
                         conv_top_typ.lib conv_top_fast.lib)

.PHONY: spare-eco-tile-views spare-eco-top-views

# ============================================================================
# Bad inputs
# ============================================================================

# Each bad input must stop its stage or check on its own message. The
# layout cases run a stage in a folder of their own on the built stages of
# the level named, with links to the inputs that the stage only reads, so
# that no layout run starts here: the plan of the top
# with four clusters, the tie stage on placed clusters of which one has a
# gate too many, the place and final stages with a start register moved by
# one site after their work, the place stage with a spare moved 100 um, and the final stage with a chain cut (at both
# levels), a spare input on another cluster's tie net, a start register's
# clock pin left open and a router report that is not empty. The abstract
# check then gets the spare tile's abstract with one pin moved.
SPARE_ECO_BROKEN        = $(SPARE_ECO_TILE)/broken
SPARE_ECO_BROKEN_INPUTS = 1_plan.txt 2_place.start 5_antenna.odb
SPARE_ECO_BROKEN_LAYOUT = few:top:plan:"units have half their cells farther than 300.0 um from every cluster" \
                          ninth:tile:tie:"cluster 00 has 33 inputs and 4 tie cells" \
                          placed:tile:place:"2_place changed 1 start cells" \
                          far:tile:place:"spare_00_inv_2_0 stands" \
                          moved:tile:finish:"6_final changed 1 start cells" \
                          chain:tile:finish:"reaches 0 scan elements" \
                          chain:top:finish:"reaches 0 scan elements" \
                          tie:tile:finish:"spare_00_nand2_2_0/A is not on a tie net of cluster 0" \
                          clock:tile:finish:"is no spare flop with its clock tied low" \
                          router:tile:finish:"the router left violations in 4_route_drc.rpt"
SPARE_ECO_BROKEN_PIN    = act_data[0]

spare-eco-broken:
	@for file in $(SPARE_ECO_BROKEN_INPUTS) 2_place.odb 6_final.odb; do \
	    for folder in $(SPARE_ECO_TILE) $(SPARE_ECO_TOP); do \
	        [ -f $$folder/$$file ] || { echo "spares: $$folder/$$file is not built"; exit 1; }; \
	    done; \
	done
	@[ -f $(SPARE_ECO_TILE_VIEWS)/conv_tile.lef ] || { echo "spares: $(SPARE_ECO_TILE_VIEWS)/conv_tile.lef is not built"; exit 1; }
	@rm -rf $(SPARE_ECO_BROKEN)
	@for entry in $(SPARE_ECO_BROKEN_LAYOUT); do \
	    name=$${entry%%:*}; rest=$${entry#*:}; level=$${rest%%:*}; rest=$${rest#*:}; stage=$${rest%%:*}; message=$${rest#*:}; \
	    case $$level in tile) eco=$(SPARE_ECO_TILE) ;; top) eco=$(SPARE_ECO_TOP) ;; esac; \
	    folder=$(SPARE_ECO_BROKEN)/$${name}_$$level; \
	    mkdir -p $$folder/reports $$folder/logs; \
	    case $$stage in plan|tie) inputs="" ;; place) inputs=1_plan.txt ;; finish) inputs="2_place.start 5_antenna.odb" ;; esac; \
	    for file in $$inputs; do ln -s $(abspath .)/$$eco/$$file $$folder/; done; \
	    environment="$(call spare_eco_environment,$(SPARE_ECO_TILE))"; \
	    [ $$level = top ] && environment="$(call spare_eco_environment,$(SPARE_ECO_TOP))"; \
	    layout="$(MAKE) --no-print-directory probe LEVEL=conv_$$level BUILD=$$folder conv_top_TILE_VIEWS=$(SPARE_ECO_TILE_VIEWS)"; \
	    edit=""; \
	    case $$name in \
	        few) environment="$$environment SPARE_ECO_CLUSTERS=4" ;; \
	        ninth) env $$environment SPARE_ECO_BROKEN_PLACE=$$eco/2_place.odb $$layout PROBE=$(SPARE_ECO_DIR)/broken_ninth.tcl \
	                   > $$folder/edit.log 2>&1 || { tail -n 20 $$folder/edit.log; exit 1; } ;; \
	        placed|moved) edit=FLOW_PATCH=$(SPARE_ECO_DIR)/broken_moved.tcl ;; \
	        chain|tie|clock|far) edit=FLOW_PATCH=$(SPARE_ECO_DIR)/broken_$$name.tcl ;; \
	        router) echo "Metal2 short" > $$folder/reports/4_route_drc.rpt ;; \
	    esac; \
	    if env $$environment $$layout PROBE=$(SPARE_ECO_DIR)/$$stage.tcl $$edit > $$folder.log 2>&1; then \
	        echo "spares: the $$stage stage of the $$level with the $$name case passed"; exit 1; \
	    elif grep -qF "$$message" $$folder.log; then \
	        echo "spares: the $$stage stage of the $$level with the $$name case failed, as it must: $$message"; \
	    else \
	        tail -n 20 $$folder.log; exit 1; \
	    fi; \
	done
	@PIN='$(SPARE_ECO_BROKEN_PIN)' awk '$$1 == "PIN" { inside = ($$2 == ENVIRON["PIN"]) } \
	    inside && $$1 == "RECT" && !done { $$3 += 0.42; $$5 += 0.42; done = 1 } { print } END { exit !done }' \
	    $(SPARE_ECO_TILE_VIEWS)/conv_tile.lef > $(SPARE_ECO_BROKEN)/conv_tile.lef \
	    || { echo "spares: $(SPARE_ECO_TILE_VIEWS)/conv_tile.lef has no shape of $(SPARE_ECO_BROKEN_PIN)"; exit 1; }
	@if $(MAKE) --no-print-directory spare-eco-abstract SPARE_ECO_ABSTRACT=$(SPARE_ECO_BROKEN)/conv_tile.lef \
	        > $(SPARE_ECO_BROKEN)/abstract.log 2>&1; then \
	    echo "spares: the abstract with $(SPARE_ECO_BROKEN_PIN) moved passed"; exit 1; \
	elif grep -qF "differs from release 1.2's abstract" $(SPARE_ECO_BROKEN)/abstract.log; then \
	    echo "spares: the abstract with $(SPARE_ECO_BROKEN_PIN) moved failed, as it must"; \
	else \
	    tail -n 20 $(SPARE_ECO_BROKEN)/abstract.log; exit 1; \
	fi

# The date rewrite on two files that are not whole GDS streams, the spare
# tile's DEF and its final GDS cut to half its length. Each must fail on
# its own message and leave the file as it was.
SPARE_ECO_DATES_BROKEN = $(SPARE_ECO_TILE)/broken_dates
SPARE_ECO_DATES_CASES  = definition:"no GDS HEADER record at the start" \
                         cut:"without ENDLIB"

spare-eco-dates-broken:
	@[ -f $(SPARE_ECO_TILE)/6_final.gds ] || { echo "spares: $(SPARE_ECO_TILE)/6_final.gds is not built"; exit 1; }
	@rm -rf $(SPARE_ECO_DATES_BROKEN)
	@mkdir -p $(SPARE_ECO_DATES_BROKEN)
	@cp $(SPARE_ECO_TILE)/6_final.def $(SPARE_ECO_DATES_BROKEN)/definition.gds
	@head -c $$(( $$(stat -c %s $(SPARE_ECO_TILE)/6_final.gds) / 2 )) $(SPARE_ECO_TILE)/6_final.gds \
	    > $(SPARE_ECO_DATES_BROKEN)/cut.gds
	@for entry in $(SPARE_ECO_DATES_CASES); do \
	    name=$${entry%%:*}; message=$${entry#*:}; file=$(SPARE_ECO_DATES_BROKEN)/$$name.gds; \
	    before=$$(md5sum < $$file); \
	    if python3 $(SPARE_ECO_DATES) $$file > $(SPARE_ECO_DATES_BROKEN)/$$name.log 2>&1; then \
	        echo "spares: the date rewrite of the $$name case passed"; exit 1; \
	    elif ! grep -qF "$$message" $(SPARE_ECO_DATES_BROKEN)/$$name.log; then \
	        cat $(SPARE_ECO_DATES_BROKEN)/$$name.log; exit 1; \
	    elif [ "$$(md5sum < $$file)" != "$$before" ]; then \
	        echo "spares: the date rewrite of the $$name case failed but changed the file"; exit 1; \
	    else \
	        echo "spares: the date rewrite of the $$name case failed, as it must: $$message"; \
	    fi; \
	done

# The abstract check alone, on the abstract named
SPARE_ECO_ABSTRACT ?= $(SPARE_ECO_TILE_VIEWS)/conv_tile.lef

spare-eco-abstract:
	$(call spare_eco_same_abstract,$(SPARE_ECO_ABSTRACT),build/conv_tile/views/conv_tile.lef)

# The bad inputs of every ECO
eco-broken: spare-eco-broken spare-eco-dates-broken

.PHONY: spare-eco-broken spare-eco-dates-broken spare-eco-abstract

# ============================================================================
# Hand-off list and picture
# ============================================================================

# Every spare of a final database with its cluster, cell, place,
# orientation and the net of each pin. The script takes the database and
# the list's path from SPARE_LIST_DATABASE and SPARE_LIST_OUTPUT.
SPARE_ECO_LISTS = $(SPARE_ECO_TILE)/spares.txt $(SPARE_ECO_TOP)/spares.txt

$(SPARE_ECO_LISTS): %/spares.txt: %/6_final.odb $(SPARE_ECO_DIR)/list.tcl
	@SPARE_LIST_DATABASE=$< SPARE_LIST_OUTPUT=$@ $(LAYOUT) $(SPARE_ECO_DIR)/list.tcl > $*/logs/spares_list.log 2>&1 \
	    || { tail -n 20 $*/logs/spares_list.log; false; }
	@tail -n 1 $*/logs/spares_list.log

spare-eco-list: $(SPARE_ECO_LISTS)

.PHONY: spare-eco-list

# The spare top as routed, with its clusters marked
runs/conv_top_spare_routed.png: $(SPARE_ECO_TOP)/6_final.odb $(SPARE_ECO_TOP)/spares.txt $(SPARE_ECO_DIR)/picture.py
	$(PYTHON_EXE) $(SPARE_ECO_DIR)/picture.py $(SPARE_ECO_TOP)/6_final.gds $(SPARE_ECO_TOP)/spares.txt \
	    $(SPARE_ECO_TOP)/picture_routed.png 560 > $(SPARE_ECO_TOP)/logs/picture_routed.log 2>&1 \
	    || { tail -n 20 $(SPARE_ECO_TOP)/logs/picture_routed.log; false; }
	pngquant --force --quality 40-80 64 --output $@ $(SPARE_ECO_TOP)/picture_routed.png

spare-eco-picture: runs/conv_top_spare_routed.png

.PHONY: spare-eco-picture
