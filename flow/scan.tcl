# ----------------------------------------------------------------------------
# scan.tcl  Clock gates at the clock entry, scan chain stitching
# ----------------------------------------------------------------------------

source flow/common.tcl
source flow/backend.tcl

load_stage 4_3_detail
read_constraints
source $platform/setRC.tcl
set_dont_use $flow(dont_use)

set block [ord::get_db_block]
set db    [ord::get_db]
set core  [$block getCoreArea]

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
# Clock gates at the clock entry
# ============================================================================

# Each gate whose enable comes straight from a flop is placed near the clock
# port with that flop beside it. The gate then sees less clock latency than
# the flops behind it, and the enable path keeps the whole period less the
# gated subtree's delay.
proc row_orient {y} {
    foreach row [[ord::get_db_block] getRows] {
        if {[[$row getBBox] yMin] == $y} {
            return [$row getOrient]
        }
    }
    error "no row starts at [microns $y] um"
}

if {$flow(entry_gates)} {
    set pairs {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $flow(clock_gate)} continue
        set driver [driver_of [[$inst findITerm $flow(clock_gate_enable)] getNet]]
        if {$driver ne "NULL" && [is_flop [$driver getInst]]} {
            lappend pairs [list $inst [$driver getInst]]
        }
    }
    set pairs [lsort -command {apply {{a b} {string compare [[lindex $a 0] getName] [[lindex $b 0] getName]}}} $pairs]

    lassign [port_location $flow(clock_port)] entry_x entry_y
    set site     [[lindex [$block getRows] 0] getSite]
    set row_h    [$site getHeight]
    set site_w   [$site getWidth]
    set columns  $flow(gate_columns)
    set rows     [expr {([llength $pairs] + $columns - 1) / $columns}]
    set first_y  [expr {$entry_y - $rows * $row_h / 2}]
    set first_y  [expr {[$core yMin] + (($first_y - [$core yMin]) / $row_h) * $row_h}]
    set east_x   [expr {[$core xMax] - [ord::microns_to_dbu $flow(gate_offset)]}]
    set east_x   [expr {[$core xMin] + (($east_x - [$core xMin]) / $site_w) * $site_w}]

    set index 0
    foreach pair $pairs {
        lassign $pair gate flop
        set y [expr {$first_y + ($index / $columns) * $row_h}]
        if {$index % $columns == 0} {
            set row_x $east_x
        }
        set row_x [expr {$row_x - [[$gate getMaster] getWidth] - [[$flop getMaster] getWidth]}]
        set x $row_x
        set orient [row_orient $y]
        foreach inst [list $flop $gate] {
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            set x [expr {$x + [[$inst getMaster] getWidth]}]
        }
        incr index
    }
    detailed_placement
    foreach pair $pairs {
        foreach inst $pair {
            $inst setPlacementStatus PLACED
        }
    }
    puts "gates: [llength $pairs] clock gates and their enable flops in $rows rows beside the clock port"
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
        error "[$inst getName] is clocked from none of $flow(scan_clocks)"
    }
    dict set domain $inst [dict get $domain_of_net [$net getName]]
    lappend flops $inst
}

# ============================================================================
# Tile chains
# ============================================================================

# Where the level holds tiles, chain 2t+h enters tile t's chain h straight
# from its port, as the RTL wires it, and leaves at the tile's scan_out[h].
# The level's own part of the chain starts there.
set chain_count [llength $flow(scan_inputs)]
set exits {}
if {[llength $flow(scan_tiles)]} {
    if {$chain_count != 2 * [llength $flow(scan_tiles)]} {
        error "$chain_count scan inputs for the two chains of [llength $flow(scan_tiles)] tiles"
    }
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
        set scan_input [lindex $flow(scan_inputs) $chain]
        if {$inverted || [llength $port] != 1 || [[lindex $port 0] getName] ne $scan_input} {
            error "[$tile getName]/scan_in\[$half\] is not fed from $scan_input"
        }
        lappend exits [$tile findITerm "scan_out\[$half\]"]
    }
}

# ============================================================================
# Chain order
# ============================================================================

# Without tiles, the flops are split at the median height into equal chains,
# chain 0 to the south. Each chain leaves its scan input near the east edge,
# runs out to the far edge through the east half of its flops in bands, and
# returns through the west half, so it ends near the ports as it began.
proc serpentine {flops split band_h outward} {
    set bands {}
    foreach inst $flops {
        lassign [location $inst] x y
        set band [expr {abs($y - $split) / $band_h}]
        dict lappend bands $band [list $x $inst]
    }
    set order [lsort -integer [dict keys $bands]]
    if {!$outward} {
        set order [lreverse $order]
    }
    set count [llength $order]
    set chain {}
    for {set index 0} {$index < $count} {incr index} {
        set band [dict get $bands [lindex $order $index]]
        # Outward bands start at the east edge. Inward bands are turned so
        # that the last one runs east.
        set east_first [expr {$outward ? ($index % 2 == 0) : (($count - 1 - $index) % 2 == 1)}]
        set sorted [lsort -integer -index 0 -decreasing $band]
        if {!$east_first} {
            set sorted [lreverse $sorted]
        }
        foreach item $sorted {
            lappend chain [lindex $item 1]
        }
    }
    return $chain
}

# Behind tiles, each share runs from the tile exit to the nearest flop, and
# on to the nearest one left, one domain after the other, so that a chain
# changes clock at most once.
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

