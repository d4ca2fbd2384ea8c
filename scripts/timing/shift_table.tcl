# ----------------------------------------------------------------------------
# shift_table.tcl  Tables of the scan port timing reports
# ----------------------------------------------------------------------------

# Usage: tclsh scripts/timing/shift_table.tcl PORTS REPORT... with the
# reports of scripts/timing/shift_ports.tcl, one a corner and design.
# Writes the tables in reStructuredText to standard output: the figures
# on the tile's models, then every figure that flat timing moves by more
# than the model check's 5 ps, when flat reports are given.

proc fail {message} {
    puts stderr "SHIFT ERROR $message"
    exit 1
}

if {$argc < 2} {
    puts stderr "usage: tclsh scripts/timing/shift_table.tcl PORTS REPORT..."
    exit 2
}
set ports   [lindex $argv 0]
set reports [lrange $argv 1 end]
set tolerance 0.005

# ============================================================================
# Reports
# ============================================================================

proc number {path text} {
    if {![string is double -strict $text]} {
        fail "$path: '$text' is not a time"
    }
    return $text
}

# Sections of a report as a dict of name and lines, each line a list of
# its tab-separated fields
proc read_report {path} {
    if {![file isfile $path]} {
        fail "missing $path"
    }
    set source [open $path]
    set text [read $source]
    close $source
    set sections {}
    set current ""
    foreach line [split $text \n] {
        if {$line eq ""} continue
        if {[regexp {^== (\S+)$} $line -> name]} {
            if {[dict exists $sections $name]} {
                fail "$path: section '$name' appears twice"
            }
            set current $name
            dict set sections $name {}
        } elseif {$current eq ""} {
            fail "$path: a line before the first section: $line"
        } else {
            dict lappend sections $current [split $line \t]
        }
    }
    foreach name {session annotation inputs outputs end} {
        if {![dict exists $sections $name]} {
            fail "$path: no section '$name'"
        }
    }
    return $sections
}

# A field of a section's key and value lines
proc field {path sections section name} {
    foreach fields [dict get $sections $section] {
        if {[lindex $fields 0] eq $name} {
            return [lindex $fields 1]
        }
    }
    fail "$path: the $section section has no $name line"
}

# rows: design, input or output, port and clock, corner, figures
set corners {}
set designs {}
set design_corners {}
set rows {}
foreach path $reports {
    set sections [read_report $path]
    set corner [field $path $sections session corner]
    set design [field $path $sections session design]
    if {$design ni {views flat}} {
        fail "$path: design '$design' is neither views nor flat"
    }
    if {[dict exists $design_corners $design] && $corner in [dict get $design_corners $design]} {
        fail "$path: the $design reports give corner $corner twice"
    }
    dict lappend design_corners $design $corner
    if {$corner ni $corners} {
        lappend corners $corner
    }
    if {$design ni $designs} {
        lappend designs $design
    }
    if {[field $path $sections annotation loaded] ne "0"} {
        fail "$path: the annotation section does not show every loaded driver annotated"
    }

    foreach fields [dict get $sections inputs] {
        if {[llength $fields] != 8} {
            fail "$path: unreadable input line: [join $fields { }]"
        }
        lassign $fields port clock setup hold setup_check hold_check
        foreach value [list $setup $hold] {
            if {$value ne "none"} {
                number $path $value
            }
        }
        dict set rows $design input [list $port $clock] $corner [list $setup $hold $setup_check $hold_check]
    }
    foreach fields [dict get $sections outputs] {
        if {[llength $fields] != 4} {
            fail "$path: unreadable output line: [join $fields { }]"
        }
        lassign $fields port clock late early
        foreach value [list $late $early] {
            if {$value ne "none"} {
                number $path $value
            }
        }
        dict set rows $design output [list $port $clock] $corner [list $late $early]
    }
}

# Every design has each corner, every port has a figure, and every row
# has each corner's
if {"views" ni $designs} {
    fail "no report is timed on the tile's models"
}
foreach design $designs {
    if {[lsort [dict get $design_corners $design]] ne [lsort $corners]} {
        fail "the $design reports give the corners [dict get $design_corners $design], not $corners"
    }
    foreach port $ports {
        set found 0
        foreach kind {input output} {
            if {![dict exists $rows $design $kind]} continue
            foreach key [dict keys [dict get $rows $design $kind]] {
                if {[lindex $key 0] eq $port} {
                    set found 1
                }
            }
        }
        if {!$found} {
            fail "no $design report times $port"
        }
    }
    foreach kind {input output} {
        if {![dict exists $rows $design $kind]} {
            fail "no $design report has an $kind figure"
        }
        dict for {key by_corner} [dict get $rows $design $kind] {
            foreach corner $corners {
                if {![dict exists $by_corner $corner]} {
                    fail "the $design report of the $corner corner does not time [join $key { on }]"
                }
            }
        }
    }
}

