# ----------------------------------------------------------------------------
# conv_top.scan.tcl  Scan chains of the top through the tiles
# ----------------------------------------------------------------------------

source flow/common.tcl
source flow/backend.tcl
source flow/corners.tcl

load_stage 4_3_detail
read_level_constraints
source $platform/setRC.tcl
set_dont_use $flow(dont_use)

set block [ord::get_db_block]
set db    [ord::get_db]

proc microns {value} {
    ord::dbu_to_microns $value
}

proc location {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc iterm_location {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc port_location {port} {
    set box [lindex [[lindex [[[ord::get_db_block] findBTerm $port] getBPins] 0] getBoxes] 0]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc is_flop {inst} {
    string match $::flow(scan_flops) [[$inst getMaster] getName]
}

# ============================================================================
# Clock domains
# ============================================================================

# Every flop must hang on one clock port through buffers, inverters and
# gates only. Its domain is that port.
set domain_of_net [dict create]
foreach port $flow(scan_clocks) {
    set nets [list [[$block findBTerm $port] getNet]]
    while {[llength $nets]} {
        set net  [lindex $nets 0]
        set nets [lrange $nets 1 end]
        dict set domain_of_net [$net getName] $port
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {$master eq $flow(clock_gate) || [string match sg13g2_buf_* $master]
                    || [string match sg13g2_inv_* $master]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"
                            && ![dict exists $domain_of_net [[$out getNet] getName]]} {
                        lappend nets [$out getNet]
                    }
                }
            }
        }
    }
}

set flops {}
set domain [dict create]
foreach inst [$block getInsts] {
    if {![is_flop $inst]} continue
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL" || ![dict exists $domain_of_net [$net getName]]} {
        error "[$inst getName] is clocked from neither of $flow(scan_clocks)"
    }
    dict set domain $inst [dict get $domain_of_net [$net getName]]
    lappend flops $inst
}

# ============================================================================
# Tile chains
# ============================================================================

# Chain 2t+h enters tile t's chain h straight from its port, as the RTL
# wires it, and leaves at the tile's scan_out[h].
set chain_count [expr {2 * [llength $flow(scan_tiles)]}]
set exits {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set tile [$block findInst [lindex $flow(scan_tiles) [expr {$chain / 2}]]]
    set half [expr {$chain % 2}]
    set entry [$tile findITerm "scan_in\[$half\]"]
    set net [$entry getNet]
    set driver [driver_of $net]
    set inverted 0
    while {$driver ne "NULL" && [regexp {^sg13g2_(buf|inv)_} [[[$driver getInst] getMaster] getName] -> kind]} {
        set inverted [expr {$inverted ^ ($kind eq "inv")}]
        set net [[[$driver getInst] findITerm A] getNet]
        set driver [driver_of $net]
    }
    set port [$net getBTerms]
    if {$inverted || [llength $port] != 1 || [[lindex $port 0] getName] ne "scan_in\[$chain\]"} {
        error "[$tile getName]/scan_in\[$half\] is not fed from scan_in\[$chain\]"
    }
    lappend exits [$tile findITerm "scan_out\[$half\]"]
}

# ============================================================================
# Chain members
# ============================================================================

# The top's flops are split into equal shares, west and east of the median
# for the west and east tiles, and each half into four bands by height, one
# for each chain of that half, taken in the order of the tile exits from
# north to south.
set by_x [lsort -integer -index 1 [lmap inst $flops {list $inst [lindex [location $inst] 0]}]]
set half_count [expr {[llength $by_x] / 2}]
set halves [list \
    [lmap item [lrange $by_x 0 [expr {$half_count - 1}]] {lindex $item 0}] \
    [lmap item [lrange $by_x $half_count end] {lindex $item 0}]]

set core   [$block getCoreArea]
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
set members [dict create]
foreach side {0 1} {
    set side_chains {}
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set exit_xy [iterm_location [lindex $exits $chain]]
        set east [expr {[lindex $exit_xy 0] > $middle}]
        if {$east == $side} {
            lappend side_chains [list $chain [lindex $exit_xy 1]]
        }
    }
    set side_chains [lmap item [lsort -integer -decreasing -index 1 $side_chains] {lindex $item 0}]
    set side_flops [lsort -integer -decreasing -index 1 \
        [lmap inst [lindex $halves $side] {list $inst [lindex [location $inst] 1]}]]
    set count [llength $side_chains]
    set total [llength $side_flops]
    for {set index 0} {$index < $count} {incr index} {
        set first [expr {$index * $total / $count}]
        set last  [expr {($index + 1) * $total / $count - 1}]
        dict set members [lindex $side_chains $index] \
            [lmap item [lrange $side_flops $first $last] {lindex $item 0}]
    }
}

