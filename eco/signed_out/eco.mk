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

# ============================================================================
# Layout
# ============================================================================

# The ECO works on release 1.1's routed top, which the top's own rules
# bring up to date and nothing here rebuilds. Its layout scripts run as
# probes of the top, with the top's settings, and write their checkpoints
# into the ECO's build folder. They find the start, the start's scan
# chains, the new netlist and the register list here.
export ECO_START       = build/conv_top/6_final.odb
export ECO_CHAINS      = build/conv_top/5_1_scan.chains
export ECO_NETLIST     = $(ECO_BUILD)/synth/1_synth.v
export ECO_CONNECTIONS = $(ECO_BUILD)/1_patch.netlist
export ECO_REGISTERS   = $(ECO_DIR)/registers.txt

ECO_LAYOUT   = $(MAKE) --no-print-directory probe LEVEL=conv_top BUILD=$(ECO_BUILD) PROBE=
ECO_SETTINGS = $(ECO_DIR)/common.tcl flow/common.tcl flow/backend.tcl flow/corners.tcl \
               flow/conv_top.tcl $(conv_top_SCRIPTS) $(conv_top_SDC) $(LAYOUT_HOOKS) \
               $(conv_top_LIBS) $(conv_top_FAST_LIBS) $(conv_top_LEFS)

# The GDS merge reads the SRAMs' and the tile's layouts from the top's copy
# of the platform.
ECO_PLATFORM = build/conv_top/platform

