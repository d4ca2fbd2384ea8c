# ----------------------------------------------------------------------------
# pdn.tcl  Supply connections and power grid
# ----------------------------------------------------------------------------

source flow/common.tcl

load_stage 2_floorplan

set block [ord::get_db_block]

# ============================================================================
# Supply connections
# ============================================================================

lassign $flow(supply_nets) power ground
add_global_connection -net $power  -pin_pattern {^VDD$} -power
add_global_connection -net $ground -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power $power -ground $ground

# ============================================================================
# Grid
# ============================================================================

if {[info exists flow(grid_script)]} {
    source $flow(grid_script)
} else {
    # Rails and stripes are both horizontal, so the grid generator would join
    # them with one via array over the whole length of each rail, closing
    # Metal2 to Metal4 above every rail. Its arrays are replaced below by
    # single stacks at a fixed pitch.
    set row [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]
    define_pdn_grid -name core -voltage_domains CORE -pins $flow(stripe_layer)
    add_pdn_stripe -grid core -layer Metal1 -width $flow(rail_width) -followpins
    add_pdn_stripe -grid core -layer $flow(stripe_layer) -width $flow(stripe_width) \
        -pitch [expr {2 * $row}] -spacing [expr {$row - $flow(stripe_width)}]
    add_pdn_connect -grid core -layers [list Metal1 $flow(stripe_layer)]

    # Sign-off checks each supply net as one piece, so one pair of straps
    # near the west edge, away from the pins, joins the stripes of each net.
    add_pdn_stripe -grid core -layer $flow(join_layer) -width $flow(join_width) \
        -spacing $flow(join_width) -offset $flow(join_width) \
        -pitch [ord::dbu_to_microns [[$block getCoreArea] dx]] -number_of_straps 1
    add_pdn_connect -grid core -layers [list Metal1 $flow(join_layer)]
    add_pdn_connect -grid core -layers [list $flow(join_layer) $flow(stripe_layer)]
    pdngen

    # One single-cut via a level. A metal between two cuts gets the same pad
    # from both vias, long along the layer's direction, so the stack is one
    # rectangle a layer and each pad meets the minimum area. The Metal1 pad
    # stays inside the rail.
    set tech [ord::get_db_tech]
    lassign $flow(stack_pad) pad_width pad_length
    set cut   [ord::microns_to_dbu $flow(stack_cut)]
    set short [expr {([ord::microns_to_dbu $pad_width] - $cut) / 2}]
    set long  [expr {([ord::microns_to_dbu $pad_length] - $cut) / 2}]
    lassign [lmap value $flow(rail_enclosure) {ord::microns_to_dbu $value}] rail_x rail_y
    set vias {}
    foreach layer $flow(stack_cuts) {
        set cut_layer [$tech findLayer $layer]
        set bottom    [$cut_layer getLowerLayer]
        set top       [$cut_layer getUpperLayer]
        set params    [odb::dbViaParams]
        $params setCutLayer    $cut_layer
        $params setBottomLayer $bottom
        $params setTopLayer    $top
        $params setXCutSize    $cut
        $params setYCutSize    $cut
        $params setNumCutRows  1
        $params setNumCutCols  1
        foreach side {Bottom Top} metal [list $bottom $top] {
            if {[$metal getName] eq "Metal1"} {
                lassign [list $rail_x $rail_y] x y
            } elseif {[$metal getDirection] eq "HORIZONTAL"} {
                lassign [list $long $short] x y
            } else {
                lassign [list $short $long] x y
            }
            $params setX${side}Enclosure $x
            $params setY${side}Enclosure $y
        }
        set via [odb::dbVia_create $block stack_$layer]
        $via setViaParams $params
        lappend vias $via
    }

    set pitch [ord::microns_to_dbu $flow(stack_pitch)]
    set core  [$block getCoreArea]
    set stacks 0
    foreach net $flow(supply_nets) {
        foreach swire [[$block findNet $net] getSWires] {
            set rails   {}
            set stripes {}
            foreach box [$swire getWires] {
                if {[$box isVia] && [$box getDX] > $pitch} {
                    odb::dbSBox_destroy $box
                } elseif {[$box isVia]} {
                    continue
                } elseif {[[$box getTechLayer] getName] eq "Metal1"} {
                    lappend rails $box
                } elseif {[[$box getTechLayer] getName] eq $flow(stripe_layer)} {
                    lappend stripes [$box yCenter]
                }
            }
            # Stacks start half a pitch in from the core edge and sit on
            # Metal2 and Metal4 tracks.
            foreach rail $rails {
                set y [$rail yCenter]
                if {$y ni $stripes} {
                    error "the $net rail at [ord::dbu_to_microns $y] um has no $net stripe over it"
                }
                for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
                    foreach via $vias {
                        odb::dbSBox_create $swire $via $x $y STRIPE
                    }
                    incr stacks
                }
            }
        }
    }
    puts "grid: $stacks via stacks, one every $flow(stack_pitch) um along each rail"
}

# ============================================================================
# Checks and checkpoint
# ============================================================================

patch 3_pdn
check_supplies -floorplanning
checkpoint 3_pdn
