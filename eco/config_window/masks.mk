# ----------------------------------------------------------------------------
# masks.mk  Fill, mask comparison and density of ECO config_window
# ----------------------------------------------------------------------------

# Release 1.4's top, whose fill the ECO keeps and whose masks it must
# leave as they are outside Metal1 to Metal4 and Via1 to Via3
CONFIG_ECO_RELEASE     = build/conv_top_spare
CONFIG_ECO_RELEASE_GDS = $(CONFIG_ECO_RELEASE)/6_final.gds

# ============================================================================
# Fill
# ============================================================================

# The merged GDS gets release 1.4's fill, less the squares that the ECO's
# new metal displaces, and new squares in their place only. The GDS is
# written without time stamps, so that its sum repeats.
CONFIG_ECO_FILL_INPUTS = $(CONFIG_ECO_BUILD)/6_merged.gds $(CONFIG_ECO_RELEASE_GDS) $(CONFIG_ECO_BUILD)/6_final.def

$(CONFIG_ECO_BUILD)/6_final.gds: $(CONFIG_ECO_FILL_INPUTS) $(CONFIG_ECO_DIR)/fill.py flow/fill.py
	@mkdir -p $(@D)/logs
	@echo "conv_top_config: 6_final_fill"
	@rm -f $@
	@FLOW_TOP=conv_top $(PYTHON_EXE) $(CONFIG_ECO_DIR)/fill.py $(CONFIG_ECO_FILL_INPUTS) $@.new \
	    > $(@D)/logs/6_final_fill.log 2>&1 || { tail -n 40 $(@D)/logs/6_final_fill.log; rm -f $@.new; false; }
	@mv -f $@.new $@
	@grep '^fill: .* squares' $(@D)/logs/6_final_fill.log
	@md5sum $@

config-eco-fill: $(CONFIG_ECO_BUILD)/6_final.gds

.PHONY: config-eco-fill

# The fill on two merged layouts made from release 1.4's: the layout as it
# is, which must keep every square and compare equal to release 1.4 on
# every layer, and one with short wires added, moved and removed on Metal1
# to Metal4 and a via on each of Via1 to Via3 among the top's logic, whose
# fill must be written twice with the same sum. Release 1.4's filled GDS
# in place of a merged one must stop the fill.
CONFIG_ECO_FILL_CASES = $(CONFIG_ECO_BUILD)/fill_cases
CONFIG_ECO_FILL_WIRES = add:8/0:960:330:1060:330.2 add:19/0:1040.005:330.005:1040.195:330.195 \
                        add:10/0:992:295.5:992.2:310 add:10/0:1040:250:1040.2:350 remove:10/0:996.48:308 \
                        add:29/0:992.005:303.14:992.195:303.33 move:30/0:1010:304.92:0:2 add:30/0:950:320:1050:320.2 \
                        add:49/0:1020.005:320.005:1020.195:320.195 add:50/0:995:300:995.2:312 add:50/0:1020:250:1020.2:350
CONFIG_ECO_FILL_CASE  = $(MAKE) --no-print-directory config-eco-masks CONFIG_ECO_RELEASE=$(CONFIG_ECO_RELEASE)