# A stage's stamp holds the sums of its inputs, the start's among them.
define eco_stamp
	@mkdir -p $(@D)/reports $(@D)/logs
	@{ md5sum $(filter-out eco-start eco-synth FORCE,$^) $(1); echo '$(THREADS)'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

define eco_logged
	@echo "conv_top_signed: $(2)"
	@$(1) > $(ECO_BUILD)/logs/$(2).log 2>&1 || { tail -n 40 $(ECO_BUILD)/logs/$(2).log; false; }
endef

eco-start:
	@$(MAKE) --no-print-directory final LEVEL=conv_top

# The probes run in a make of the ECO's own build folder, whose stage rules
# would clash with the ones below.
ifneq ($(BUILD),$(ECO_BUILD))

$(ECO_BUILD)/1_patch.md5: eco-start eco-synth $(ECO_DIR)/netlist.tcl $(ECO_DIR)/patch.tcl $(ECO_REGISTERS) $(ECO_SETTINGS) FORCE
	$(call eco_stamp,$(ECO_START) $(ECO_CHAINS) $(ECO_NETLIST))
$(ECO_BUILD)/1_patch.odb: $(ECO_BUILD)/1_patch.md5
	$(call eco_logged,$(ECO_LAYOUT)$(ECO_DIR)/netlist.tcl,1_netlist)
	$(call eco_logged,$(ECO_LAYOUT)$(ECO_DIR)/patch.tcl,1_patch)

$(ECO_BUILD)/2_scan.md5: $(ECO_BUILD)/1_patch.odb $(ECO_DIR)/scan.tcl $(ECO_SETTINGS) FORCE
	$(call eco_stamp,$(ECO_CHAINS))
$(ECO_BUILD)/2_scan.odb: $(ECO_BUILD)/2_scan.md5
	$(call eco_logged,$(ECO_LAYOUT)$(ECO_DIR)/scan.tcl,2_scan)

$(ECO_BUILD)/3_place.md5: $(ECO_BUILD)/2_scan.odb $(ECO_DIR)/place.tcl $(ECO_SETTINGS) FORCE
	$(eco_stamp)
$(ECO_BUILD)/3_place.odb: $(ECO_BUILD)/3_place.md5
	$(call eco_logged,$(ECO_LAYOUT)$(ECO_DIR)/place.tcl,3_place)

$(ECO_BUILD)/4_route.md5: $(ECO_BUILD)/3_place.odb $(ECO_DIR)/route.tcl $(ECO_SETTINGS) FORCE
	$(eco_stamp)
$(ECO_BUILD)/4_route.odb: $(ECO_BUILD)/4_route.md5
	$(call eco_logged,$(ECO_LAYOUT)$(ECO_DIR)/route.tcl,4_route)

$(ECO_BUILD)/5_repair.md5: $(ECO_BUILD)/4_route.odb $(ECO_DIR)/repair.tcl $(ECO_SETTINGS) FORCE
	$(eco_stamp)
$(ECO_BUILD)/5_repair.odb: $(ECO_BUILD)/5_repair.md5
	$(call eco_logged,$(ECO_LAYOUT)$(ECO_DIR)/repair.tcl,5_repair)

$(ECO_BUILD)/6_antenna.md5: $(ECO_BUILD)/5_repair.odb $(ECO_DIR)/antenna.tcl $(ECO_SETTINGS) FORCE
	$(eco_stamp)
$(ECO_BUILD)/6_antenna.odb: $(ECO_BUILD)/6_antenna.md5
	$(call eco_logged,$(ECO_LAYOUT)$(ECO_DIR)/antenna.tcl,6_antenna)

# The final stage writes the database, DEF, netlist, SDC and chain list,
# and the GDS is merged and filled as the top's own
$(ECO_BUILD)/6_final.md5: $(ECO_BUILD)/6_antenna.odb $(ECO_DIR)/finish.tcl eco/scan_chains.tcl flow/merge_gds.py flow/fill.py $(ECO_SETTINGS) FORCE
	$(call eco_stamp,$(ECO_PLATFORM)/gds/sg13g2_stdcell.gds)
$(ECO_BUILD)/6_final.odb: $(ECO_BUILD)/6_final.md5
	$(call eco_logged,$(ECO_LAYOUT)$(ECO_DIR)/finish.tcl,6_final)
	$(call eco_logged,FLOW_PLATFORM=$(abspath $(ECO_PLATFORM)) FLOW_TOP=conv_top FLOW_EXTRA_LEFS="$(conv_top_LEFS)" \
	    $(PYTHON_EXE) flow/merge_gds.py $(ECO_BUILD)/6_final.def $(ECO_BUILD)/6_merged.gds,6_final_gds)
	$(call eco_logged,FLOW_TOP=conv_top $(PYTHON_EXE) flow/fill.py $(ECO_BUILD)/6_merged.gds $(ECO_BUILD)/6_final.gds \
	    $(ECO_BUILD)/6_final.def $(conv_top_FILL_LAYERS),6_final_fill)

endif

eco-final: $(ECO_BUILD)/6_final.odb

.PHONY: eco-start eco-final

# ============================================================================
# Bad inputs
# ============================================================================

# Each bad input must stop its stage on its own message. The patch stage
# gets the register list without the readback register, a netlist in which
# u_act_feeder.last_d1 takes u_sequencer.issue_first in place of
# issue_last, a source that its data pin never reached in the start, and a
# start with a second driver on the readback register's old data net. The
# final stage gets a new flop's scan data pin on its own output, a start
# register moved by one site, an empty list of the start's slew,
# capacitance and fanout violators (the start's own one must then fail),
# and a router report with a short left in it. Each runs in a folder of its
# own on the built stages, so that no layout run starts here.
ECO_BROKEN       = $(ECO_BUILD)/broken
ECO_BROKEN_FINAL = chain:"reaches 0 scan elements" moved:"6_final resized or moved start cells" \
                   violators:"pins break a slew, capacitance or fanout limit" \
                   drc:"the router left violations in 6_antenna_drc_1.rpt"

# Arguments: case, inputs replaced, message
define eco_broken_patch
	@mkdir -p $(ECO_BROKEN)/$(1)/reports
	@if $(ECO_LAYOUT)$(ECO_DIR)/patch.tcl BUILD=$(ECO_BROKEN)/$(1) $(2) > $(ECO_BROKEN)/$(1).log 2>&1; then \
	    echo "eco: the patch stage with the $(1) case passed"; false; \
	elif grep -qF "$(3)" $(ECO_BROKEN)/$(1).log; then \
	    echo "eco: the patch stage with the $(1) case failed, as it must: $(3)"; \
	else \
	    tail -n 20 $(ECO_BROKEN)/$(1).log; false; \
	fi
endef

eco-broken:
	@for file in $(ECO_START) $(ECO_CONNECTIONS) $(ECO_BUILD)/6_antenna.odb; do \
	    [ -f $$file ] || { echo "eco: $$file is not built"; exit 1; }; \
	done
	@rm -rf $(ECO_BROKEN)
	@mkdir -p $(ECO_BROKEN)

	@grep -v "s_axil_rdata\[26\]" $(ECO_REGISTERS) > $(ECO_BROKEN)/registers.txt
	$(call eco_broken_patch,registers,ECO_REGISTERS=$(ECO_BROKEN)/registers.txt,u_axil_regs.s_axil_rdata[26] is changed but listed as unchanged)

	@sed 's/ D u_sequencer.issue_last Q u_act_feeder.last_d1 / D u_sequencer.issue_first Q u_act_feeder.last_d1 /' \
	    $(ECO_CONNECTIONS) > $(ECO_BROKEN)/fanin.netlist
	@if cmp -s $(ECO_CONNECTIONS) $(ECO_BROKEN)/fanin.netlist; then \
	    echo "eco: u_act_feeder.last_d1 does not take u_sequencer.issue_last in $(ECO_CONNECTIONS)"; false; \
	fi
	$(call eco_broken_patch,fanin,ECO_CONNECTIONS=$(ECO_BROKEN)/fanin.netlist,1 endpoints reach new sources without reaching a new register or an unread port: u_act_feeder.last_d1)

	@mkdir -p $(ECO_BROKEN)/dead
	@$(ECO_LAYOUT)$(ECO_DIR)/broken_dead.tcl BUILD=$(ECO_BROKEN)/dead > $(ECO_BROKEN)/dead_start.log 2>&1 \
	    || { tail -n 20 $(ECO_BROKEN)/dead_start.log; false; }
	$(call eco_broken_patch,dead,ECO_START=$(ECO_BROKEN)/dead/start.odb,1 dead gates left after the sweep)

	@for entry in $(ECO_BROKEN_FINAL); do \
	    name=$${entry%%:*}; message=$${entry#*:}; folder=$(ECO_BROKEN)/$$name; \
	    mkdir -p $$folder/reports; \
	    for file in 6_antenna.odb 1_patch.violators 2_scan.chains; do ln -s $(abspath $(ECO_BUILD))/$$file $$folder/; done; \
	    edit=""; \
	    if [ -f $(ECO_DIR)/broken_$$name.tcl ]; then \
	        edit=FLOW_PATCH=$(ECO_DIR)/broken_$$name.tcl; \
	    else \
	        rm $$folder/1_patch.violators; touch $$folder/1_patch.violators; \
	    fi; \
	    if $(ECO_LAYOUT)$(ECO_DIR)/finish.tcl BUILD=$$folder $$edit > $$folder.log 2>&1; then \
	        echo "eco: the final stage with the $$name case passed"; exit 1; \
	    elif grep -qF "$$message" $$folder.log; then \
	        echo "eco: the final stage with the $$name case failed, as it must: $$message"; \
	    else \
	        tail -n 20 $$folder.log; exit 1; \
	    fi; \
	done

.PHONY: eco-broken
