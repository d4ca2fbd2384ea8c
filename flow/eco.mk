# ----------------------------------------------------------------------------
# eco.mk  Spare list, mask comparison and held wires of metal ECOs
# ----------------------------------------------------------------------------

# The scripts in flow/eco and flow/spares came from the ECOs of releases
# 1.2 to 1.5 unchanged. Their bad inputs read the layouts of release 1.5's
# rebuild (make release-1.5), which holds every start and end they were
# written for, and write only into build/eco_broken.
ECO_BROKEN        = build/eco_broken
ECO_RELEASE_BUILD = $(RELEASE_1_5_FOLDER)/build

# ============================================================================
# Spare list
# ============================================================================

# Every spare of a level's final database with its cluster, cell, place,
# orientation and the net of each pin, for the hand-off
$(BUILD)/spares.txt: $(BUILD)/6_final.odb flow/spares/list.tcl
	@SPARE_LIST_DATABASE=$< SPARE_LIST_OUTPUT=$@ $(LAYOUT) flow/spares/list.tcl > $(BUILD)/logs/spares_list.log 2>&1 \
	    || { tail -n 20 $(BUILD)/logs/spares_list.log; false; }
	@tail -n 1 $(BUILD)/logs/spares_list.log

spare-list: $(BUILD)/spares.txt

.PHONY: spare-list

# ============================================================================
# Mask comparison
# ============================================================================

# Every layer of an ECO's final GDS against its start's, flattened. A held
# layer that differs fails.
MASKS       = $(PYTHON_EXE) flow/eco/masks.py
MASKS_START ?= $(ECO_RELEASE_BUILD)/conv_top_spare/6_final.gds
MASKS_END   ?= $(ECO_RELEASE_BUILD)/conv_top_config/6_final.gds
MASKS_TOP   ?= conv_top

masks:
	@mkdir -p $(ECO_BROKEN)
	@status=0; \
	    $(MASKS) $(MASKS_END) $(MASKS_START) $(MASKS_TOP) --threads $(THREADS) > $(ECO_BROKEN)/masks.txt 2>&1 || status=$$?; \
	    grep '^MASKS' $(ECO_BROKEN)/masks.txt || tail -n 20 $(ECO_BROKEN)/masks.txt; \
	    exit $$status

# Copies of release 1.4's GDS, each compared with the GDS itself. The GDS
# against itself and a copy with a Metal2 wire added must pass, the latter
# with Metal2 listed as changed. The copies with a Metal5 wire of the top
# moved by 0.5 um, with a TopMetal2 text added and with a shape on a layer
# that the kit does not name must fail, as must a missing file and a top
# cell that the GDS lacks.
MASKS_BROKEN = $(ECO_BROKEN)/masks

# Arguments: case, GDS, top cell, exit status, a line that the report must
# hold
define masks_case
	@result=0; \
	    $(MASKS) $(2) $(MASKS_START) $(3) --threads $(THREADS) > $(MASKS_BROKEN)/$(1).txt 2>&1 || result=$$?; \
	    if [ $$result -ne $(4) ]; then \
	        tail -n 20 $(MASKS_BROKEN)/$(1).txt; echo "masks: the $(1) case ended with $$result, not $(4)"; exit 1; \
	    elif grep -qF '$(5)' $(MASKS_BROKEN)/$(1).txt; then \
	        echo "masks: the $(1) case ended with $(4), as it must: $$(grep -F '$(5)' $(MASKS_BROKEN)/$(1).txt | head -n 1)"; \
	    else \
	        tail -n 20 $(MASKS_BROKEN)/$(1).txt; echo "masks: the $(1) case lacks '$(5)'"; exit 1; \
	    fi
endef

# Arguments: case, edits
define masks_copy
	@$(PYTHON_EXE) flow/eco/edit_gds.py $(MASKS_START) $(MASKS_BROKEN)/$(1).gds conv_top $(2) \
	    > $(MASKS_BROKEN)/$(1).edit.log 2>&1 || { cat $(MASKS_BROKEN)/$(1).edit.log; false; }
endef

masks-broken:
	@[ -f $(MASKS_START) ] || { echo "masks: $(MASKS_START) is not built"; exit 1; }
	@rm -rf $(MASKS_BROKEN)
	@mkdir -p $(MASKS_BROKEN)
	$(call masks_case,same,$(MASKS_START),conv_top,0,other layers changed)
	@grep -q '^MASKS PASS conv_top: [0-9]* held layers equal, 0 of [0-9]* other layers changed$$' \
	    $(MASKS_BROKEN)/same.txt || { echo "masks: $(MASKS_START) differs from itself"; exit 1; }
	$(call masks_copy,metal2,add:10/0:1500:300:1500.2:305)
	$(call masks_case,metal2,$(MASKS_BROKEN)/metal2.gds,conv_top,0,MASKS CHANGED conv_top: Metal2.drawing (10/0): 1.000 um2 in 1 polygons)
	$(call masks_copy,metal5,move:67/0:1010.8:306.18:0:0.5)
	$(call masks_case,metal5,$(MASKS_BROKEN)/metal5.gds,conv_top,1,MASKS FAIL conv_top: held layer Metal5.drawing (67/0) differs)
	$(call masks_copy,text,text:134/25:1500:1500:spare)
	$(call masks_case,text,$(MASKS_BROKEN)/text.gds,conv_top,1,MASKS FAIL conv_top: held layer TopMetal2.text (134/25) differs: 1 texts differ)
	$(call masks_copy,unknown,add:255/0:1500:300:1501:301)
	$(call masks_case,unknown,$(MASKS_BROKEN)/unknown.gds,conv_top,1,MASKS ERROR conv_top: layers that the kit does not name: 255/0)
	$(call masks_case,missing,$(MASKS_BROKEN)/none.gds,conv_top,1,MASKS ERROR conv_top: missing $(MASKS_BROKEN)/none.gds)
	$(call masks_case,top,$(MASKS_START),conv_tiles,1,MASKS ERROR conv_tiles: $(MASKS_START) has no cell conv_tiles)

