# ----------------------------------------------------------------------------
# slack.tcl  Corner comparison and final judgement of the timing sessions
# ----------------------------------------------------------------------------

# Usage: tclsh eco/kit_closure/slack.tcl compare FOLDER SESSION
#        tclsh eco/kit_closure/slack.tcl judge FOLDER SESSION START MARGIN
# compare holds the four-corner session SESSION to the one-corner sessions
# SESSION_CORNER. judge holds the final SESSION to the margin and to the
# start's session START.

proc fail {message} {
    puts "KIT TIMING FAIL $message"
    exit 1
}

proc read_slack {file} {
    if {![file exists $file]} {
        fail "missing $file"
    }
    set source [open $file]
    set figures [dict create]
    foreach line [split [string trim [read $source]] \n] {
        if {[llength $line] != 4 || [lindex $line 1] ni {max min}
                || ![string is double -strict [lindex $line 2]] || ![string is double -strict [lindex $line 3]]} {
            fail "unparsed line in $file: $line"
        }
        lassign $line corner side wns tns
        dict set figures $corner $side [list $wns $tns]
    }
    close $source
    if {![dict size $figures]} {
        fail "$file holds no figures"
    }
    return $figures
}

proc read_lines {file} {
    if {![file exists $file]} {
        fail "missing $file"
    }
    set source [open $file]
    set lines [split [string trim [read $source]] \n]
    close $source
    lmap line $lines {if {$line eq ""} continue; set line}
}

lassign $argv action folder session
set figures [read_slack $folder/$session.slack]

# ============================================================================
# Corners alone
# ============================================================================

# A corner loaded with three others must time as it does alone, to 1 ps.
# The port budgets count from the register whose clock arrival is nearest
# the mean at every loaded corner, so with four corners another register
# can be taken, which moved setup at the fast corners by 0.5 ps.
if {$action eq "compare"} {
    set differ {}
    dict for {corner sides} $figures {
        set alone [read_slack $folder/${session}_$corner.slack]
        if {[dict keys $alone] ne [list $corner]} {
            fail "$folder/${session}_$corner.slack times [join [dict keys $alone] {, }], not $corner alone"
        }
        foreach side {max min} {
            set together [lindex [dict get $sides $side] 0]
            set single   [lindex [dict get $alone $corner $side] 0]
            puts [format "%-14s %s  four corners %+.4f  alone %+.4f" $corner $side $together $single]
            if {abs($together - $single) > 0.001} {
                lappend differ "$corner $side ($together against $single alone)"
            }
        }
    }
    if {[llength $differ]} {
        fail "$session: corners time otherwise with the others loaded: [join $differ {; }]"
    }
    puts "KIT TIMING PASS $session: every corner as alone"
    exit 0
}

# ============================================================================
# Final judgement
# ============================================================================

if {$action ne "judge" || [llength $argv] != 5} {
    fail "usage: slack.tcl compare FOLDER SESSION, or judge FOLDER SESSION START MARGIN"
}
lassign [lrange $argv 3 4] start margin
set before [read_slack $folder/$start.slack]
set faults {}

# Every endpoint at or above the margin at the kit's slow corner
set ends [read_lines $folder/$session.endpoints]
foreach line $ends {
    lappend faults "endpoint under $margin ns: [lindex $line 0] at [lindex $line 2] ns on the kit's views"
}
set kit_slow [lindex [dict get $figures kit_slow max] 0]
if {$kit_slow < $margin} {
    lappend faults "setup at kit_slow is $kit_slow ns, under $margin ns"
}

# No negative setup and positive hold at every corner of both sets
dict for {corner sides} $figures {
    if {![dict exists $before $corner]} {
        fail "$start has no figures of $corner"
    }
    lassign [dict get $sides max] setup
    lassign [dict get $sides min] hold
    puts [format "%-14s setup %+.4f (start %+.4f)  hold %+.4f (start %+.4f)" $corner \
        $setup [lindex [dict get $before $corner max] 0] $hold [lindex [dict get $before $corner min] 0]]
    if {$setup < 0} {
        lappend faults "setup at $corner is $setup ns"
    }
    if {$hold <= 0} {
        lappend faults "hold at $corner is $hold ns"
    }
}

# No pin over a slew, capacitance or fanout limit that kept it in the start
set old [read_lines $folder/$start.electrical]
foreach item [read_lines $folder/$session.electrical] {
    if {$item ni $old} {
        lappend faults "new electrical violator: $item"
    }
}

if {[llength $faults]} {
    fail "$session: [join $faults {; }]"
}
puts "KIT TIMING PASS $session: every endpoint at or above $margin ns at kit_slow"
