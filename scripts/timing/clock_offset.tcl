# ----------------------------------------------------------------------------
# clock_offset.tcl  Offset allowed between the clk and axil_clk ports
# ----------------------------------------------------------------------------

# Usage: sta -no_init -no_splash -exit scripts/timing/clock_offset.tcl from
# the project root, with OFFSET_CORNER, OFFSET_NETLIST, OFFSET_SPEF,
# OFFSET_LIBS (standard cells, SRAMs and the tile's model of the corner) and
# OFFSET_SDC set, and OFFSET_NETS if wanted. Prints the worst slack of the
# paths between the two clocks and the offset of the axil_clk port edge that
# those paths allow.

proc fail {message} {
    puts "OFFSET ERROR $message"
    exit 1
}

foreach name {CORNER NETLIST SPEF LIBS SDC} {
    if {![info exists ::env(OFFSET_$name)] || $::env(OFFSET_$name) eq ""} {
        fail "OFFSET_$name is not set"
    }
}
set corner $::env(OFFSET_CORNER)
foreach file [list $::env(OFFSET_NETLIST) $::env(OFFSET_SPEF) $::env(OFFSET_SDC) {*}$::env(OFFSET_LIBS)] {
    if {![file isfile $file]} {
        fail "missing $file"
    }
}

# ============================================================================
# Design
# ============================================================================

foreach lib $::env(OFFSET_LIBS) {
    read_liberty $lib
}
read_verilog $::env(OFFSET_NETLIST)
link_design conv_top

# The port budgets ask for the propagated clock arrivals, so the wires are
# read before the constraints and again after them.
set ::clock_tree_built 1
set_operating_conditions -analysis_type on_chip_variation
read_spef $::env(OFFSET_SPEF)
set root [pwd]
source $::env(OFFSET_SDC)
cd $root
set_propagated_clock [all_clocks]
read_spef $::env(OFFSET_SPEF)

with_output_to_variable annotation {
    report_parasitic_annotation -report_unannotated
}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    fail "cannot read the annotation report"
}

# The outputs of spare cells are open and have no wire to annotate
set spares [regexp -all -line {^ +spare_\S*/\S+$} $annotation]
set unannotated [expr {$unannotated - $spares}]
puts "clock offset: $spares open outputs of spare cells (spare_*) have no parasitics, as they must"
if {$unannotated > 100} {
    fail "$unannotated drivers have no parasitics in $::env(OFFSET_SPEF)"
}

# ============================================================================
# Crossing paths
# ============================================================================

# Register to register only, since the ports have budgets of their own. A
# later axil_clk edge at its port adds to the setup slack of clk to
# axil_clk paths and takes from their hold slack, and the reverse for
# axil_clk to clk paths.
proc worst {from to check} {
    set launch  [all_registers -clock [get_clocks $from] -clock_pins]
    set capture [all_registers -clock [get_clocks $to] -data_pins]
    set paths [find_timing_paths -from $launch -to $capture -path_delay $check -group_path_count 1]
    if {![llength $paths]} {
        fail "no $check path from $from to $to"
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    if {![string is double -strict $slack]} {
        fail "the $check path from $from to $to has no slack"
    }
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    puts [format "OFFSET %-5s %-15s %-5s %8.4f  %s -> %s" $::corner "$from>$to" $check $slack $start $end]
    return $slack
}

set up_forward   [worst clk axil_clk max]
set hold_forward [worst clk axil_clk min]
set up_back      [worst axil_clk clk max]
set hold_back    [worst axil_clk clk min]

# The same checks on the crossing paths that start or end at the sinks of
# each net of OFFSET_NETS, such as one clock leaf
if {[info exists ::env(OFFSET_NETS)]} {
    foreach name $::env(OFFSET_NETS) {
        set net [get_nets -quiet $name]
        if {![llength $net]} {
            fail "no net $name"
        }
        set sinks [get_pins -of_objects $net -filter "direction == input"]
        foreach {from to check side} {clk axil_clk max -from clk axil_clk min -from axil_clk clk max -to axil_clk clk min -to} {
            set launch  [all_registers -clock [get_clocks $from] -clock_pins]
            set capture [all_registers -clock [get_clocks $to] -data_pins]
            set ends [lmap pin $sinks {expr {[get_property $pin is_clock] == ($side eq "-from") ? $pin : [continue]}}]
            if {$side eq "-from"} {
                set launch $ends
            } else {
                set capture $ends
            }
            set paths {}
            if {[llength $launch] && [llength $capture]} {
                set paths [find_timing_paths -from $launch -to $capture -path_delay $check -group_path_count 1]
            }
            foreach path $paths {
                puts [format "OFFSET NET %-5s %s %-15s %-5s %8.4f  %s -> %s" $corner $name "$from>$to" $check \
                    [get_property $path slack] [get_full_name [get_property $path startpoint]] \
                    [get_full_name [get_property $path endpoint]]]
            }
        }
    }
}

set later   [expr {min($hold_forward, $up_back)}]
set earlier [expr {min($up_forward, $hold_back)}]
puts [format "OFFSET %-5s axil_clk may arrive %.4f ns later or %.4f ns earlier than clk" $corner $later $earlier]
if {$later < 0 || $earlier < 0} {
    puts "OFFSET FAIL $corner: a crossing path already misses with aligned clocks"
    exit 1
}
puts "OFFSET PASS $corner"
