# ----------------------------------------------------------------------------
# held_route.tcl  Routing of changed nets with every other wire held
# ----------------------------------------------------------------------------

# The router moves the wires of neighbours and clock trunks on a routed
# database, and fixed wires or dont_touch do not stop it. So every net
# outside the list becomes special for the session, its wire copied into
# special boxes, and only the listed nets are routed. The held nets lose
# the copies again before the DEF is written, so that DEF holds the listed
# nets' new wires alone; it is spliced into the full DEF by
# eco/splice_nets.py.
proc hold_nets {names} {
    set routed [dict create]
    foreach name $names {
        dict set routed $name 1
    }
    set held {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [dict exists $routed [$net getName]]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            set special [odb::dbSWire_create $net ROUTED]
            set shapes [odb::dbWireShapeItr]
            $shapes begin $wire
            set shape [odb::dbShape]
            while {[$shapes next $shape]} {
                if {[$shape isVia]} {
                    lassign [$shape getViaXY] x y
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} {
                        set via [$shape getVia]
                    }
                    odb::dbSBox_create $special $via $x $y NONE
                } else {
                    odb::dbSBox_create $special [$shape getTechLayer] \
                        [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
                }
            }
            odb::dbWire_destroy $wire
        }
        $net setSpecial
        lappend held $net
    }
    return $held
}

proc release_nets {held} {
    foreach net $held {
        foreach special [$net getSWires] {
            odb::dbSWire_destroy $special
        }
        $net clearSpecial
    }
}

# Routes the listed nets, which must have no wire, on the layers given, and
# writes the DEF of their wires. Returns the router's violation count.
proc route_listed {names bottom top report def} {
    set block [ord::get_db_block]
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "no net $name to route"
        }
        if {[$net getWire] ne "NULL"} {
            error "net $name still has its old wire"
        }
    }
    set held [hold_nets $names]
    set_routing_layers -signal $bottom-$top -clock $bottom-$top
    global_route
    detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -output_drc $report -verbose 1
    release_nets $held
    if {![file exists $report] || [file size $report]} {
        error "the router left violations in $report"
    }
    foreach name $names {
        if {[[$block findNet $name] getWire] eq "NULL"} {
            error "net $name was not routed"
        }
    }
    write_def $def
    puts "routed [llength $names] nets with [llength $held] nets held"
}
