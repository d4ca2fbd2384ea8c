# ----------------------------------------------------------------------------
# common.tcl  Settings, views and checks shared by the stages
# ----------------------------------------------------------------------------

set level    $::env(FLOW_LEVEL)
set top      $::env(FLOW_TOP)
set build    $::env(FLOW_BUILD)
set platform $::env(FLOW_PLATFORM)

set_thread_count $::env(FLOW_THREADS)

source flow/$level.tcl

# Options that the placer's and router's own commands add, if they have any
set hooks(global_placement) {}
set hooks(clock_tree)       {}
if {[info exists ::env(FLOW_HOOKS)] && $::env(FLOW_HOOKS) ne ""} {
    source $::env(FLOW_HOOKS)
}

# A test case may edit the design after a stage's own work and before its
# checks, in every stage or in the one it names.
proc patch {stage} {
    if {![info exists ::env(FLOW_PATCH)] || $::env(FLOW_PATCH) eq ""} {
        return
    }
    if {[info exists ::env(FLOW_PATCH_STAGE)] && $::env(FLOW_PATCH_STAGE) ni [list "" $stage]} {
        return
    }
    uplevel #0 [list source $::env(FLOW_PATCH)]
}

# ============================================================================
# Views
# ============================================================================

proc read_views {} {
    global platform
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $platform/lef/sg13g2_stdcell.lef
    foreach lef $::env(FLOW_EXTRA_LEFS) {
        read_lef $lef
    }
    read_timing_views
}

proc read_timing_views {} {
    global platform
    read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    foreach lib $::env(FLOW_EXTRA_LIBS) {
        read_liberty $lib
    }
}

proc load_stage {stage} {
    read_timing_views
    read_db $::build/$stage.odb
}

proc checkpoint {stage} {
    write_db  $::build/$stage.odb
    write_def $::build/$stage.def
}

# ============================================================================
# Extraction
# ============================================================================

# The extraction reaches the timer through a SPEF. Sign-off's corner
# parasitics are its typical extraction with the capacitance scaled, and
# each corner named here reads the SPEF alike.
set corner_capacitance {slow 1.12 typ 1.0 fast 0.88}

proc read_extraction {name corners} {
    set typical $::build/$name.typical.spef
    extract_parasitics -ext_model_file $::platform/IHP_rcx_patterns.rules
    write_spef $typical
    foreach corner $corners {
        set spef $::build/$name.$corner.spef
        set source [open $typical]
        set target [open $spef w]
        while {[gets $source line] >= 0} {
            if {$line eq "*C_UNIT 1 PF"} {
                set line "*C_UNIT [dict get $::corner_capacitance $corner] PF"
            }
            puts $target $line
        }
        close $source
        close $target
        if {[llength $corners] > 1} {
            read_spef -corner $corner $spef
        } else {
            read_spef $spef
        }
    }
}

# ============================================================================
# Constraints
# ============================================================================

# Every query in the SDC must find something. The queries are wrapped while
# the file is read, and an empty answer without -quiet stops the stage.
proc read_constraints {} {
    set ::empty_queries {}
    set queries {get_ports get_pins get_cells get_nets get_clocks}
    foreach query $queries {
        rename $query ::unguarded_$query
        proc $query {args} [string map [list QUERY $query] {
            set found [::unguarded_QUERY {*}$args]
            if {![llength $found] && "-quiet" ni $args} {
                lappend ::empty_queries "QUERY $args"
            }
            return $found
        }]
    }
    read_sdc $::env(FLOW_SDC)
    foreach query $queries {
        rename $query {}
        rename ::unguarded_$query $query
    }
    if {[llength $::empty_queries]} {
        error "constraints that match nothing: [join $::empty_queries {; }]"
    }

    # check_setup answers 0 when it finds a port without a delay, an
    # unclocked register or a loop.
    set clean [check_setup -verbose -no_input_delay -no_output_delay -multiple_clock \
        -no_clock -loops -generated_clocks -clock_gating]

    # Once the port budgets count from a reference pin, the timer lists input
    # ports that drive nothing (s_axil_wdata[31:26] of the top) as untimed
    # endpoints. The endpoint check therefore runs on its own and passes
    # those ports alone.
    set file $::build/reports/endpoints.txt
    set endpoints_clean [check_setup -verbose -unconstrained_endpoints > $file]
    set source [open $file]
    set lines [split [read $source] \n]
    close $source
    set listed 0
    set untimed {}
    foreach line $lines {
        if {$line eq "" || [regexp {^Warning: There are \d+ unconstrained endpoints\.$} $line]} continue
        if {![regexp {^  (\S+)$} $line -> name]} {
            error "unparsed line in $file: $line"
        }
        incr listed
        set port [get_ports -quiet $name]
        if {[llength $port] && [get_property $port direction] eq "input"
                && ![llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port]]]} {
            continue
        }
        lappend untimed $name
    }
    if {!$endpoints_clean && !$listed} {
        error "the endpoint check failed and $file names no endpoint"
    }
    if {[llength $untimed]} {
        puts "untimed endpoints: [join $untimed {, }]"
        set clean 0
    }
    if {!$clean} {
        error "constraints leave gaps, listed above"
    }
}

# ============================================================================
# Macros
# ============================================================================

# A macro is placed and fixed, lies inside the core on the site grid, has an
# orientation that the settings allow, and overlaps no other macro.
proc check_macros {} {
    set block  [ord::get_db_block]
    set core   [$block getCoreArea]
    set site_x [[lindex [$block getRows] 0] getSpacing]
    set faults {}
    set macros [lmap inst [$block getInsts] {
        if {![$inst isBlock]} continue
        set inst
    }]
    foreach inst $macros {
        set name [$inst getName]
        set box  [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend faults "$name is not fixed"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
                || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name lies outside the core"
        }
        if {([$box xMin] - [$core xMin]) % $site_x != 0} {
            lappend faults "$name is off the site grid"
        }
        if {[$inst getOrient] ni $::flow(macro_orients)} {
            lappend faults "$name has orientation [$inst getOrient]"
        }
        foreach other $macros {
            if {$other eq $inst || [$other getName] < $name} continue
            set obox [$other getBBox]
            if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax]
                    && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
                lappend faults "$name overlaps [$other getName]"
            }
        }
    }
    if {[llength $faults]} {
        error "illegal macros: [join $faults {; }]"
    }
    puts "macros: [llength $macros], all legal"
}

# ============================================================================
# Supplies
# ============================================================================

# Every supply pin of every instance is on the net of its kind, and each
# supply net is one connected grid with its pins.
proc check_supplies {args} {
    set block  [ord::get_db_block]
    set faults {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set kind [$iterm getSigType]
            if {$kind ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is unconnected"
            } elseif {[$net getSigType] ne $kind} {
                lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName]"
            }
        }
    }
    if {[llength $faults]} {
        error "[llength $faults] supply pins off their nets: [join [lrange $faults 0 9] {; }]"
    }
    foreach net $::flow(supply_nets) {
        check_power_grid -net $net {*}$args
    }
    puts "supplies: every supply pin on its net"
}
