# ----------------------------------------------------------------------------
# conv_top.macros.tcl  Tile and SRAM placement of the top
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_w  [expr {[$core dx] / double($dbu)}]
set core_h  [expr {[$core dy] / double($dbu)}]

# One instance by master and by the unit path in its name. The separators
# between the path's parts differ between netlist writers, so any run of
# non-word characters matches them.
proc find_macro {master path} {
    set pattern "^[join [split $path .] {(?:\W|_)+}]\$"
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [regexp $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "expected one $master named like $path, found [llength $found]"
    }
    return [lindex $found 0]
}

proc master_size {inst} {
    set master [$inst getMaster]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

# Lower-left corner in um from the core origin, snapped down to the site and
# row grid so that every macro edge falls on a row boundary.
proc put {inst x y orient} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set core  [$block getCoreArea]
    set x [expr {floor($x / 0.48 + 1e-6) * 0.48 + [$core xMin] / double($dbu)}]
    set y [expr {floor($y / 3.78 + 1e-6) * 3.78 + [$core yMin] / double($dbu)}]
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
}

# ============================================================================
# Instances
# ============================================================================

set wide_master  RM_IHPSG13_1P_512x64_c2_bm_bist
set window_master RM_IHPSG13_1P_512x32_c2_bm_bist

for {set m 0} {$m < 8} {incr m} {
    set weight($m) [find_macro $wide_master u_weight_feeder.g_macro.$m.u_sram.u_macro]
}
for {set m 0} {$m < 3} {incr m} {
    set psum($m) [find_macro $wide_master u_psum_path.g_macro.$m.u_sram.u_macro]
}
for {set s 0} {$s < 2} {incr s} {
    set window($s) [find_macro $window_master u_act_feeder.g_macro.$s.u_sram.u_macro]
}
set gate  [find_macro RM_IHPSG13_1P_64x64_c2_bm_bist  u_chan_sched.u_sram.u_macro]
set param [find_macro RM_IHPSG13_1P_256x48_c2_bm_bist u_requantizer.u_param_sram.u_macro]
set pool  [find_macro RM_IHPSG13_2P_256x32_c2_bm_bist u_requantizer.u_pool_sram.u_macro]
for {set t 0} {$t < 4} {incr t} {
    set tile($t) [find_macro conv_tile u_tile$t]
}

# ============================================================================
# Dimensions
# ============================================================================

# Every SRAM has its pins on the bottom edge of its own frame. R90 turns
# them to the east, R270 to the west and MX to the north.
lassign [master_size $weight(0)] wide_w   wide_h
lassign [master_size $window(0)] window_w window_h
lassign [master_size $gate]      gate_w   gate_h
lassign [master_size $param]     param_w  param_h
lassign [master_size $pool]      pool_w   pool_h
lassign [master_size $tile(0)]   tile_w   tile_h

# Rotated sizes
set column_w $wide_h
set column_h $wide_w
set band_w   [expr {max($param_h, $pool_h)}]

# Margins
set halo         $flow(macro_halo)
set tile_channel $flow(tile_channel)
set back_gap     [expr {2 * $halo}]
set row_gap      [expr {2 * $halo}]
set io_strip     $flow(io_strip)
set band_channel $flow(band_channel)
set east_margin  $flow(east_margin)

# The west, center and east spine channels share what is left of the width
set fixed [expr {$io_strip + $band_w + $band_channel + 2 * $tile_w \
                 + 4 * $column_w + 2 * $back_gap + $east_margin}]
set channel [expr {($core_w - $fixed) / 3.0}]
if {$channel < 100.0} {
    error "spine channels of [format %.1f $channel] um leave no room for the capture registers"
}

# ============================================================================
# Tile pin side
# ============================================================================

# Tile 0 must face the spine with its pin edge. Pins on the west edge of the
# tile's own frame need MY for tiles 0 and 2, and R0 for tiles 1 and 3.
set pin_x {}
foreach mterm [[$tile(0) getMaster] getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    set box [$mterm getBBox]
    lappend pin_x [expr {[$box xMin] + [$box xMax]}]
}
set pin_mean [expr {[tcl::mathop::+ {*}$pin_x] / double([llength $pin_x])}]
if {$pin_mean > [[$tile(0) getMaster] getWidth]} {
    set west_orient R0
    set east_orient MY
} else {
    set west_orient MY
    set east_orient R0
}

# ============================================================================
# Spine and tiles
# ============================================================================

