# ----------------------------------------------------------------------------
# pin_antenna.tcl  Antenna areas of a block's pins for its abstract
# ----------------------------------------------------------------------------

# Usage: ROUTER scripts/views/pin_antenna.tcl from the project root, with
# ANTENNA_DB (routed database), ANTENNA_CELL_LEFS (LEFs of every cell, macro
# and block placed in it), ANTENNA_ABSTRACT (the flow's abstract) and
# ANTENNA_OUTPUT in the environment. Exits 1 on an input it cannot read, a
# placed pin without antenna values or an abstract that does not match the
# database.

proc fail {message} {
    puts "PIN ANTENNA ERROR $message"
    exit 1
}

foreach name {DB CELL_LEFS ABSTRACT OUTPUT} {
    if {![info exists ::env(ANTENNA_$name)] || $::env(ANTENNA_$name) eq ""} {
        fail "ANTENNA_$name is not set"
    }
}
foreach file [concat $::env(ANTENNA_DB) $::env(ANTENNA_CELL_LEFS) $::env(ANTENNA_ABSTRACT)] {
    if {![file readable $file]} {
        fail "missing $file"
    }
}

# ============================================================================
# Cell values
# ============================================================================

# {cell/pin {gate AREA diff AREA}} from the LEF text. A pin with values on
# several layers keeps the largest, which is the area joined once all of the
# cell's layers are built.
proc read_cell_antennas {files} {
    set values {}
    foreach file $files {
        set source [open $file]
        set cell ""
        set pin  ""
        while {[gets $source line] >= 0} {
            set words [regexp -all -inline {\S+} $line]
            switch -- [lindex $words 0] {
                MACRO {
                    set cell [lindex $words 1]
                }
                PIN {
                    set pin [lindex $words 1]
                }
                ANTENNAGATEAREA - ANTENNADIFFAREA {
                    if {$cell eq "" || $pin eq ""} continue
                    set area [lindex $words 1]
                    if {![string is double -strict $area]} {
                        close $source
                        fail "$file: cannot read '[string trim $line]'"
                    }
                    set kind [expr {[lindex $words 0] eq "ANTENNAGATEAREA" ? "gate" : "diff"}]
                    if {![dict exists $values $cell/$pin]} {
                        dict set values $cell/$pin {gate 0.0 diff 0.0}
                    }
                    set old [dict get $values $cell/$pin $kind]
                    dict set values $cell/$pin $kind [expr {max($old, $area)}]
                }
                END {
                    if {[lindex $words 1] eq $pin} {
                        set pin ""
                    } elseif {[lindex $words 1] eq $cell} {
                        set cell ""
                    }
                }
            }
        }
        close $source
    }
    return $values
}

set cell_values [read_cell_antennas $::env(ANTENNA_CELL_LEFS)]

# ============================================================================
# Pin sums
# ============================================================================

read_db $::env(ANTENNA_DB)
set block [ord::get_db_block]
set level [$block getName]

# Each cell pin on a block pin's net adds its gate area (inputs) or its
# diffusion area (drivers and antenna diodes). A placed pin that the LEFs
# give neither is an error, since the sum would then be too small.
set sums        {}
set supplies    {}
set missing     {}
set unconnected {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        lappend supplies [$bterm getName]
        continue
    }
    set name  [$bterm getName]
    set net   [$bterm getNet]
    set gate  0.0
    set diff  0.0
    set pins  0
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
            if {![dict exists $cell_values $key]} {
                lappend missing $key
                continue
            }
            set gate [expr {$gate + [dict get $cell_values $key gate]}]
            set diff [expr {$diff + [dict get $cell_values $key diff]}]
            incr pins
        }
    }
    if {!$pins} {
        lappend unconnected $name
    }
    dict set sums $name [list $gate $diff]
}
if {[llength $missing]} {
    set missing [lsort -unique $missing]
    fail "[llength $missing] placed pins have no antenna values in $::env(ANTENNA_CELL_LEFS): [join [lrange $missing 0 9] {, }]"
}

# ============================================================================
# Abstract
# ============================================================================

