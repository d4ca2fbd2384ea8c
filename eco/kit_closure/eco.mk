# ----------------------------------------------------------------------------
# eco.mk  Stages, views and bad inputs of ECO kit_closure
# ----------------------------------------------------------------------------

# The ECO works on ECO signed_out's routed top, which that ECO's rules bring
# up to date and nothing here rebuilds. Every name here carries the prefix
# KIT_ECO or kit-eco, because the eco.mk files are read in sorted order and
# the last of two equal names would win.
KIT_ECO_DIR   = eco/kit_closure
KIT_ECO_BUILD = build/conv_top_kit
KIT_ECO_FROM  = build/conv_top_signed

export KIT_ECO_START  = $(KIT_ECO_FROM)/6_final.odb
export KIT_ECO_CHAINS = $(KIT_ECO_FROM)/6_final.chains

# Setup slack that every endpoint must keep at the kit's slow corner, in ns,
# and the cell views of both sets. The tile's models on the kit's cells come
# from the kit-view sessions of the tile.
export KIT_ECO_MARGIN         = 0.05
export KIT_ECO_PLATFORM_CELLS = $(KIT_PLATFORM)/lib
export KIT_ECO_KIT_CELLS      = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
export KIT_ECO_PLATFORM_TILE  = build/conv_tile/views
export KIT_ECO_KIT_TILE       = build/conv_tile/views_kit
export KIT_ECO_SRAMS          = $(conv_top_SRAMS)
export KIT_ECO_SRAM_VIEWS     = $(conv_top_SRAM_VIEWS)
export KIT_ECO_EXTRACTOR      = openroad -no_init -no_splash -exit -threads $(THREADS)

KIT_ECO_CORNERS = slow_1p08V_125C fast_1p32V_m40C
KIT_ECO_VIEWS   = $(foreach corner,$(KIT_ECO_CORNERS),$(KIT_ECO_PLATFORM_CELLS)/sg13g2_stdcell_$(corner).lib \
                      $(KIT_ECO_KIT_CELLS)/sg13g2_stdcell_$(corner).lib) \
                  $(foreach corner,slow fast,$(KIT_ECO_PLATFORM_TILE)/conv_tile_$(corner).lib \
                      $(KIT_ECO_KIT_TILE)/conv_tile_$(corner).lib) \
                  $(conv_top_LIBS) $(conv_top_FAST_LIBS)

KIT_ECO_LAYOUT   = $(MAKE) --no-print-directory probe LEVEL=conv_top BUILD=$(KIT_ECO_BUILD) PROBE=
KIT_ECO_SETTINGS = $(KIT_ECO_DIR)/common.tcl eco/signed_out/common.tcl flow/common.tcl flow/backend.tcl \
                   flow/corners.tcl flow/conv_top.tcl $(conv_top_SCRIPTS) constraints/conv_top.func.sdc \
                   constraints/conv_top.shift.sdc scripts/power/extract.tcl $(LAYOUT_HOOKS) \
                   $(conv_top_LEFS) $(KIT_ECO_VIEWS)

