# ----------------------------------------------------------------------------
# scan_chains.tcl  Scan chains traced against a chain list
# ----------------------------------------------------------------------------

# A chain list holds one element a line as "CHAIN NAME", in chain order: a
# tile exit (INSTANCE/PIN), a lockup latch or a flop. Each chain of the open
# block is traced from its start through scan data pins, lockup latches and
# the buffers, delay cells and inverter pairs between them to its scan
# output, and must hold the listed elements in the listed order. A chain
# that starts at a tile exit is traced from that pin, any other from the
# level's scan input. The traced chains are written to traced_file in the
# same form, and one line for each chain is returned.
proc trace_scan_chains {listed traced_file} {
    global flow
    set block [ord::get_db_block]

    # Listed chains
    set expected [dict create]
    set source [open $listed]
    while {[gets $source line] >= 0} {
        if {![regexp {^(\d+) (\S+)$} $line -> chain element]} {
            close $source
            error "unparsed line in $listed: $line"
        }
        dict lappend expected $chain $element
    }
    close $source
    set numbers {}
    for {set chain 0} {$chain < [llength $flow(scan_outputs)]} {incr chain} {
        lappend numbers $chain
    }
    if {[lsort -integer [dict keys $expected]] ne $numbers} {
        error "$listed lists chains [lsort -integer [dict keys $expected]], where the level has [llength $numbers]"
    }

    # Chains on the block
    set traced_chains [dict create]
    set lines {}
    dict for {chain members} $expected {
        set output [lindex $flow(scan_outputs) $chain]
        set first  [lindex $members 0]
        if {[string first / $first] >= 0} {
            lassign [split $first /] name pin
            set inst [$block findInst $name]
            if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
                error "chain $chain starts at $first, which the block lacks"
            }
            set net [[$inst findITerm $pin] getNet]
            set traced [list $first]
        } else {
            set net [[$block findBTerm [lindex $flow(scan_inputs) $chain]] getNet]
            set traced {}
        }

        # The scan elements that a net reaches, each with its polarity
        while {1} {
            set queue [list [list $net 0]]
            set found {}
            while {[llength $queue]} {
                set queue [lassign $queue entry]
                lassign $entry step inverted
                if {$step eq "NULL"} continue
                foreach bterm [$step getBTerms] {
                    if {[$bterm getName] eq $output} {
                        lappend found [list port $bterm $inverted]
                    }
                }
                foreach iterm [$step getITerms] {
                    if {[$iterm isOutputSignal]} continue
                    set inst   [$iterm getInst]
                    set master [[$inst getMaster] getName]
                    set pin    [[$iterm getMTerm] getName]
                    if {$pin eq "SCD" || ($master eq $flow(lockup_latch) && $pin eq "D")} {
                        lappend found [list inst $inst $inverted]
                    } elseif {[regexp {^sg13g2_(buf_|dlygate|inv_)} $master -> kind]} {
                        set out [[$inst findITerm [expr {$kind eq "inv_" ? "Y" : "X"}]] getNet]
                        lappend queue [list $out [expr {$kind eq "inv_" ? !$inverted : $inverted}]]
                    }
                }
            }
            if {[llength $found] != 1 || [lindex $found 0 2]} {
                error "chain $chain: [$net getName] reaches [llength $found] scan elements, or an inverted one"
            }
            lassign [lindex $found 0] kind element
            if {$kind eq "port"} break
            lappend traced [$element getName]
            if {[llength $traced] > [llength $members]} break
            set net [[$element findITerm Q] getNet]
        }
        if {$traced ne $members} {
            error "chain $chain traces [llength $traced] elements that differ from the [llength $members] of $listed"
        }
        dict set traced_chains $chain $traced
        lappend lines "chain $chain: [llength $traced] elements traced to $output"
    }

    set file [open $traced_file w]
    dict for {chain members} $traced_chains {
        foreach element $members {
            puts $file "$chain $element"
        }
    }
    close $file
    return $lines
}