# ============================================================================
# Chain order
# ============================================================================

# Each share runs from the tile exit to the nearest flop, and on to the
# nearest one left, one domain after the other, so that a chain changes
# clock at most once.
proc nearest_order {insts start} {
    set left [lmap inst $insts {list $inst [location $inst]}]
    set order {}
    set here $start
    while {[llength $left]} {
        set best 0
        set best_distance [distance $here [lindex $left 0 1]]
        for {set index 1} {$index < [llength $left]} {incr index} {
            set step [distance $here [lindex $left $index 1]]
            if {$step < $best_distance} {
                set best $index
                set best_distance $step
            }
        }
        lappend order [lindex $left $best 0]
        set here [lindex $left $best 1]
        set left [lreplace $left $best $best]
    }
    return $order
}

# A synchronizer's second stage follows its first, so that the first stage
# feeds nothing but the second.
proc keep_synchronizers {order} {
    foreach pair $::flow(synchronizers) {
        lassign $pair first second
        set names [lmap inst $order {$inst getName}]
        set from [lsearch -regexp $names "^[string map {. \\.} $first]\\W"]
        set to   [lsearch -regexp $names "^[string map {. \\.} $second]\\W"]
        if {$from < 0 || $to < 0} continue
        set moved [lindex $order $to]
        set order [lreplace $order $to $to]
        if {$to < $from} {
            incr from -1
        }
        set order [linsert $order [expr {$from + 1}] $moved]
    }
    return $order
}

set segments [dict create]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set here [iterm_location [lindex $exits $chain]]
    set chain_segments {}
    foreach clock $flow(scan_clocks) {
        set share [lmap inst [dict get $members $chain] {
            if {[dict get $domain $inst] ne $clock} continue
            set inst
        }]
        if {![llength $share]} continue
        set order [keep_synchronizers [nearest_order $share $here]]
        set here [location [lindex $order end]]
        lappend chain_segments [list $clock $order]
    }
    dict set segments $chain $chain_segments
}

# ============================================================================
# Stitching
# ============================================================================

set latch_master [$db findMaster $flow(lockup_latch)]
set tie_master   [$db findMaster $flow(tie_high)]
set latches 0

