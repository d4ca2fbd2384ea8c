# ----------------------------------------------------------------------------
# shift_ports.tcl  Scan port timing of the top in shift mode
# ----------------------------------------------------------------------------

# Usage: sta -no_init -no_splash -exit scripts/timing/shift_ports.tcl from
# the project root, with the SHIFT_* variables that
# scripts/timing/shift_ports.sh sets for one corner.

proc fail {message} {
    puts "SHIFT ERROR $message"
    exit 1
}

foreach name {CORNER NETLIST SPEF LIBS SDC PORTS REPORT} {
    if {![info exists ::env(SHIFT_$name)] || $::env(SHIFT_$name) eq ""} {
        fail "SHIFT_$name is not set"
    }
}
set corner $::env(SHIFT_CORNER)
foreach file [list $::env(SHIFT_NETLIST) $::env(SHIFT_SPEF) $::env(SHIFT_SDC) {*}$::env(SHIFT_LIBS)] {
    if {![file isfile $file]} {
        fail "missing $file"
    }
}

set report [open $::env(SHIFT_REPORT) w]
proc out {args} {
    puts $::report [join $args \t]
}
proc section {name} {
    puts $::report "== $name"
}

# ============================================================================
# Design
# ============================================================================

# With a tile netlist and its SPEF given, the four tiles are timed flat in
# place of the tile's model, which has no arcs from scan_en
set tiles {}
set flat [expr {[info exists ::env(SHIFT_TILE_NETLIST)] && $::env(SHIFT_TILE_NETLIST) ne ""}]
if {$flat} {
    if {![info exists ::env(SHIFT_TILE_SPEF)] || $::env(SHIFT_TILE_SPEF) eq ""} {
        fail "SHIFT_TILE_SPEF is not set"
    }
    foreach file [list $::env(SHIFT_TILE_NETLIST) $::env(SHIFT_TILE_SPEF)] {
        if {![file isfile $file]} {
            fail "missing $file"
        }
    }
    set tiles {u_tile0 u_tile1 u_tile2 u_tile3}
}

foreach lib $::env(SHIFT_LIBS) {
    read_liberty $lib
}
if {$flat} {
    read_verilog $::env(SHIFT_TILE_NETLIST)
}
read_verilog $::env(SHIFT_NETLIST)
link_design conv_top