.PHONY: masks masks-broken

# ============================================================================
# Held wires
# ============================================================================

# An ECO's routed DEF with one held net's first Metal2 wire moved by one
# track must fail the held-wire check on that net. The ECO's own list of
# changed nets is the one that its routing took.
HELD_START  ?= $(ECO_RELEASE_BUILD)/conv_top_spare/6_final.def
HELD_ROUTED ?= $(ECO_RELEASE_BUILD)/conv_top_config/4_route.def
HELD_NETS   ?= $(ECO_RELEASE_BUILD)/conv_top_config/2_connect.nets
HELD_LAYERS ?= Metal5 Via4 TopVia1 TopMetal1 TopVia2 TopMetal2
HELD_BROKEN  = $(ECO_BROKEN)/held

held-wires:
	$(PYTHON_EXE) flow/eco/held_wires.py $(HELD_START) $(HELD_ROUTED) $(HELD_NETS) $(HELD_LAYERS)

held-broken:
	@rm -rf $(HELD_BROKEN)
	@mkdir -p $(HELD_BROKEN)
	@awk 'BEGIN { while ((getline line < "$(HELD_NETS)") > 0) listed[line] = 1 } \
	    /^NETS / { nets = 1 } \
	    nets && /^    - / { name = $$2; gsub(/\\/, "", name) } \
	    nets && !done && !(name in listed) && /NEW Metal2 \( [0-9]+ [0-9]+ \) \( \* [0-9]+ \)/ { \
	        $$4 = $$4 + 480; done = 1; print "moved", name > "/dev/stderr" } \
	    { print }' $(HELD_ROUTED) > $(HELD_BROKEN)/routed.def 2> $(HELD_BROKEN)/moved.txt
	@grep -q "^moved " $(HELD_BROKEN)/moved.txt || { echo "held: no held wire was moved"; false; }
	@if $(PYTHON_EXE) flow/eco/held_wires.py $(HELD_START) $(HELD_BROKEN)/routed.def $(HELD_NETS) \
	        $(HELD_LAYERS) > $(HELD_BROKEN)/held.log 2>&1; then \
	    echo "held: the DEF with a moved held wire passed"; false; \
	elif grep -qxF "held: held net $$(awk '{ print $$2 }' $(HELD_BROKEN)/moved.txt) differs" $(HELD_BROKEN)/held.log; then \
	    echo "held: the DEF with a moved wire of $$(awk '{ print $$2 }' $(HELD_BROKEN)/moved.txt) failed on that net, as it must"; \
	else \
	    cat $(HELD_BROKEN)/held.log; false; \
	fi

.PHONY: held-wires held-broken

# ============================================================================
# GDS dates
# ============================================================================

# The layout writer stamps the library and every cell with the time of
# writing; flow/eco/gds_dates.py fixes them, so that the same layout gives
# the same sum. The rewrite on two files that are not whole GDS streams, a
# DEF and a GDS cut to half its length, must fail on its own message and
# leave the file as it was.
DATES_LEVEL  ?= $(ECO_RELEASE_BUILD)/conv_tile_spare
DATES_BROKEN  = $(ECO_BROKEN)/dates
DATES_CASES   = definition:"no GDS HEADER record at the start" \
                cut:"without ENDLIB"

dates-broken:
	@[ -f $(DATES_LEVEL)/6_final.gds ] || { echo "dates: $(DATES_LEVEL)/6_final.gds is not built"; exit 1; }
	@rm -rf $(DATES_BROKEN)
	@mkdir -p $(DATES_BROKEN)
	@cp $(DATES_LEVEL)/6_final.def $(DATES_BROKEN)/definition.gds
	@head -c $$(( $$(stat -c %s $(DATES_LEVEL)/6_final.gds) / 2 )) $(DATES_LEVEL)/6_final.gds > $(DATES_BROKEN)/cut.gds
	@for entry in $(DATES_CASES); do \
	    name=$${entry%%:*}; message=$${entry#*:}; file=$(DATES_BROKEN)/$$name.gds; \
	    before=$$(md5sum < $$file); \
	    if python3 flow/eco/gds_dates.py $$file > $(DATES_BROKEN)/$$name.log 2>&1; then \
	        echo "dates: the rewrite of the $$name case passed"; exit 1; \
	    elif ! grep -qF "$$message" $(DATES_BROKEN)/$$name.log; then \
	        cat $(DATES_BROKEN)/$$name.log; exit 1; \
	    elif [ "$$(md5sum < $$file)" != "$$before" ]; then \
	        echo "dates: the rewrite of the $$name case failed but changed the file"; exit 1; \
	    else \
	        echo "dates: the rewrite of the $$name case failed, as it must: $$message"; \
	    fi; \
	done

.PHONY: dates-broken

# The bad inputs of the ECO scripts that need no layout session
eco-broken: masks-broken held-broken dates-broken

.PHONY: eco-broken