# A lockup latch, open while its clock is low, holds the bit launched by
# the element before it for half a cycle, so the next flop may be clocked
# later than that element.
proc add_latch {clock data location} {
    global block latch_master tie_master latches
    set name scan_lockup_$latches
    set latch [odb::dbInst_create $block $latch_master $name]
    set tie   [odb::dbInst_create $block $tie_master ${name}_tie]
    set high  [odb::dbNet_create $block ${name}_high]
    set out   [odb::dbNet_create $block ${name}_q]
    [$tie findITerm L_HI] connect $high
    [$latch findITerm RESET_B] connect $high
    [$latch findITerm GATE_N] connect [[$block findBTerm $clock] getNet]
    [$latch findITerm D] connect $data
    [$latch findITerm Q] connect $out
    lassign $location x y
    foreach inst [list $latch $tie] {
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
    incr latches
    return $out
}

set reports [open $build/reports/5_1_scan.txt w]
set order   [open $build/5_1_scan.chains w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set exit [lindex $exits $chain]
    set tile [$exit getInst]
    set old  [$exit getNet]
    if {$old ne "NULL"} {
        if {[llength [$old getITerms]] > 1 || [llength [$old getBTerms]]} {
            error "[$tile getName]/[[$exit getMTerm] getName] already drives [$old getName]"
        }
        $exit disconnect
        odb::dbNet_destroy $old
    }
    set previous [odb::dbNet_create $block scan_tile_out_$chain]
    $exit connect $previous
    puts $order "$chain [$tile getName]/[[$exit getMTerm] getName]"

    # The tile's chains run on clk, like the first segment of every chain
    set clock [lindex $flow(scan_clocks) 0]
    set here  [iterm_location $exit]
    set wire  0
    set longest 0
    set count 0
    set chain_latches 0
    foreach segment [dict get $segments $chain] {
        lassign $segment segment_clock insts
        if {$chain_latches == 0 || $segment_clock ne $clock} {
            set previous [add_latch $clock $previous $here]
            puts $order "$chain scan_lockup_[expr {$latches - 1}]"
            incr chain_latches
        }
        set clock $segment_clock
        foreach inst $insts {
            set scd [$inst findITerm SCD]
            $scd disconnect
            $scd connect $previous
            set previous [[$inst findITerm Q] getNet]
            set xy [location $inst]
            set hop [distance $here $xy]
            incr wire $hop
            set longest [expr {max($longest, $hop)}]
            set here $xy
            incr count
            puts $order "$chain [$inst getName]"
        }
    }

    # The port buffer takes the last flop in place of the tie
    set port "scan_out\[$chain\]"
    set out_driver [driver_of [[$block findBTerm $port] getNet]]
    set tie_input [[$out_driver getInst] findITerm A]
    set tie_net [$tie_input getNet]
    $tie_input disconnect
    $tie_input connect $previous
    if {[llength [$tie_net getITerms]] == 1} {
        set tie [[driver_of $tie_net] getInst]
        odb::dbNet_destroy $tie_net
        odb::dbInst_destroy $tie
    }
    set hop [distance $here [port_location $port]]
    incr wire $hop

    set line [format "chain %d: scan_in\[%d\] through %s to %s, %d top flops, %d lockup latches, %.0f um between neighbours, longest step %.0f um" \
        $chain $chain [$tile getName] $port $count $chain_latches [microns $wire] [microns [expr {max($longest, $hop)}]]]
    puts $line
    puts $reports $line
}
close $order

# ============================================================================
# Chain checks
# ============================================================================

# Every flop is on a chain, and no chain ends on a synchronizer's first stage
set stitched 0
foreach inst $flops {
    set scd_net [[$inst findITerm SCD] getNet]
    if {$scd_net ne [[$inst findITerm Q] getNet]} {
        incr stitched
    }
}
if {$stitched != [llength $flops]} {
    error "[expr {[llength $flops] - $stitched}] of [llength $flops] flops are on no chain"
}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set port "scan_out\[$chain\]"
    set driver [[driver_of [[$block findBTerm $port] getNet]] getInst]
    set last [[driver_of [[$driver findITerm A] getNet]] getInst]
    foreach pair $flow(synchronizers) {
        if {[regexp "^[string map {. \\.} [lindex $pair 0]]\\W" [$last getName]]} {
            error "$port ends on the synchronizer stage [$last getName]"
        }
    }
}

# ============================================================================
# Repair
# ============================================================================

# Repair leaves nets under case analysis alone. The inverted test_mode
# reaches SRAM enables across the die and had a slew of 2.5 ns, so its case
# is lifted for this repair.
unset_case_analysis [get_ports test_mode]
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

# The scan enable reaches every SCE pin through buffers and inverter pairs,
# no net above the fanout limit.
set enable_nets [list [list [[$block findBTerm $flow(scan_enable)] getNet] 0]]
set sce_pins 0
set widest 0
while {[llength $enable_nets]} {
    lassign [lindex $enable_nets 0] net inverted
    set enable_nets [lrange $enable_nets 1 end]
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        incr loads
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin    [[$iterm getMTerm] getName]
        if {$pin in {SCE scan_en} && !$inverted} {
            incr sce_pins
        } elseif {[string match sg13g2_buf_* $master]} {
            lappend enable_nets [list [[$inst findITerm X] getNet] $inverted]
        } elseif {[string match sg13g2_inv_* $master]} {
            lappend enable_nets [list [[$inst findITerm Y] getNet] [expr {!$inverted}]]
        } else {
            error "scan enable reaches [$inst getName]/$pin"
        }
    }
    set widest [expr {max($widest, $loads)}]
}
set expected 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SCE] ne "NULL" || [$inst findITerm scan_en] ne "NULL"} {
        incr expected
    }
}
if {$sce_pins != $expected} {
    error "scan enable reaches $sce_pins of $expected SCE pins"
}
if {$widest > $flow(max_fanout)} {
    error "a scan enable net drives $widest pins"
}
set line "scan enable: $sce_pins SCE and tile pins, at most $widest loads a net; $latches lockup latches"
puts $line
puts $reports $line
close $reports

# ============================================================================
# Checks and checkpoint
# ============================================================================

patch 5_1_scan
check_macros
checkpoint 5_1_scan
write_verilog $build/5_1_scan.v