set chains {}
if {![llength $exits]} {
    set by_height [lsort -integer -index 1 [lmap inst $flops {list $inst [lindex [location $inst] 1]}]]
    set length [expr {[llength $flops] / $chain_count}]
    set band_h [ord::microns_to_dbu $flow(scan_band)]
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set last [expr {$chain == $chain_count - 1 ? [llength $by_height] - 1 : ($chain + 1) * $length - 1}]
        set members [lmap item [lrange $by_height [expr {$chain * $length}] $last] {lindex $item 0}]
        set split [lindex [location [lindex $members [expr {$chain == 0 ? "end" : 0}]]] 1]
        set by_x [lsort -integer -index 1 [lmap inst $members {list $inst [lindex [location $inst] 0]}]]
        set half [expr {[llength $by_x] / 2}]
        set west [lmap item [lrange $by_x 0 [expr {$half - 1}]] {lindex $item 0}]
        set east [lmap item [lrange $by_x $half end] {lindex $item 0}]
        lappend chains [concat [serpentine $east $split $band_h 1] [serpentine $west $split $band_h 0]]
    }
} else {
    # The flops are split into equal shares, west and east of the median for
    # the west and east tiles, and each half into bands by height, one for
    # each chain of that half, taken in the order of the tile exits from
    # north to south.
    set by_x [lsort -integer -index 1 [lmap inst $flops {list $inst [lindex [location $inst] 0]}]]
    set half_count [expr {[llength $by_x] / 2}]
    set halves [list \
        [lmap item [lrange $by_x 0 [expr {$half_count - 1}]] {lindex $item 0}] \
        [lmap item [lrange $by_x $half_count end] {lindex $item 0}]]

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

    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set here [iterm_location [lindex $exits $chain]]
        set order {}
        foreach clock $flow(scan_clocks) {
            set share [lmap inst [dict get $members $chain] {
                if {[dict get $domain $inst] ne $clock} continue
                set inst
            }]
            if {![llength $share]} continue
            set share [keep_synchronizers [nearest_order $share $here]]
            set here [location [lindex $share end]]
            lappend order {*}$share
        }
        lappend chains $order
    }
}

# ============================================================================
# Stitching
# ============================================================================

set input_buffer [$db findMaster $flow(scan_input_buffer)]
set latch_master [$db findMaster $flow(lockup_latch)]
set tie_master   [$db findMaster $flow(tie_high)]
set latches 0

# A lockup latch, open while its clock is low, holds the bit launched by
# the element before it for half a cycle, so the next flop may be clocked
# later than that element. One follows each tile exit and each change of
# clock along a chain.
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
    set members [lindex $chains $chain]
    set input   [lindex $flow(scan_inputs) $chain]

    # Chain start: a tile exit, which runs on the first clock, or the scan
    # input through a buffer beside its pin
    if {[llength $exits]} {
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
        set clock [lindex $flow(scan_clocks) 0]
        set here  [iterm_location $exit]
        set start "$input through [$tile getName]"
        set latch_next 1
    } else {
        set port_net [[$block findBTerm $input] getNet]
        set buffer [odb::dbInst_create $block $input_buffer scan_input_buffer_$chain]
        set previous [odb::dbNet_create $block scan_input_$chain]
        [$buffer findITerm A] connect $port_net
        [$buffer findITerm X] connect $previous
        set here [port_location $input]
        $buffer setLocation [expr {[$core xMax] - [$input_buffer getWidth]}] [lindex $here 1]
        $buffer setPlacementStatus PLACED
        set clock [dict get $domain [lindex $members 0]]
        set start $input
        set latch_next 0
    }

    set wire 0
    set longest 0
    set chain_latches 0
    foreach inst $members {
        if {$latch_next || [dict get $domain $inst] ne $clock} {
            set previous [add_latch $clock $previous $here]
            puts $order "$chain scan_lockup_[expr {$latches - 1}]"
            incr chain_latches
            set latch_next 0
        }
        set clock [dict get $domain $inst]
        set scd [$inst findITerm SCD]
        $scd disconnect
        $scd connect $previous
        set previous [[$inst findITerm Q] getNet]
        set xy [location $inst]
        set hop [distance $here $xy]
        incr wire $hop
        set longest [expr {max($longest, $hop)}]
        set here $xy
        puts $order "$chain [$inst getName]"
    }

    # The port buffer takes the last flop in place of the tie
    set port [lindex $flow(scan_outputs) $chain]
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

    set line [format "chain %d: %s to %s, %d flops at this level, %d lockup latches, %.0f um between neighbours, longest step %.0f um" \
        $chain $start $port [llength $members] $chain_latches [microns $wire] [microns [expr {max($longest, $hop)}]]]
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
foreach port $flow(scan_outputs) {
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

foreach control $flow(scan_free_controls) {
    unset_case_analysis [get_ports $control]
}
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

# The scan enable reaches every SCE pin, and the scan enable pin of every
# tile, which bears the port's name, through buffers and inverter pairs, no
# net above the fanout limit.
set enable_pins [list SCE $flow(scan_enable)]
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
        if {$pin in $enable_pins && !$inverted} {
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
    foreach pin $enable_pins {
        if {[$inst findITerm $pin] ne "NULL"} {
            incr expected
            break
        }
    }
}
if {$sce_pins != $expected} {
    error "scan enable reaches $sce_pins of $expected SCE and tile pins"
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
