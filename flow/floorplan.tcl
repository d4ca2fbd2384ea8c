# ----------------------------------------------------------------------------
# floorplan.tcl  Die, rows, tracks, scan flops and pins
# ----------------------------------------------------------------------------

source flow/common.tcl

read_views
read_verilog $build/1_synth.v
link_design $top

# ============================================================================
# Die and rows
# ============================================================================

lassign $flow(core_margin) margin_x margin_y
set die_width  [expr {$flow(core_width) + 2 * $margin_x}]
set die_height [expr {$flow(core_height) + 2 * $margin_y}]

initialize_floorplan \
    -site      CoreSite \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y \
                     [expr {$margin_x + $flow(core_width)}] \
                     [expr {$margin_y + $flow(core_height)}]]

lassign $flow(track_pitch) pitch_x pitch_y
foreach layer $flow(track_layers) {
    make_tracks $layer -x_offset 0 -x_pitch $pitch_x -y_offset 0 -y_pitch $pitch_y
}
set_routing_layers -signal [join $flow(signal_layers) -] -clock [join $flow(signal_layers) -]

set block [ord::get_db_block]
set db    [ord::get_db]

# ============================================================================
# Macros
# ============================================================================

foreach script [lsort [array names flow -glob place_script*]] {
    source $flow($script)
}

foreach box $flow(keepouts) {
    odb::dbBlockage_create $block {*}[lmap value $box {ord::microns_to_dbu $value}]
}

# ============================================================================
# Scan flops
# ============================================================================

# A flop and its scan twin differ in two pins, so the flop is replaced by a
# new instance of the same name rather than swapped in place.
set scan_net [[$block findBTerm $flow(scan_enable)] getNet]
set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $flow(scan_twins) $master]} continue

    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
    odb::dbInst_destroy $inst

    set twin [$db findMaster [dict get $flow(scan_twins) $master]]
    set inst [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$inst findITerm $pin] connect $net
        }
    }
    [$inst findITerm SCE] connect $scan_net
    [$inst findITerm SCD] connect [dict get $nets Q]
    incr swapped
}
puts "scan: $swapped flops replaced by their scan twins"

read_constraints

# ============================================================================
# Pins
# ============================================================================

# Bus ranges in the settings are opened into bits, in ascending order.
proc expand_ports {names} {
    set ports {}
    foreach name $names {
        if {[regexp {^(.+)\[(\d+):(\d+)\]$} $name -> bus high low]} {
            for {set bit $low} {$bit <= $high} {incr bit} {
                lappend ports "$bus\[$bit\]"
            }
        } else {
            lappend ports $name
        }
    }
    return $ports
}

set die    [$block getDieArea]
set core   [$block getCoreArea]
set bands  [llength $flow(pin_bands)]
set placed {}

# Bands run along the core's side of the pin edge; pins in a band are spread
# evenly and put on the nearest track.
if {$flow(pin_edge) in {east west}} {
    set start  [ord::dbu_to_microns [$core yMin]]
    set length [ord::dbu_to_microns [$core dy]]
    set step   $pitch_y
    set edge   [ord::dbu_to_microns [expr {$flow(pin_edge) eq "east" ? [$die xMax] : [$die xMin]}]]
} else {
    set start  [ord::dbu_to_microns [$core xMin]]
    set length [ord::dbu_to_microns [$core dx]]
    set step   $pitch_x
    set edge   [ord::dbu_to_microns [expr {$flow(pin_edge) eq "north" ? [$die yMax] : [$die yMin]}]]
}
set band_length [expr {$length / $bands}]

for {set band 0} {$band < $bands} {incr band} {
    set ports [expand_ports [lindex $flow(pin_bands) $band]]
    set count [llength $ports]
    set space [expr {$band_length / $count}]
    for {set index 0} {$index < $count} {incr index} {
        set port     [lindex $ports $index]
        set along    [expr {$start + $band * $band_length + ($index + 0.5) * $space}]
        set along    [expr {round($along / $step) * $step}]
        set location [expr {$flow(pin_edge) in {east west} ? [list $edge $along] : [list $along $edge]}]
        place_pin -pin_name $port -layer $flow(pin_layer) -location $location -force_to_die_boundary
        lappend placed $port
    }
}

set missing {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getName] ni $placed} {
        lappend missing [$bterm getName]
    }
}
if {[llength $missing]} {
    error "ports without a place in the pin plan: $missing"
}
if {[llength $placed] != [llength [lsort -unique $placed]]} {
    error "the pin plan names a port twice"
}
puts "pins: [llength $placed] placed in $bands bands on the $flow(pin_edge) edge"

# ============================================================================
# Checks and checkpoint
# ============================================================================

patch 2_floorplan
check_macros
checkpoint 2_floorplan