# ============================================================================
# Tables
# ============================================================================

proc figure {value} {
    if {$value eq "none"} {
        return --
    }
    format %.3f $value
}

proc rule {widths} {
    join [lmap width $widths {string repeat = $width}] "  "
}

proc line {widths cells} {
    set text ""
    foreach width $widths cell $cells {
        append text [format "%-*s  " $width $cell]
    }
    string trimright $text
}

# Columns are as wide as their widest cell
proc table {heads body} {
    set widths {}
    foreach cells [concat $heads $body] {
        set column 0
        foreach cell $cells {
            set width [string length $cell]
            if {$column >= [llength $widths]} {
                lappend widths $width
            } elseif {$width > [lindex $widths $column]} {
                lset widths $column $width
            }
            incr column
        }
    }
    set lines [list [rule $widths]]
    foreach cells $heads {
        lappend lines [line $widths $cells]
    }
    lappend lines [rule $widths]
    foreach cells $body {
        lappend lines [line $widths $cells]
    }
    lappend lines [rule $widths]
    join $lines \n
}

# Inputs, with the checks that bound them
set body {}
dict for {key by_corner} [dict get $rows views input] {
    lassign $key port clock
    set checks {}
    set figures {}
    foreach corner $corners {
        lassign [dict get $by_corner $corner] setup hold setup_check hold_check
        lappend figures "[figure $setup], [figure $hold]"
        lappend checks "$setup_check, $hold_check"
    }
    set checks [lsort -unique $checks]
    if {[llength $checks] > 1} {
        fail "$port on $clock ends on other checks at other corners: [join $checks {; }]"
    }
    lappend body [concat [list $port $clock [lindex $checks 0]] $figures]
}
set first  [list Port Clock Checks]
set second [list "" "" ""]
foreach corner $corners {
    lappend first "$corner setup,"
    lappend second "hold (ns)"
}
puts [table [list $first $second] $body]
puts ""

# Outputs
set body {}
dict for {key by_corner} [dict get $rows views output] {
    lassign $key port clock
    set figures {}
    foreach corner $corners {
        lassign [dict get $by_corner $corner] late early
        lappend figures "[figure $late], [figure $early]"
    }
    lappend body [concat [list $port $clock] $figures]
}
set first  [list Port Clock]
set second [list "" ""]
foreach corner $corners {
    lappend first "$corner latest,"
    lappend second "earliest (ns)"
}
puts [table [list $first $second] $body]

# Flat against the models, figure by figure. A figure that only one of
# the two gives counts as moved.
if {"flat" ni $designs} {
    exit 0
}
set names {input {setup hold} output {latest earliest}}
set keys {}
foreach design {views flat} {
    foreach kind {input output} {
        foreach key [dict keys [dict get $rows $design $kind]] {
            if {[list $kind $key] ni $keys} {
                lappend keys [list $kind $key]
            }
        }
    }
}
set body {}
foreach entry $keys {
    lassign $entry kind key
    lassign $key port clock
    foreach name [dict get $names $kind] index {0 1} {
        set moved 0
        set cells [list $port $clock $name]
        foreach corner $corners {
            set values {}
            foreach design {views flat} {
                if {[dict exists $rows $design $kind $key $corner]} {
                    lappend values [lindex [dict get $rows $design $kind $key $corner] $index]
                } else {
                    lappend values none
                }
            }
            lassign $values model flat
            if {$model eq "none" || $flat eq "none"} {
                if {$model ne $flat} {
                    set moved 1
                }
            } elseif {abs($flat - $model) > $tolerance + 1e-9} {
                set moved 1
            }
            lappend cells "[figure $model], [figure $flat]"
        }
        if {$moved} {
            lappend body $cells
        }
    }
}
puts ""
if {![llength $body]} {
    puts "Flat timing moves no figure by more than [expr {round($tolerance * 1000)}] ps."
    exit 0
}
set first  [list Port Clock Figure]
set second [list "" "" ""]
foreach corner $corners {
    lappend first "$corner models,"
    lappend second "flat (ns)"
}
puts [table [list $first $second] $body]
