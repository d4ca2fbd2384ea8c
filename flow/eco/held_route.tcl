# ----------------------------------------------------------------------------
# held_route.tcl  Routing of changed nets with every other wire held
# ----------------------------------------------------------------------------

# The router moves the wires of neighbours and clock trunks on a routed
# database, and fixed wires or dont_touch do not stop it. So every net
# outside the list becomes special for the session, its wire copied into
# special boxes, and only the listed nets are routed. The held nets lose
# the copies again before the DEF is written, so that DEF holds the listed
# nets' new wires alone; encode_def_wires reads them into the database
# that the session started from.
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

# Wires of the listed nets read from a DEF of route_listed and encoded into
# the current database, whose nets must have no wire. The router writes
# each piece as a path of its own: points, a via or a patch.
proc encode_def_wires {def names} {
    set block [ord::get_db_block]
    set tech  [[ord::get_db] getTech]
    set wanted [dict create]
    foreach name $names {
        dict set wanted $name 1
    }
    set source [open $def]
    set text [read $source]
    close $source
    if {![regexp -indices -line {^NETS \d+ ;$} $text start] || ![regexp -indices -line {^END NETS$} $text end]} {
        error "$def has no NETS section"
    }
    set body [string range $text [lindex $start 1] [lindex $end 0]]
    set encoded 0
    foreach entry [regexp -all -inline {\n    - [^;]*;} $body] {
        regexp {^\s*- (\S+)} $entry -> name
        set name [string map {\\ {}} $name]
        if {![dict exists $wanted $name]} continue
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net getWire] ne "NULL"} {
            error "net $name is missing or still routed"
        }
        set routing [lindex [regexp -inline {\+ ROUTED (.*);} $entry] 1]
        if {$routing eq ""} {
            error "net $name has no wires in $def"
        }
        set encoder [odb::dbWireEncoder]
        $encoder begin [odb::dbWire_create $net]
        foreach piece [split [string map {" NEW " \x01} " [string trim $routing]"] \x01] {
            set piece [string trim $piece]
            if {$piece eq ""} continue
            set tokens [regexp -all -inline {\S+} $piece]
            set layer [$tech findLayer [lindex $tokens 0]]
            if {$layer eq "NULL"} {
                error "net $name: unknown layer in '$piece'"
            }
            $encoder newPath $layer ROUTED
            set x ""
            set y ""
            set index 1
            while {$index < [llength $tokens]} {
                set token [lindex $tokens $index]
                if {$token eq "("} {
                    lassign [lrange $tokens $index+1 $index+3] px py close
                    if {$close ne ")"} {
                        error "net $name: unparsed point in '$piece'"
                    }
                    if {$px ne "*"} {set x $px}
                    if {$py ne "*"} {set y $py}
                    $encoder addPoint $x $y
                    incr index 4
                } elseif {$token eq "RECT"} {
                    lassign [lrange $tokens $index+1 $index+6] open x1 y1 x2 y2 close
                    if {$open ne "(" || [lindex $tokens $index+6] ne ")"} {
                        error "net $name: unparsed patch in '$piece'"
                    }
                    $encoder addRect $x1 $y1 $x2 $y2
                    incr index 7
                } else {
                    set via [$tech findVia $token]
                    if {$via ne "NULL"} {
                        $encoder addTechVia $via
                    } else {
                        set via [$block findVia $token]
                        if {$via eq "NULL"} {
                            error "net $name: unknown via or token $token in '$piece'"
                        }
                        $encoder addVia $via
                    }
                    incr index
                }
            }
        }
        $encoder end
        dict unset wanted $name
        incr encoded
    }
    if {[dict size $wanted]} {
        error "$def lacks the nets [join [dict keys $wanted] {, }]"
    }
    return $encoded
}
