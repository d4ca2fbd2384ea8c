# ----------------------------------------------------------------------------
# shift_table.tcl  Tables of the scan port timing reports
# ----------------------------------------------------------------------------

# Usage: tclsh scripts/timing/shift_table.tcl PORTS REPORT... with the
# reports of scripts/timing/shift_ports.tcl, one a corner. Writes the
# tables in reStructuredText to standard output.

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

set corners {}
set rows {}
foreach path $reports {
    set sections [read_report $path]
    set corner ""
    foreach fields [dict get $sections session] {
        if {[lindex $fields 0] eq "corner"} {
            set corner [lindex $fields 1]
        }
    }
    if {$corner eq ""} {
        fail "$path: the session section names no corner"
    }
    if {$corner in $corners} {
        fail "$path: corner $corner is given twice"
    }
    lappend corners $corner

    set unannotated ""
    foreach fields [dict get $sections annotation] {
        if {[lindex $fields 0] eq "loaded"} {
            set unannotated [lindex $fields 1]
        }
    }
    if {$unannotated ne "0"} {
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
        dict set rows input [list $port $clock] $corner [list $setup $hold $setup_check $hold_check]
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
        dict set rows output [list $port $clock] $corner [list $late $early]
    }
}

# Every port has a figure, and every row has each corner's
foreach port $ports {
    set found 0
    foreach kind {input output} {
        if {![dict exists $rows $kind]} continue
        foreach key [dict keys [dict get $rows $kind]] {
            if {[lindex $key 0] eq $port} {
                set found 1
            }
        }
    }
    if {!$found} {
        fail "no report times $port"
    }
}
foreach kind {input output} {
    if {![dict exists $rows $kind]} {
        fail "no report has an $kind figure"
    }
    dict for {key by_corner} [dict get $rows $kind] {
        foreach corner $corners {
            if {![dict exists $by_corner $corner]} {
                fail "the $corner report does not time [join $key { on }]"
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
dict for {key by_corner} [dict get $rows input] {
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
dict for {key by_corner} [dict get $rows output] {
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