config-eco-fill-cases:
	@for file in 6_merged.gds 6_final.def 6_final.gds; do \
	    [ -f $(CONFIG_ECO_RELEASE)/$$file ] || { echo "config-eco: $(CONFIG_ECO_RELEASE)/$$file is not built"; exit 1; }; \
	done
	@rm -rf $(CONFIG_ECO_FILL_CASES)
	@mkdir -p $(CONFIG_ECO_FILL_CASES)/same $(CONFIG_ECO_FILL_CASES)/wires

	@cp $(CONFIG_ECO_RELEASE)/6_merged.gds $(CONFIG_ECO_RELEASE)/6_final.def $(CONFIG_ECO_FILL_CASES)/same/
	@$(CONFIG_ECO_FILL_CASE) CONFIG_ECO_BUILD=$(CONFIG_ECO_FILL_CASES)/same
	@[ $$(grep -c '^fill: Metal[1-4] *0 squares removed, *0 added' $(CONFIG_ECO_FILL_CASES)/same/logs/6_final_fill.log) -eq 4 ] \
	    || { echo "config-eco: the fill changed squares of release 1.4's own layout"; exit 1; }
	@grep -q '^MASKS PASS conv_top: [0-9]* held layers equal, 0 of ' $(CONFIG_ECO_FILL_CASES)/same/reports/masks.txt \
	    || { echo "config-eco: the fill of release 1.4's own layout differs from release 1.4"; exit 1; }
	@echo "config-eco: the fill of release 1.4's own layout kept every square and equals release 1.4 on every layer"

	@cp $(CONFIG_ECO_RELEASE)/6_final.def $(CONFIG_ECO_FILL_CASES)/wires/
	@$(PYTHON_EXE) $(CONFIG_ECO_DIR)/edit_gds.py $(CONFIG_ECO_RELEASE)/6_merged.gds $(CONFIG_ECO_FILL_CASES)/wires/6_merged.gds \
	    conv_top $(CONFIG_ECO_FILL_WIRES) > $(CONFIG_ECO_FILL_CASES)/wires/edit.log 2>&1 \
	    || { cat $(CONFIG_ECO_FILL_CASES)/wires/edit.log; exit 1; }
	@$(CONFIG_ECO_FILL_CASE) CONFIG_ECO_BUILD=$(CONFIG_ECO_FILL_CASES)/wires
	@[ $$(grep -c '^fill: Metal[1-4] *[1-9][0-9]* squares removed, *[1-9][0-9]* added' \
	        $(CONFIG_ECO_FILL_CASES)/wires/logs/6_final_fill.log) -eq 4 ] \
	    || { echo "config-eco: the new wires did not displace and replace fill on each of Metal1 to Metal4"; exit 1; }
	@md5sum < $(CONFIG_ECO_FILL_CASES)/wires/6_final.gds > $(CONFIG_ECO_FILL_CASES)/wires/first.md5
	@rm $(CONFIG_ECO_FILL_CASES)/wires/6_final.gds
	@$(MAKE) --no-print-directory config-eco-fill CONFIG_ECO_BUILD=$(CONFIG_ECO_FILL_CASES)/wires CONFIG_ECO_RELEASE=$(CONFIG_ECO_RELEASE)
	@md5sum < $(CONFIG_ECO_FILL_CASES)/wires/6_final.gds | cmp -s - $(CONFIG_ECO_FILL_CASES)/wires/first.md5 \
	    || { echo "config-eco: two fills of the same layout differ"; exit 1; }
	@echo "config-eco: two fills of the layout with new wires gave the same sum, $$(cut -c1-32 $(CONFIG_ECO_FILL_CASES)/wires/first.md5)"

	@if FLOW_TOP=conv_top $(PYTHON_EXE) $(CONFIG_ECO_DIR)/fill.py $(CONFIG_ECO_RELEASE_GDS) $(CONFIG_ECO_RELEASE_GDS) \
	        $(CONFIG_ECO_RELEASE)/6_final.def $(CONFIG_ECO_FILL_CASES)/filled.gds > $(CONFIG_ECO_FILL_CASES)/filled.log 2>&1; then \
	    echo "config-eco: the fill of a filled layout passed"; exit 1; \
	elif grep -q "^fill: $(CONFIG_ECO_RELEASE_GDS) already holds fill on " $(CONFIG_ECO_FILL_CASES)/filled.log; then \
	    echo "config-eco: the fill of a filled layout stopped, as it must: $$(tail -n 1 $(CONFIG_ECO_FILL_CASES)/filled.log)"; \
	else \
	    cat $(CONFIG_ECO_FILL_CASES)/filled.log; exit 1; \
	fi

.PHONY: config-eco-fill-cases

# ============================================================================
# Mask comparison
# ============================================================================

# Every layer of the final GDS against release 1.4's, flattened, in about
# a minute on four processes. A held layer that differs fails.
CONFIG_ECO_MASKS = $(PYTHON_EXE) $(CONFIG_ECO_DIR)/masks.py

config-eco-masks: $(CONFIG_ECO_BUILD)/6_final.gds
	@mkdir -p $(CONFIG_ECO_BUILD)/reports
	@status=0; \
	    $(CONFIG_ECO_MASKS) $< $(CONFIG_ECO_RELEASE_GDS) conv_top --threads $(THREADS) \
	        > $(CONFIG_ECO_BUILD)/reports/masks.txt 2>&1 || status=$$?; \
	    grep '^MASKS' $(CONFIG_ECO_BUILD)/reports/masks.txt || tail -n 20 $(CONFIG_ECO_BUILD)/reports/masks.txt; \
	    exit $$status

.PHONY: config-eco-masks

# ============================================================================
# Bad inputs of the comparison
# ============================================================================

# Copies of release 1.4's GDS, each compared with the GDS itself. The GDS
# against itself and a copy with a Metal2 wire added must pass, the latter
# with Metal2 listed as changed. The copies with a Metal5 wire of the top
# moved by 0.5 um, with a TopMetal2 text added and with a shape on a layer
# that the kit does not name must fail, as must a missing file and a top
# cell that the GDS lacks.
CONFIG_ECO_MASKS_BROKEN = $(CONFIG_ECO_BUILD)/masks_broken