# Each tile is a linked netlist or the model, as asked
foreach tile {u_tile0 u_tile1 u_tile2 u_tile3} {
    set cell [get_cells -quiet $tile]
    if {[llength $cell] != 1} {
        fail "$tile is not an instance of conv_top"
    }
    set leaves [llength [get_cells -quiet $tile/*]]
    if {$flat && $leaves == 0} {
        fail "$tile holds no cells, so the tile netlist did not link"
    }
    if {!$flat && $leaves != 0} {
        fail "$tile holds cells, so the tile's model did not link"
    }
}

# The top's wires end at the tiles' outlines, and each tile takes its own
proc read_wires {} {
    read_spef $::env(SHIFT_SPEF)
    foreach tile $::tiles {
        read_spef -path $tile $::env(SHIFT_TILE_SPEF)
    }
}
set_operating_conditions -analysis_type on_chip_variation
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1

# ============================================================================
# Constraints
# ============================================================================

# The shift constraints after the clock tree, without their port budgets,
# driving cells, uncertainty and path delay bounds, as the timing models
# are checked. Each port then gets a zero delay on its clock, so that a
# slack gives the port's own setup or hold time at the clock port.
set ::clock_tree_built 1
read_wires
set left_out {set_input_delay set_output_delay set_driving_cell set_clock_uncertainty set_max_delay set_min_delay}
foreach command $left_out {
    rename $command ::kept_$command
    proc $command {args} {}
}
read_sdc $::env(SHIFT_SDC)
foreach command $left_out {
    rename $command {}
    rename ::kept_$command $command
}
set_propagated_clock [all_clocks]

# The output load comes after the wires, which are read again so that the
# load is timed
read_wires

section session
out corner  $corner
out design  [expr {$flat ? "flat" : "views"}]
out netlist $::env(SHIFT_NETLIST)
out spef    $::env(SHIFT_SPEF)
if {$flat} {
    out tile_netlist $::env(SHIFT_TILE_NETLIST)
    out tile_spef    $::env(SHIFT_TILE_SPEF)
}
out sdc     $::env(SHIFT_SDC)
foreach clock [get_clocks *] {
    out clock [get_full_name $clock] [get_property $clock period]
}

# Every driver with a load must have its wires. The unused SRAM outputs
# drive nothing and have none.
with_output_to_variable annotation {
    report_parasitic_annotation -report_unannotated
}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
        || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    fail "cannot read the annotation report"
}
if {$partial > 0} {
    fail "$partial drivers are only partly annotated by $::env(SHIFT_SPEF)"
}
set listed 0
set loaded {}
set inside 0
foreach line [split $annotation \n] {
    if {[regexp {^Found \d+ unannotated drivers} $line]} {
        set inside 1
        continue
    }
    if {[regexp {^Found } $line]} {
        set inside 0
    }
    if {!$inside || ![regexp {^ (\S+)$} $line -> name]} continue
    incr listed
    set pin [get_pins -quiet $name]
    if {[llength $pin]} {
        set net [get_nets -quiet -of_objects $pin]
    } elseif {[llength [get_ports -quiet $name]]} {
        set net [get_nets -quiet $name]
    } else {
        fail "the annotation report names $name, which is neither a pin nor a port"
    }
    if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        lappend loaded $name
    }
}
if {$listed != $unannotated} {
    fail "the annotation report counts $unannotated unannotated drivers and lists $listed"
}
if {[llength $loaded]} {
    fail "[llength $loaded] drivers with a load have no parasitics in $::env(SHIFT_SPEF), such as [lindex $loaded 0]"
}
section annotation
out unannotated $unannotated
out loaded      0

# ============================================================================
# Port timing
# ============================================================================

# The worst path of a search, as its figure, check and endpoint. A path end
# lives only until the next search, so its figures are read at once.
proc worst {figure args} {
    set ends [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} {
        return {none - -}
    }
    set end [lindex $ends 0]
    set value [format %.4f [sta::time_sta_ui [$end $figure]]]
    set check [expr {[$end check_role] eq "NULL" ? "output" : [$end check_role]}]
    return [list $value $check [get_full_name [$end pin]]]
}

# A control port held by case analysis in shift is released for its own
# search alone, and the rest of the mode stays as it is.
proc time_port {name direction} {
    set port [get_ports $name]
    set held [expr {$name in {scan_en test_mode}}]
    if {$held} {
        unset_case_analysis $port
    }
    foreach clock [get_clocks *] {
        set clock_name [get_full_name $clock]
        set period [get_property $clock period]
        if {$direction eq "input"} {
            set_input_delay 0 -clock $clock $port
            lassign [worst slack -from $port -to $clock -path_delay max] setup setup_check setup_end
            lassign [worst slack -from $port -to $clock -path_delay min] hold hold_check hold_end
            unset_input_delay -clock $clock $port
            if {$setup eq "none" && $hold eq "none"} continue
            if {$setup ne "none"} {
                set setup [format %.4f [expr {$period - $setup}]]
            }
            if {$hold ne "none"} {
                set hold [format %.4f [expr {-$hold}]]
            }
            lappend ::inputs [list $name $clock_name $setup $hold $setup_check $hold_check $setup_end $hold_end]
        } else {
            set_output_delay 0 -clock $clock $port
            lassign [worst data_arrival_time -from $clock -to $port -path_delay max] late - -
            lassign [worst data_arrival_time -from $clock -to $port -path_delay min] early - -
            unset_output_delay -clock $clock $port
            if {$late eq "none" && $early eq "none"} continue
            lappend ::outputs [list $name $clock_name $late $early]
        }
    }
    if {$held} {
        set_case_analysis 1 $port
    }
}

set inputs {}
set outputs {}
foreach name $::env(SHIFT_PORTS) {
    set port [get_ports -quiet $name]
    if {![llength $port]} {
        fail "conv_top has no port $name"
    }
    time_port $name [get_property $port direction]
}

section inputs
foreach row $inputs {
    out {*}$row
}
section outputs
foreach row $outputs {
    out {*}$row
}
section end
close $report
puts "SHIFT $corner: [llength $inputs] input and [llength $outputs] output figures in $::env(SHIFT_REPORT)"