# A stage's stamp holds the sums of its inputs, the start's among them
define kit_eco_stamp
	@mkdir -p $(@D)/reports $(@D)/logs
	@{ md5sum $(filter-out kit-eco-start FORCE,$^) $(1); echo '$(THREADS) $(KIT_ECO_MARGIN)'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

define kit_eco_logged
	@echo "conv_top_kit: $(2)"
	@$(1) > $(KIT_ECO_BUILD)/logs/$(2).log 2>&1 || { tail -n 40 $(KIT_ECO_BUILD)/logs/$(2).log; false; }
endef

# One timing session, as a shell command on the variables database, mode,
# session and corner (empty for all four corners)
KIT_ECO_TIMING = echo "conv_top_kit: $$session"; \
                  KIT_ECO_TIMED=$$database KIT_ECO_MODE=$$mode KIT_ECO_SESSION=$$session KIT_ECO_CORNER=$$corner \
                  $(KIT_ECO_LAYOUT)$(KIT_ECO_DIR)/timing.tcl > $(KIT_ECO_BUILD)/logs/$$session.log 2>&1 \
                  || { tail -n 40 $(KIT_ECO_BUILD)/logs/$$session.log; exit 1; }

KIT_ECO_MODES        = func shift
KIT_ECO_TIME_CORNERS = platform_slow platform_fast kit_slow kit_fast

kit-eco-start:
	@$(MAKE) --no-print-directory eco-final

# The probes run in a make of the ECO's own build folder, whose stage rules
# would clash with the ones below
ifneq ($(BUILD),$(KIT_ECO_BUILD))

# ============================================================================
# Analysis
# ============================================================================

# The start on both view sets in each mode, with all four corners loaded and
# with each alone, which must agree. The endpoints under the margin in
# either mode are the repair's list.
$(KIT_ECO_BUILD)/1_analysis.md5: kit-eco-start $(KIT_ECO_DIR)/timing.tcl $(KIT_ECO_DIR)/slack.tcl $(KIT_ECO_SETTINGS) FORCE
	$(call kit_eco_stamp,$(KIT_ECO_START))
$(KIT_ECO_BUILD)/1_analysis.endpoints: $(KIT_ECO_BUILD)/1_analysis.md5
	@database=$(KIT_ECO_START); \
	for mode in $(KIT_ECO_MODES); do \
	    for corner in "" $(KIT_ECO_TIME_CORNERS); do \
	        session=1_analysis_$$mode$${corner:+_$$corner}; $(KIT_ECO_TIMING); \
	    done; \
	    log=$(KIT_ECO_BUILD)/logs/1_analysis_$${mode}_corners.log; \
	    tclsh $(KIT_ECO_DIR)/slack.tcl compare $(KIT_ECO_BUILD) 1_analysis_$$mode > $$log 2>&1 || { cat $$log; exit 1; }; \
	done
	@for mode in $(KIT_ECO_MODES); do sed "s/^/$$mode /" $(KIT_ECO_BUILD)/1_analysis_$$mode.endpoints; done > $@.new
	@mv $@.new $@
	@echo "conv_top_kit: $$(wc -l < $@) endpoints under $(KIT_ECO_MARGIN) ns"

# ============================================================================
# Layout
# ============================================================================

$(KIT_ECO_BUILD)/2_port.md5: kit-eco-start $(KIT_ECO_DIR)/port.tcl $(KIT_ECO_SETTINGS) FORCE
	$(call kit_eco_stamp,$(KIT_ECO_START))
$(KIT_ECO_BUILD)/2_port.odb: $(KIT_ECO_BUILD)/2_port.md5
	$(call kit_eco_logged,$(KIT_ECO_LAYOUT)$(KIT_ECO_DIR)/port.tcl,2_port)

$(KIT_ECO_BUILD)/3_repair.md5: $(KIT_ECO_BUILD)/2_port.odb $(KIT_ECO_BUILD)/1_analysis.endpoints $(KIT_ECO_DIR)/repair.tcl $(KIT_ECO_SETTINGS) FORCE
	$(kit_eco_stamp)
$(KIT_ECO_BUILD)/3_repair.odb: $(KIT_ECO_BUILD)/3_repair.md5
	$(call kit_eco_logged,$(KIT_ECO_LAYOUT)$(KIT_ECO_DIR)/repair.tcl,3_repair)

$(KIT_ECO_BUILD)/4_route.md5: $(KIT_ECO_BUILD)/3_repair.odb $(KIT_ECO_DIR)/route.tcl $(KIT_ECO_SETTINGS) FORCE
	$(kit_eco_stamp)
$(KIT_ECO_BUILD)/4_route.odb: $(KIT_ECO_BUILD)/4_route.md5
	$(call kit_eco_logged,$(KIT_ECO_LAYOUT)$(KIT_ECO_DIR)/route.tcl,4_route)

$(KIT_ECO_BUILD)/5_antenna.md5: $(KIT_ECO_BUILD)/4_route.odb $(KIT_ECO_DIR)/antenna.tcl $(KIT_ECO_SETTINGS) FORCE
	$(kit_eco_stamp)
$(KIT_ECO_BUILD)/5_antenna.odb: $(KIT_ECO_BUILD)/5_antenna.md5
	$(call kit_eco_logged,$(KIT_ECO_LAYOUT)$(KIT_ECO_DIR)/antenna.tcl,5_antenna)

# The final stage writes the database, DEF, netlist, SDC and chain list,
# and is timed in both modes on both view sets, every endpoint at the
# margin. The GDS is then merged and filled as the top's own.
$(KIT_ECO_BUILD)/6_final.md5: $(KIT_ECO_BUILD)/5_antenna.odb $(KIT_ECO_DIR)/finish.tcl eco/scan_chains.tcl \
        $(KIT_ECO_DIR)/timing.tcl $(KIT_ECO_DIR)/slack.tcl flow/merge_gds.py flow/fill.py $(KIT_ECO_SETTINGS) FORCE
	$(call kit_eco_stamp,$(KIT_ECO_CHAINS) $(KIT_ECO_BUILD)/1_analysis.endpoints build/conv_top/platform/gds/sg13g2_stdcell.gds)
$(KIT_ECO_BUILD)/6_final.odb: $(KIT_ECO_BUILD)/6_final.md5
	$(call kit_eco_logged,$(KIT_ECO_LAYOUT)$(KIT_ECO_DIR)/finish.tcl,6_final)
	@database=$@; corner=""; \
	for mode in $(KIT_ECO_MODES); do \
	    session=6_final_$$mode; $(KIT_ECO_TIMING); \
	    log=$(KIT_ECO_BUILD)/logs/6_final_$${mode}_judged.log; \
	    tclsh $(KIT_ECO_DIR)/slack.tcl judge $(KIT_ECO_BUILD) 6_final_$$mode 1_analysis_$$mode $(KIT_ECO_MARGIN) > $$log 2>&1 \
	        || { cat $$log; exit 1; }; \
	done
	$(call kit_eco_logged,FLOW_PLATFORM=$(abspath build/conv_top/platform) FLOW_TOP=conv_top FLOW_EXTRA_LEFS="$(conv_top_LEFS)" \
	    $(PYTHON_EXE) flow/merge_gds.py $(KIT_ECO_BUILD)/6_final.def $(KIT_ECO_BUILD)/6_merged.gds,6_final_gds)
	$(call kit_eco_logged,FLOW_TOP=conv_top $(PYTHON_EXE) flow/fill.py $(KIT_ECO_BUILD)/6_merged.gds $(KIT_ECO_BUILD)/6_final.gds \
	    $(KIT_ECO_BUILD)/6_final.def $(conv_top_FILL_LAYERS),6_final_fill)

endif

kit-eco-final: $(KIT_ECO_BUILD)/6_final.odb

.PHONY: kit-eco-start kit-eco-final

# ============================================================================
# Views and picture
# ============================================================================

# The top's abstract, antenna areas and timing models from the ECO'd
# database, one corner a session, on the flow platform's views as for the
# earlier tops
KIT_ECO_VIEW_FOLDER = $(KIT_ECO_BUILD)/views
KIT_ECO_VIEW_INPUTS = flow/views.tcl flow/views_tree.tcl flow/common.tcl constraints/conv_top.func.sdc \
                      $(sort $(conv_top_VIEW_LIBS_slow) $(conv_top_VIEW_LIBS_typ) $(conv_top_VIEW_LIBS_fast))

$(KIT_ECO_VIEW_FOLDER)/views.md5: kit-eco-final $(KIT_ECO_VIEW_INPUTS) FORCE
	@mkdir -p $(@D)
	@md5sum $(KIT_ECO_BUILD)/6_final.odb $(KIT_ECO_VIEW_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
$(KIT_ECO_VIEW_FOLDER)/conv_top_%.lib: $(KIT_ECO_VIEW_FOLDER)/views.md5
	@echo "conv_top_kit: views at the $* corner"
	@$(MAKE) --no-print-directory view-session LEVEL=conv_top BUILD=$(KIT_ECO_BUILD) FLOW_CORNER=$* FLOW_VIEW_STAGE=6_final
$(KIT_ECO_VIEW_FOLDER)/conv_top.lef: $(KIT_ECO_VIEW_FOLDER)/conv_top_slow.lib
$(KIT_ECO_VIEW_FOLDER)/conv_top.antenna.lef: $(KIT_ECO_VIEW_FOLDER)/conv_top_slow.lib $(conv_top_ANTENNA_LEFS) scripts/views/pin_antenna.tcl
	$(call pin_antenna,conv_top,$(KIT_ECO_BUILD)/6_final.odb)

kit-eco-views: $(addprefix $(KIT_ECO_VIEW_FOLDER)/,conv_top.lef conv_top.antenna.lef conv_top_slow.lib \
                   conv_top_typ.lib conv_top_fast.lib)

runs/conv_top_kit_routed.png: $(KIT_ECO_BUILD)/6_final.def flow/picture.tcl
	FLOW_BUILD=$(KIT_ECO_BUILD) FLOW_EXTRA_LEFS="$(conv_top_LEFS)" FLOW_PICTURE_STAGE=6_final \
	    FLOW_PICTURE=$(KIT_ECO_BUILD)/picture_routed.png QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -no_splash -threads $(THREADS) -exit flow/picture.tcl \
	    > $(KIT_ECO_BUILD)/logs/picture_routed.log 2>&1 || { tail -n 20 $(KIT_ECO_BUILD)/logs/picture_routed.log; false; }
	pngquant --force --quality 40-80 64 --output $@ $(KIT_ECO_BUILD)/picture_routed.png

kit-eco-picture: runs/conv_top_kit_routed.png

.PHONY: kit-eco-views kit-eco-picture

# ============================================================================
# Bad inputs
# ============================================================================

# Each bad input must stop its stage or check on its own message. The
# layout cases run a stage in a folder of its own on the built stages, with
# an edit from broken_NAME.tcl after the stage's work, so that no layout
# run starts here: the port cell put back 100 um from its pin, a second
# start cell resized in the port stage, a start cell moved after routing,
# and in the final stage a start register moved by one site, a register
# renamed, a chain cut, and a router report that is not empty. The repair
# then runs with a margin of 0.5 ns, which no size reaches, with a buffer
# added beside its resized cells, and with a port buffer of eight loads put
# back to the smallest size, which the loads' capacitance then exceeds.
KIT_ECO_BROKEN        = $(KIT_ECO_BUILD)/broken
KIT_ECO_BROKEN_INPUTS = 1_analysis.endpoints 2_port.odb 2_port.start 2_port.moved 3_repair.odb 3_repair.resized 5_antenna.odb
KIT_ECO_BROKEN_LAYOUT = port:port:"from s_axil_wdata[26], more than 25.0 um" \
                        extra:port:"2_port changed more than its port cell" \
                        route:route:"4_route changed cells" \
                        moved:finish:"6_final changed 1 start cells beyond the repair's and the port's" \
                        register:finish:"1 start registers are missing" \
                        chain:finish:"reaches 0 scan elements" \
                        router:finish:"the router left violations in 4_route_drc.rpt" \
                        margin:repair:"short of 0.520 ns" \
                        added:repair:"3_repair changed other cells than its 4 resized ones" \
                        violator:repair:"pins break a slew, capacitance or fanout limit: capacitance input7530/X"

# The antenna stage runs on a copy of the routed top with a stub of 400 um
# on the gate of the port cell of s_axil_wdata[26]. One round of repair must
# clear it with diodes alone, and the same round with a buffer added must
# fail.
KIT_ECO_ANTENNA_ROUND = 5_antenna: nets breaking the rules in each check 1, 0; 1 rounds of repair, 1 diodes
KIT_ECO_ANTENNA_OTHER = 5_antenna added or resized 1 cells other than diodes: kit_closure_broken_buffer (sg13g2_buf_1)

# The timing checks run on edited copies of the built sessions' figures:
# one corner alone 0.01 ns off the four-corner session, hold at kit_fast
# negative, a new electrical violator, and the final session judged at a
# margin of 0.5 ns
KIT_ECO_BROKEN_TIMING = alone:"corners time otherwise with the others loaded: kit_slow max" \
                        hold:"hold at kit_fast is -0.0100 ns" \
                        electrical:"new electrical violator: slew kit_closure_broken/A" \
                        judged:"setup at kit_slow is 0.1067 ns, under 0.5 ns"

kit-eco-broken:
	@for file in $(KIT_ECO_BROKEN_INPUTS) 4_route.odb 6_final.odb; do \
	    [ -f $(KIT_ECO_BUILD)/$$file ] || { echo "kit_closure: $(KIT_ECO_BUILD)/$$file is not built"; exit 1; }; \
	done
	@rm -rf $(KIT_ECO_BROKEN)
	@for entry in $(KIT_ECO_BROKEN_LAYOUT); do \
	    name=$${entry%%:*}; rest=$${entry#*:}; stage=$${rest%%:*}; message=$${rest#*:}; folder=$(KIT_ECO_BROKEN)/$$name; \
	    mkdir -p $$folder/reports $$folder/logs; \
	    for file in $(KIT_ECO_BROKEN_INPUTS); do ln -s $(abspath $(KIT_ECO_BUILD))/$$file $$folder/; done; \
	    edit=""; margin=$(KIT_ECO_MARGIN); \
	    [ -f $(KIT_ECO_DIR)/broken_$$name.tcl ] && edit=FLOW_PATCH=$(KIT_ECO_DIR)/broken_$$name.tcl; \
	    [ $$name = router ] && echo "Metal2 short" > $$folder/reports/4_route_drc.rpt; \
	    [ $$name = margin ] && margin=0.5; \
	    if $(KIT_ECO_LAYOUT)$(KIT_ECO_DIR)/$$stage.tcl BUILD=$$folder KIT_ECO_MARGIN=$$margin $$edit > $$folder.log 2>&1; then \
	        echo "kit_closure: the $$stage stage with the $$name case passed"; exit 1; \
	    elif grep -qF "$$message" $$folder.log; then \
	        echo "kit_closure: the $$stage stage with the $$name case failed, as it must: $$message"; \
	    else \
	        tail -n 20 $$folder.log; exit 1; \
	    fi; \
	done
	@folder=$(KIT_ECO_BROKEN)/antenna; mkdir -p $$folder/reports $$folder/logs; \
	KIT_ECO_ROUTED=$(KIT_ECO_BUILD)/4_route.odb $(KIT_ECO_LAYOUT)$(KIT_ECO_DIR)/broken_antenna.tcl BUILD=$$folder \
	    > $$folder.route.log 2>&1 || { tail -n 20 $$folder.route.log; exit 1; }; \
	if ! $(KIT_ECO_LAYOUT)$(KIT_ECO_DIR)/antenna.tcl BUILD=$$folder > $$folder.log 2>&1; then \
	    tail -n 20 $$folder.log; echo "kit_closure: the antenna stage with the antenna case failed"; exit 1; \
	elif grep -qF "$(KIT_ECO_ANTENNA_ROUND)" $$folder.log; then \
	    echo "kit_closure: the antenna stage with the antenna case passed, as it must: $(KIT_ECO_ANTENNA_ROUND)"; \
	else \
	    tail -n 20 $$folder.log; exit 1; \
	fi
	@folder=$(KIT_ECO_BROKEN)/diode; mkdir -p $$folder/reports $$folder/logs; \
	ln -s $(abspath $(KIT_ECO_BROKEN))/antenna/4_route.odb $$folder/; \
	if $(KIT_ECO_LAYOUT)$(KIT_ECO_DIR)/antenna.tcl BUILD=$$folder FLOW_PATCH=$(KIT_ECO_DIR)/broken_diode.tcl \
	        FLOW_PATCH_STAGE=5_antenna_round > $$folder.log 2>&1; then \
	    echo "kit_closure: the antenna stage with the diode case passed"; exit 1; \
	elif grep -qF "$(KIT_ECO_ANTENNA_OTHER)" $$folder.log; then \
	    echo "kit_closure: the antenna stage with the diode case failed, as it must: $(KIT_ECO_ANTENNA_OTHER)"; \
	else \
	    tail -n 20 $$folder.log; exit 1; \
	fi
	@for entry in $(KIT_ECO_BROKEN_TIMING); do \
	    name=$${entry%%:*}; message=$${entry#*:}; folder=$(KIT_ECO_BROKEN)/$$name; \
	    mkdir -p $$folder; \
	    cp $(KIT_ECO_BUILD)/1_analysis_func*.slack $(KIT_ECO_BUILD)/1_analysis_func.electrical \
	        $(KIT_ECO_BUILD)/6_final_func.slack $(KIT_ECO_BUILD)/6_final_func.electrical \
	        $(KIT_ECO_BUILD)/6_final_func.endpoints $$folder/; \
	    action="judge $$folder 6_final_func 1_analysis_func $(KIT_ECO_MARGIN)"; \
	    case $$name in \
	        alone) action="compare $$folder 1_analysis_func"; \
	               awk '$$1 == "kit_slow" && $$2 == "max" { $$3 = sprintf("%.4f", $$3 + 0.01) } { print }' \
	                   $(KIT_ECO_BUILD)/1_analysis_func_kit_slow.slack > $$folder/1_analysis_func_kit_slow.slack ;; \
	        hold) awk '$$1 == "kit_fast" && $$2 == "min" { $$3 = "-0.0100" } { print }' \
	                  $(KIT_ECO_BUILD)/6_final_func.slack > $$folder/6_final_func.slack ;; \
	        electrical) echo "slew kit_closure_broken/A" >> $$folder/6_final_func.electrical ;; \
	        judged) action="judge $$folder 6_final_func 1_analysis_func 0.5" ;; \
	    esac; \
	    if tclsh $(KIT_ECO_DIR)/slack.tcl $$action > $$folder.log 2>&1; then \
	        echo "kit_closure: the timing check with the $$name case passed"; exit 1; \
	    elif grep -qF "$$message" $$folder.log; then \
	        echo "kit_closure: the timing check with the $$name case failed, as it must: $$message"; \
	    else \
	        cat $$folder.log; exit 1; \
	    fi; \
	done

# The bad inputs of both ECOs
eco-broken: kit-eco-broken

.PHONY: kit-eco-broken
