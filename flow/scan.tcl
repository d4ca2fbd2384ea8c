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

proc microns {value} {
    ord::dbu_to_microns $value
}

proc pin_center {port} {
    set box [lindex [[lindex [[[ord::get_db_block] findBTerm $port] getBPins] 0] getBoxes] 0]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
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
set pairs {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $flow(clock_gate)} continue
    set driver [driver_of [[$inst findITerm $flow(clock_gate_enable)] getNet]]
    if {$driver ne "NULL" && [is_flop [$driver getInst]]} {
        lappend pairs [list $inst [$driver getInst]]
    }
}
set pairs [lsort -command {apply {{a b} {string compare [[lindex $a 0] getName] [[lindex $b 0] getName]}}} $pairs]

lassign [pin_center $flow(clock_port)] entry_x entry_y
set core     [$block getCoreArea]
set row      [[lindex [$block getRows] 0] getSite]
set row_h    [$row getHeight]
set site_w   [$row getWidth]
set columns  $flow(gate_columns)
set rows     [expr {([llength $pairs] + $columns - 1) / $columns}]
set first_y  [expr {$entry_y - $rows * $row_h / 2}]
set first_y  [expr {[$core yMin] + (($first_y - [$core yMin]) / $row_h) * $row_h}]
set east_x   [expr {[$core xMax] - [ord::microns_to_dbu $flow(gate_offset)]}]
set east_x   [expr {[$core xMin] + (($east_x - [$core xMin]) / $site_w) * $site_w}]

proc row_orient {y} {
    foreach row [[ord::get_db_block] getRows] {
        if {[[$row getBBox] yMin] == $y} {
            return [$row getOrient]
        }
    }
    error "no row starts at [microns $y] um"
}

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

# ============================================================================
# Clock check
# ============================================================================

# Every flop must hang on the clock port through buffers and gates only,
# since the chains carry no lockup latches.
set clock_nets [list [[$block findBTerm $flow(clock_port)] getNet]]
set reached {}
while {[llength $clock_nets]} {
    set net [lindex $clock_nets 0]
    set clock_nets [lrange $clock_nets 1 end]
    dict set reached [$net getName] 1
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {$master eq $flow(clock_gate) || [string match sg13g2_buf_* $master]
                || [string match sg13g2_inv_* $master]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"
                        && ![dict exists $reached [[$out getNet] getName]]} {
                    lappend clock_nets [$out getNet]
                }
            }
        }
    }
}

set flops {}
foreach inst [$block getInsts] {
    if {![is_flop $inst]} continue
    if {![dict exists $reached [[[$inst findITerm CLK] getNet] getName]]} {
        error "[$inst getName] is clocked from outside $flow(clock_port) and would need a lockup latch"
    }
    lappend flops $inst
}

# ============================================================================
# Chain order
# ============================================================================

# The flops are split at the median height into equal chains, chain 0 to the
# south. Each chain leaves its scan input near the east edge, runs out to the
# far edge through the east half of its flops in bands, and returns through
# the west half, so it ends near the ports as it began.
proc location {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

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

set chain_count [llength $flow(scan_inputs)]
set by_height [lsort -integer -index 1 [lmap inst $flops {list $inst [lindex [location $inst] 1]}]]
set length [expr {[llength $flops] / $chain_count}]
set band_h [ord::microns_to_dbu $flow(scan_band)]
set chains {}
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

# ============================================================================
# Stitching
# ============================================================================

set input_buffer [$db findMaster $flow(scan_input_buffer)]
set reports [open $build/reports/5_1_scan.txt w]
set order   [open $build/5_1_scan.chains w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set members [lindex $chains $chain]

    # Scan input through a buffer beside its pin
    set port [lindex $flow(scan_inputs) $chain]
    set port_net [[$block findBTerm $port] getNet]
    set buffer [odb::dbInst_create $block $input_buffer scan_input_buffer_$chain]
    set buffered [odb::dbNet_create $block scan_input_$chain]
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm X] connect $buffered
    lassign [pin_center $port] pin_x pin_y
    $buffer setLocation [expr {[$core xMax] - [$input_buffer getWidth]}] $pin_y
    $buffer setPlacementStatus PLACED

    set previous $buffered
    set wire 0
    set longest 0
    set last_xy [pin_center $port]
    foreach inst $members {
        set scd [$inst findITerm SCD]
        $scd disconnect
        $scd connect $previous
        set previous [[$inst findITerm Q] getNet]
        set xy [location $inst]
        set hop [expr {abs([lindex $xy 0] - [lindex $last_xy 0]) + abs([lindex $xy 1] - [lindex $last_xy 1])}]
        incr wire $hop
        set longest [expr {max($longest, $hop)}]
        set last_xy $xy
        puts $order "$chain [$inst getName]"
    }

    # Scan output: the port buffer takes the last flop in place of the tie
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
    set hop [expr {abs([lindex [pin_center $port] 0] - [lindex $last_xy 0]) + abs([lindex [pin_center $port] 1] - [lindex $last_xy 1])}]
    incr wire $hop

    set line [format "chain %d: %s to %s, %d flops, %.0f um between neighbours, longest step %.0f um" \
        $chain [lindex $flow(scan_inputs) $chain] $port [llength $members] [microns $wire] [microns [expr {max($longest, $hop)}]]]
    puts $line
    puts $reports $line
}
close $order

# ============================================================================
# Repair
# ============================================================================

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
        if {$pin eq "SCE" && !$inverted} {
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
    if {[$inst findITerm SCE] ne "NULL"} {
        incr expected
    }
}
if {$sce_pins != $expected} {
    error "scan enable reaches $sce_pins of $expected SCE pins"
}
if {$widest > $flow(max_fanout)} {
    error "a scan enable net drives $widest pins"
}
set line "scan enable: $sce_pins SCE pins, at most $widest loads a net"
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