# Arguments: case, GDS, top cell, exit status, a line that the report must
# hold
define config_eco_masks_case
	@result=0; \
	    $(CONFIG_ECO_MASKS) $(2) $(CONFIG_ECO_RELEASE_GDS) $(3) --threads $(THREADS) > $(CONFIG_ECO_MASKS_BROKEN)/$(1).txt 2>&1 \
	        || result=$$?; \
	    if [ $$result -ne $(4) ]; then \
	        tail -n 20 $(CONFIG_ECO_MASKS_BROKEN)/$(1).txt; echo "config-eco: the $(1) case ended with $$result, not $(4)"; exit 1; \
	    elif grep -qF '$(5)' $(CONFIG_ECO_MASKS_BROKEN)/$(1).txt; then \
	        echo "config-eco: the $(1) case ended with $(4), as it must: $$(grep -F '$(5)' $(CONFIG_ECO_MASKS_BROKEN)/$(1).txt | head -n 1)"; \
	    else \
	        tail -n 20 $(CONFIG_ECO_MASKS_BROKEN)/$(1).txt; echo "config-eco: the $(1) case lacks '$(5)'"; exit 1; \
	    fi
endef

# Arguments: case, edits
define config_eco_masks_copy
	@$(PYTHON_EXE) $(CONFIG_ECO_DIR)/edit_gds.py $(CONFIG_ECO_RELEASE_GDS) $(CONFIG_ECO_MASKS_BROKEN)/$(1).gds conv_top $(2) \
	    > $(CONFIG_ECO_MASKS_BROKEN)/$(1).edit.log 2>&1 || { cat $(CONFIG_ECO_MASKS_BROKEN)/$(1).edit.log; false; }
endef

config-eco-masks-broken:
	@[ -f $(CONFIG_ECO_RELEASE_GDS) ] || { echo "config-eco: $(CONFIG_ECO_RELEASE_GDS) is not built"; exit 1; }
	@rm -rf $(CONFIG_ECO_MASKS_BROKEN)
	@mkdir -p $(CONFIG_ECO_MASKS_BROKEN)
	$(call config_eco_masks_case,same,$(CONFIG_ECO_RELEASE_GDS),conv_top,0,other layers changed)
	@grep -q '^MASKS PASS conv_top: [0-9]* held layers equal, 0 of [0-9]* other layers changed$$' \
	    $(CONFIG_ECO_MASKS_BROKEN)/same.txt || { echo "config-eco: release 1.4's GDS differs from itself"; exit 1; }
	$(call config_eco_masks_copy,metal2,add:10/0:1500:300:1500.2:305)
	$(call config_eco_masks_case,metal2,$(CONFIG_ECO_MASKS_BROKEN)/metal2.gds,conv_top,0,MASKS CHANGED conv_top: Metal2.drawing (10/0): 1.000 um2 in 1 polygons)
	$(call config_eco_masks_copy,metal5,move:67/0:1010.8:306.18:0:0.5)
	$(call config_eco_masks_case,metal5,$(CONFIG_ECO_MASKS_BROKEN)/metal5.gds,conv_top,1,MASKS FAIL conv_top: held layer Metal5.drawing (67/0) differs)
	$(call config_eco_masks_copy,text,text:134/25:1500:1500:spare)
	$(call config_eco_masks_case,text,$(CONFIG_ECO_MASKS_BROKEN)/text.gds,conv_top,1,MASKS FAIL conv_top: held layer TopMetal2.text (134/25) differs: 1 texts differ)
	$(call config_eco_masks_copy,unknown,add:255/0:1500:300:1501:301)
	$(call config_eco_masks_case,unknown,$(CONFIG_ECO_MASKS_BROKEN)/unknown.gds,conv_top,1,MASKS ERROR conv_top: layers that the kit does not name: 255/0)
	$(call config_eco_masks_case,missing,$(CONFIG_ECO_MASKS_BROKEN)/none.gds,conv_top,1,MASKS ERROR conv_top: missing $(CONFIG_ECO_MASKS_BROKEN)/none.gds)
	$(call config_eco_masks_case,top,$(CONFIG_ECO_RELEASE_GDS),conv_tiles,1,MASKS ERROR conv_tiles: $(CONFIG_ECO_RELEASE_GDS) has no cell conv_tiles)

.PHONY: config-eco-masks-broken

# ============================================================================
# Density
# ============================================================================

# The kit's density rules on the ECO's final GDS, by the project's density
# check, with its results in build/density/ after the build folder's name
config-eco-density: $(CONFIG_ECO_BUILD)/6_final.gds
	@$(MAKE) --no-print-directory density DENSITY_GDS=$< DENSITY_TOP=conv_top

.PHONY: config-eco-density