set mid_y   [expr {$core_h / 2.0}]
set lower_y [expr {floor(($mid_y - $tile_channel / 2.0 - $tile_h) / 3.78) * 3.78}]
set upper_y [expr {ceil(($lower_y + $tile_h + $tile_channel) / 3.78 - 1e-6) * 3.78}]
set upper_column_y [expr {$mid_y + $tile_channel / 2.0}]
set lower_column_y [expr {$mid_y - $tile_channel / 2.0 - $column_h}]

set tile_west_x [expr {$io_strip + $band_w + $band_channel}]
set column_a_x  [expr {$tile_west_x + $tile_w + $channel}]
set column_b_x  [expr {$column_a_x + $column_w + $back_gap}]
set column_c_x  [expr {$column_b_x + $column_w + $channel}]
set column_d_x  [expr {$column_c_x + $column_w + $back_gap}]
set tile_east_x [expr {$column_d_x + $column_w + $channel}]
set spine_x     [expr {($column_b_x + $column_w + $column_c_x) / 2.0}]

put $tile(0) $tile_west_x $upper_y $west_orient
put $tile(2) $tile_west_x $lower_y $west_orient
put $tile(1) $tile_east_x $upper_y $east_orient
put $tile(3) $tile_east_x $lower_y $east_orient

# Rows widen the channel between the tiles by up to one row height
set tile_gap [expr {([[$tile(0) getBBox] yMin] - [[$tile(2) getBBox] yMax]) / double($dbu)}]
if {$tile_gap > 25.0} {
    error "the channel between tiles 0 and 2 is [format %.2f $tile_gap] um, over 25 um"
}

# Near macros 2t face their tile across the side channels, far macros 2t+1
# face each other across the center channel.
put $weight(0) $column_a_x $upper_column_y R270
put $weight(4) $column_a_x $lower_column_y R270
put $weight(1) $column_b_x $upper_column_y R90
put $weight(5) $column_b_x $lower_column_y R90
put $weight(3) $column_c_x $upper_column_y R270
put $weight(7) $column_c_x $lower_column_y R270
put $weight(2) $column_d_x $upper_column_y R90
put $weight(6) $column_d_x $lower_column_y R90

# ============================================================================
# North and south rows
# ============================================================================

# Partial sums along the north edge, pins south
set row_w [expr {3 * $wide_w + 2 * $row_gap}]
set x [expr {$spine_x - $row_w / 2.0}]
for {set m 0} {$m < 3} {incr m} {
    put $psum($m) $x [expr {$core_h - $wide_h}] R0
    set x [expr {$x + $wide_w + $row_gap}]
}

# Windows and gate bits along the south edge, pins north
set row_w [expr {2 * $window_w + $gate_w + 2 * $row_gap}]
set x [expr {$spine_x - $row_w / 2.0}]
put $window(0) $x 0.0 MX
set x [expr {$x + $window_w + $row_gap}]
put $window(1) $x 0.0 MX
set x [expr {$x + $window_w + $row_gap}]
put $gate $x 0.0 MX

# ============================================================================
# West band
# ============================================================================

# Parameters at the north end beside the requantizer, pooled sums below,
# both with their pins east. The band stops one halo short of the core edge
# so that the grid's top straps can still drop vias onto the macro's top.
set band_x   [expr {$io_strip + $band_w}]
set param_y  [expr {$core_h - $halo - $param_w}]
set pool_y   [expr {$param_y - $row_gap - $pool_w}]
put $param [expr {$band_x - $param_h}] $param_y R90
put $pool  [expr {$band_x - $pool_h}]  $pool_y  R90

# ============================================================================
# Keep-outs
# ============================================================================

# A hard keep-out of one halo around every macro, which also closes the
# plain channel between tiles 0 and 2 (1 and 3) and the gaps between macro
# backs. The rows under macros and halos go too, so no rail runs there.
set macros {}
foreach inst [$block getInsts] {
    if {[$inst isBlock]} {
        lappend macros $inst
    }
}
foreach inst $macros {
    set box [$inst getBBox]
    lappend flow(keepouts) [list \
        [expr {max([$box xMin] / double($dbu) - $halo, $core_x0)}] \
        [expr {max([$box yMin] / double($dbu) - $halo, $core_y0)}] \
        [expr {min([$box xMax] / double($dbu) + $halo, $core_x0 + $core_w)}] \
        [expr {min([$box yMax] / double($dbu) + $halo, $core_y0 + $core_h)}]]
}
cut_rows -halo_width_x $halo -halo_width_y $halo

# ============================================================================
# Report
# ============================================================================

puts [format "spine channels %.1f um, spine center x %.1f um" $channel [expr {$spine_x + $core_x0}]]
foreach inst $macros {
    set box [$inst getBBox]
    puts [format "%-48s %-6s %9.2f %9.2f %9.2f %9.2f" [$inst getName] [$inst getOrient] \
              [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
              [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