# Checks or completes one PIN block. Where the flow gives antenna areas,
# their largest must equal this block's sums, and the flow's statements
# stay, since they also give the layer at which each area is joined. Where
# it gives none, the sums are written on the layer of the pin's shapes.
proc complete_pin {name lines} {
    global sums
    if {![dict exists $sums $name]} {
        fail "$::env(ANTENNA_ABSTRACT): pin $name is not a signal pin of the database"
    }
    lassign [dict get $sums $name] gate diff
    set flow_gate 0.0
    set flow_diff 0.0
    set layer ""
    set port  -1
    set index 0
    foreach line $lines {
        set words [regexp -all -inline {\S+} $line]
        set first [lindex $words 0]
        if {$first in {ANTENNAGATEAREA ANTENNADIFFAREA} && ![string is double -strict [lindex $words 1]]} {
            fail "$::env(ANTENNA_ABSTRACT): cannot read '[string trim $line]' of pin $name"
        }
        switch -- $first {
            ANTENNAGATEAREA {
                set flow_gate [expr {max($flow_gate, [lindex $words 1])}]
            }
            ANTENNADIFFAREA {
                set flow_diff [expr {max($flow_diff, [lindex $words 1])}]
            }
            PORT {
                if {$port < 0} {
                    set port $index
                }
            }
            LAYER {
                if {$port >= 0 && $layer eq ""} {
                    set layer [string trimright [lindex $words 1] ";"]
                }
            }
        }
        incr index
    }
    if {$layer eq ""} {
        fail "$::env(ANTENNA_ABSTRACT): pin $name has no shape"
    }

    set added {}
    foreach {kind flow_area area statement} [list gate $flow_gate $gate ANTENNAGATEAREA diff $flow_diff $diff ANTENNADIFFAREA] {
        if {$flow_area == 0 && $area > 0} {
            if {$kind eq "gate"} {
                lappend added "    ANTENNAMODEL OXIDE1 ;"
            }
            lappend added [format "    %s %.6f LAYER %s ;" $statement $area $layer]
            dict incr ::counts written
        } elseif {abs($flow_area - $area) > 0.0005} {
            fail [format "pin %s: the flow's abstract gives a %s area of %.4f um2, the database sums to %.4f um2" \
                $name $kind $flow_area $area]
        } elseif {$area > 0} {
            dict incr ::counts kept
        }
    }
    lappend ::seen $name
    linsert $lines $port {*}$added
}

set source [open $::env(ANTENNA_ABSTRACT)]
set lines [split [read -nonewline $source] \n]
close $source

set counts {kept 0 written 0}
set seen   {}
set output {}
set pin    ""
set buffer {}
set macros {}
foreach line $lines {
    set words [regexp -all -inline {\S+} $line]
    if {$pin ne ""} {
        if {[lindex $words 0] eq "END" && [lindex $words 1] eq $pin} {
            lappend output {*}[complete_pin $pin $buffer] $line
            set pin ""
        } else {
            lappend buffer $line
        }
        continue
    }
    switch -- [lindex $words 0] {
        MACRO {
            lappend macros [lindex $words 1]
        }
        PIN {
            if {[lindex $words 1] ni $supplies} {
                set pin [lindex $words 1]
                set buffer {}
            }
        }
    }
    lappend output $line
}
if {$macros ne [list $level]} {
    fail "$::env(ANTENNA_ABSTRACT) holds [join $macros {, }], not $level alone"
}
set absent {}
foreach name [dict keys $sums] {
    if {$name ni $seen} {
        lappend absent $name
    }
}
if {[llength $absent]} {
    fail "$::env(ANTENNA_ABSTRACT) lacks [llength $absent] pins of the database: [join [lrange $absent 0 9] {, }]"
}

set target [open $::env(ANTENNA_OUTPUT) w]
puts $target "# antenna areas checked and completed from $::env(ANTENNA_DB) by scripts/views/pin_antenna.tcl"
puts $target [join $output \n]
close $target

puts "$level: [llength $seen] signal pins, [dict get $counts kept] areas as the flow gave them,\
    [dict get $counts written] added from the database"
if {[llength $unconnected]} {
    puts "$level: no cell inside on [join $unconnected {, }]"
}
puts "PIN ANTENNA $level: $::env(ANTENNA_OUTPUT)"
