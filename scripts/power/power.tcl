# ----------------------------------------------------------------------------
# power.tcl  Power of one workload from simulated activity
# ----------------------------------------------------------------------------

# Usage: sta -no_init -exit scripts/power/power.tcl, with POWER_LIBS,
# POWER_NETLISTS, POWER_TOP, POWER_SDC, POWER_SAIF, POWER_SCOPE and
# POWER_SPEFS (pairs of instance path and SPEF, "-" for the top, or empty)
# in the environment. The reports go to standard output.

# ============================================================================
# Design
# ============================================================================

foreach library $env(POWER_LIBS) {
    read_liberty $library
}
foreach netlist $env(POWER_NETLISTS) {
    read_verilog $netlist
}
link_design $env(POWER_TOP)
read_sdc $env(POWER_SDC)

# ============================================================================
# Parasitics
# ============================================================================

foreach {path spef} $env(POWER_SPEFS) {
    if {$path eq "-"} {
        read_spef $spef
    } else {
        read_spef -path $path $spef
    }
}

# ============================================================================
# Activity
# ============================================================================

read_saif -scope $env(POWER_SCOPE) $env(POWER_SAIF)

# ============================================================================
# Reports
# ============================================================================

# Kit memories, by the prefix of their cell names
set memories [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"]

# Drivers of each instance that a SPEF was read for, "-" for the top's own
# cells and ports, then the drivers that no SPEF annotated
puts "== parasitics [expr {[llength $env(POWER_SPEFS)] / 2}]"
if {[llength $env(POWER_SPEFS)] > 0} {
    array set drivers {}
    foreach {path spef} $env(POWER_SPEFS) {
        set drivers($path) 0
    }
    if {[info exists drivers(-)]} {
        incr drivers(-) [llength [get_ports -filter "direction == input"]]
    }
    foreach pin [get_pins -hierarchical -filter "direction == output"] {
        if {[get_property $pin is_hierarchical]} continue
        set name [get_full_name $pin]
        set scope [expr {[regexp {^[^/]+/[^/]+$} $name] ? "-" : [lindex [split $name /] 0]}]
        if {[info exists drivers($scope)]} {
            incr drivers($scope)
        }
    }
    foreach path [lsort [array names drivers]] {
        puts "scope $path $drivers($path)"
    }
    report_parasitic_annotation -report_unannotated
}

puts "== annotation"
report_activity_annotation -report_unannotated

puts "== design"
report_power -digits 6

puts "== memories [llength $memories]"
if {[llength $memories] > 0} {
    report_power -instances $memories -digits 6
}

# Every other leaf cell with its class, then its power. A cell with a clock
# pin is a register, one that drives a clock is part of the clock tree, and
# cells without power pins or logic (fill, decap, taps, diodes) are physical.
set leaves {}
puts "== classes"
foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell is_hierarchical]} continue
    set master [get_property $cell ref_name]
    if {[string match RM_IHPSG13_* $master]} continue
    set class logic
    if {[string match *lgcp* $master]} {
        set class gate
    } elseif {[regexp {_(fill|decap|tap|antenna)} $master]} {
        set class physical
    } else {
        foreach pin [get_pins -of_objects $cell] {
            set direction [get_property $pin direction]
            if {$direction eq "input" && [get_property $pin is_clock]} {
                set class register
                break
            }
            if {$direction eq "output" && [llength [get_property $pin clocks]]} {
                set class tree
                break
            }
        }
    }
    lappend leaves $cell
    puts "[get_full_name $cell] $class"
}

puts "== instances [llength $leaves]"
report_power -instances $leaves -digits 6

puts "== end"
