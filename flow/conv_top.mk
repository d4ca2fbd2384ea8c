# ----------------------------------------------------------------------------
# conv_top.mk  Sources, constraints and views of the top level
# ----------------------------------------------------------------------------

conv_top_SRAM_VIEWS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
conv_top_SRAMS      = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist \
                      RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist \
                      RM_IHPSG13_2P_256x32_c2_bm_bist

# The placed tile's abstract and slow-corner timing model. Each corner's
# model is written in a session of its own from an SDC without
# set_driving_cell.
conv_top_TILE_VIEWS = $(TILE_DIR)/views

# The tile's RTL declares the black box; its body is not built here
conv_top_TOP        = conv_top
conv_top_RTL        = rtl/clock_gate.v rtl/reset_sync.v \
                      rtl/sram_512x64.v rtl/sram_512x32.v rtl/sram_64x64.v \
                      rtl/sram_256x48.v rtl/sram_dp_256x32.v \
                      rtl/axil_regs.v rtl/stream_in.v rtl/stream_out.v \
                      rtl/sequencer.v rtl/chan_sched.v rtl/weight_feeder.v \
                      rtl/act_feeder.v rtl/psum_path.v rtl/requantizer.v \
                      rtl/conv_tile.v rtl/conv_top.v
conv_top_SDC        = constraints/conv_top.func.sdc
conv_top_BLACKBOXES = conv_tile
conv_top_LIBS       = $(foreach sram,$(conv_top_SRAMS),$(conv_top_SRAM_VIEWS)/lib/$(sram)_slow_1p08V_125C.lib) \
                      $(conv_top_TILE_VIEWS)/conv_tile_slow.lib
conv_top_LEFS       = $(foreach sram,$(conv_top_SRAMS),$(conv_top_SRAM_VIEWS)/lef/$(sram).lef) \
                      $(conv_top_TILE_VIEWS)/conv_tile.lef
conv_top_SCRIPTS    = flow/conv_top.macros.tcl flow/conv_top.pdn.tcl
conv_top_FAST_LIBS  = $(foreach sram,$(conv_top_SRAMS),$(conv_top_SRAM_VIEWS)/lib/$(sram)_fast_1p32V_m55C.lib) \
                      $(conv_top_TILE_VIEWS)/conv_tile_fast.lib
conv_top_CLOCKS     = clk axil_clk
conv_top_EQ_LIBS    = $(foreach sram,$(conv_top_SRAMS),$(conv_top_SRAM_VIEWS)/lib/$(sram)_slow_1p08V_125C.lib)
conv_top_CONSTANTS  =

# The top's own timing models read the SRAMs' and the routed tile's views of
# the session's corner, and its abstract takes the antenna areas of their
# pins from their LEFs.
conv_top_VIEW_LIBS_slow = $(conv_top_LIBS)
conv_top_VIEW_LIBS_typ  = $(foreach sram,$(conv_top_SRAMS),$(conv_top_SRAM_VIEWS)/lib/$(sram)_typ_1p20V_25C.lib) \
                          $(conv_top_TILE_VIEWS)/conv_tile_typ.lib
conv_top_VIEW_LIBS_fast = $(conv_top_FAST_LIBS)
conv_top_ANTENNA_LEFS   = $(foreach sram,$(conv_top_SRAMS),$(conv_top_SRAM_VIEWS)/lef/$(sram).lef) \
                          $(conv_top_TILE_VIEWS)/conv_tile.antenna.lef

# The top fills every metal up to TopMetal2 outside the SRAMs and tiles.
# The tile carries its own fill up to Metal5, and the top metals above it
# hold the top's straps.
conv_top_FILL_LAYERS = Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2

# The GDS merge reads every cell layout from the platform. The top's copy
# of the kit's platform adds the SRAMs' layouts and the routed tile's. Like
# a stage, it is redone when the sums of its inputs change, and a rerun on
# the same inputs keeps the library that is there.
conv_top_PLATFORM        = $(BUILD)/platform
conv_top_CELL_GDS        = $(foreach sram,$(conv_top_SRAMS),$(conv_top_SRAM_VIEWS)/gds/$(sram).gds) \
                           $(TILE_DIR)/6_final.gds
conv_top_PLATFORM_INPUTS = flow/conv_top.platform.py $(KIT_PLATFORM)/gds/sg13g2_stdcell.gds $(conv_top_CELL_GDS)

ifeq ($(LEVEL),conv_top)
$(BUILD)/6_platform.md5: $(conv_top_PLATFORM_INPUTS) FORCE
	@mkdir -p $(@D)/logs
	@md5sum $(conv_top_PLATFORM_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
$(conv_top_PLATFORM)/gds/sg13g2_stdcell.gds: $(BUILD)/6_platform.md5
	$(call logged,$(PYTHON_EXE) flow/conv_top.platform.py $(KIT_PLATFORM) $(conv_top_PLATFORM) $(conv_top_CELL_GDS),6_platform)
$(BUILD)/6_final.md5: $(conv_top_PLATFORM)/gds/sg13g2_stdcell.gds
$(BUILD)/6_final.odb: private export FLOW_PLATFORM = $(abspath $(conv_top_PLATFORM))
endif
