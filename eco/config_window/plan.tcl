# ----------------------------------------------------------------------------
# plan.tcl  Cut points, spare choice and change list
# ----------------------------------------------------------------------------

source eco/config_window/common.tcl

read_db $config(start)
set block [ord::get_db_block]

# ============================================================================
# Logic of the fix
# ============================================================================

# The window is cmd_pending qualified by the core's synchronized reset. Its
# complement gates the write decode of each of the four registers: one net
# each for LAYER, BANKS, GATE_THR and OUT_SIZE, and ECO signed_out's own
# decode of LAYER for bit 26. A refused write adds a set term to the error
# flag. Each gate: group, name, kind, then its pins. A pin reads an existing
# net (net), reads a net whose start loads move to the new net after '>'
# (cut), is a new net (new) or stays tied low (tie). Groups take their
# clusters in this order.
set decodes [dict create \
    layer    _03805_ \
    banks    _03762_ \
    gate_thr _03872_ \
    out_size _03703_ \
    signed   signed_out_01596]
set window_nets [dict create \
    toggle u_axil_regs.cmd_toggle \
    seen   u_axil_regs.cmd_seen \
    core   _01396_]

set gates {
    window pending    xor2  {A net:toggle B net:seen X new:pending}
    window open_n     nand2 {A new:pending B net:core Y new:open_n}
    window open       inv   {A new:open_n Y new:open}
    window layer      mux2  {A0 cut:layer>layer A1 tie S new:open X new:layer}
    window gate_thr_n nand2 {A cut:gate_thr>gate_thr B new:open_n Y new:gate_thr_n}
    window gate_thr   inv   {A new:gate_thr_n Y new:gate_thr}
    window out_size_n a21oi {A1 cut:out_size>out_size A2 new:open_n B1 tie Y new:out_size_n}
    window out_size   nor2  {A new:out_size_n B tie Y new:out_size}
    banks  banks_n    nand2 {A cut:banks>banks B new:open_n Y new:banks_n}
    banks  banks      inv   {A new:banks_n Y new:banks}
    error  layer_banks nor2  {A net:layer B net:banks Y new:layer_banks_n}
    error  gate_size  nor2  {A net:gate_thr B net:out_size Y new:gate_size_n}
    error  refused    a21oi {A1 new:layer_banks_n A2 new:gate_size_n B1 new:open_n Y new:refused}
    error  error_set  mux2  {A0 cut:error_set>error_set A1 tie S new:refused X new:error_set}
    signed signed     and2  {A cut:signed>signed B new:open_n X new:signed}
}

# ============================================================================
# Cut points
# ============================================================================

# The set term of the error flag: the AND input of the a21oi that drives
# the flag's D pin, which reads the complement of the old set term
set flop [$block findInst {u_axil_regs.flag_error$_DFFE_PP_}]
if {$flop eq "NULL"} {
    error "no error flag flop"
}
set driver [driver_of [[$flop findITerm D] getNet]]
if {$driver eq "NULL" || ![string match sg13g2_a21oi_* [master_of [$driver getInst]]]} {
    error "the error flag's D pin is not driven by an a21oi"
}
set error_pin [[$driver getInst] findITerm A1]
dict set decodes error_set [[$error_pin getNet] getName]

# Forward reach of a net through logic to the registers it feeds
proc reach {name} {
    set flops [dict create]
    set seen  [dict create]
    set todo  [list [[ord::get_db_block] findNet $name]]
    while {[llength $todo]} {
        set net  [lindex $todo 0]
        set todo [lrange $todo 1 end]
        foreach iterm [loads_of $net] {
            set inst [$iterm getInst]
            if {[is_state [master_of $inst]]} {
                dict set flops [$inst getName] 1
                continue
            }
            if {[dict exists $seen [$inst getName]]} continue
            dict set seen [$inst getName] 1
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend todo [$out getNet]
                }
            }
        }
    }
    return [dict keys $flops]
}

# The registers of LAYER, BANKS, GATE_THR and OUT_SIZE, by their names
set fields {layer_cin layer_cout layer_group layer_k3 layer_gate_en layer_signed_out
            param_slot pool_rd_bank pool_wr_bank pool_shift gate_thr out_w out_h}
set registers [dict create]
foreach inst [$block getInsts] {
    set base [regsub {(\[[0-9]+\])?\$.*$} [plain_name [$inst getName]] {}]
    foreach field $fields {
        if {$base eq "u_axil_regs.$field"} {
            dict set registers [$inst getName] $field
        }
    }
}

# Each decode must reach registers of the four registers alone, and the
# decodes together every one of them
set reached [dict create]
set lines {}
dict for {cut name} $decodes {
    if {[[ord::get_db_block] findNet $name] eq "NULL"} {
        error "no net $name for the cut point $cut"
    }
    set flops [reach $name]
    if {$cut eq "error_set"} {
        if {$flops ne [list [$flop getName]]} {
            error "the error set term $name reaches [join $flops {, }]"
        }
        lappend lines [format "cut %-9s %-18s 1 register (STATUS.error)" $cut $name]
        continue
    }
    set groups [dict create]
    foreach name_flop $flops {
        if {![dict exists $registers $name_flop]} {
            error "decode $name ($cut) reaches $name_flop, which is no configuration register"
        }
        dict set reached $name_flop 1
        dict incr groups [dict get $registers $name_flop]
    }
    lappend lines [format "cut %-9s %-18s %2d registers (%s)" $cut $name [llength $flops] \
        [join [lmap {group count} $groups {set group}] {, }]]
}
set missed [lmap name [dict keys $registers] {if {[dict exists $reached $name]} continue; set name}]
if {[llength $missed]} {
    error "no cut point reaches [join $missed {, }]"
}
lappend lines "cut points: [dict size $decodes] nets cover [dict size $registers] configuration registers and the error flag"

# ============================================================================
# Spares
# ============================================================================

# The spare list of release 1.4: instance, cluster, cell, place, pins
set free [dict create]
set spare_cluster [dict create]
set source [open $config(spares)]
while {[gets $source line] >= 0} {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lassign $line inst cluster cell
    if {[$block findInst $inst] eq "NULL"} {
        error "spare $inst of $config(spares) is not in the start"
    }
    if {$cell eq "sg13g2_tielo"} continue
    dict lappend free $cluster $inst
    dict set spare_cluster $inst $cluster
}
close $source

proc kind_of {inst} {
    regsub {^sg13g2_(.*)_[0-9]+$} [master_of $inst] {\1} kind
    return $kind
}

proc cluster_center {insts} {
    set x 0
    set y 0
    foreach name $insts {
        lassign [center [[[ord::get_db_block] findInst $name] getBBox]] cx cy
        incr x $cx
        incr y $cy
    }
    list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]
}

# A group stands in the cluster nearest the cells on the nets it joins that
# still has the kinds it needs
proc anchor {nets} {
    set x 0
    set y 0
    set count 0
    foreach name $nets {
        foreach iterm [[[ord::get_db_block] findNet $name] getITerms] {
            lassign [center [[$iterm getInst] getBBox]] cx cy
            incr x $cx
            incr y $cy
            incr count
        }
    }
    list [expr {$x / $count}] [expr {$y / $count}]
}

proc signal_net {signal} {
    global decodes window_nets
    lassign [split $signal :] how name
    set name [lindex [split $name >] 0]
    switch $how {
        net {
            if {[dict exists $window_nets $name]} {
                return [dict get $window_nets $name]
            }
            return [dict get $decodes $name]
        }
        cut {return [dict get $decodes $name]}
        new {return $::eco(prefix)$name}
        tie {return tie}
    }
    error "unknown signal $signal"
}

set assigned [dict create]
set chosen   [dict create]
set groups {}
foreach {group name kind pins} $gates {
    if {$group ni $groups} {
        lappend groups $group
    }
}
foreach group $groups {
    set needs [dict create]
    set nets  {}
    foreach {g name kind pins} $gates {
        if {$g ne $group} continue
        dict incr needs $kind
        foreach {pin signal} $pins {
            if {[string match net:* $signal] || [string match cut:* $signal]} {
                lappend nets [signal_net $signal]
            }
        }
    }
    set here [anchor [lsort -unique $nets]]
    set best ""
    dict for {cluster insts} $free {
        set kinds [dict create]
        foreach inst $insts {
            if {![dict exists $assigned $inst]} {
                dict incr kinds [kind_of [$block findInst $inst]]
            }
        }
        set fits 1
        dict for {kind count} $needs {
            if {![dict exists $kinds $kind] || [dict get $kinds $kind] < $count} {
                set fits 0
            }
        }
        if {!$fits} continue
        set far [distance $here [cluster_center $insts]]
        if {$best eq "" || $far < [lindex $best 1]} {
            set best [list $cluster $far]
        }
    }
    if {$best eq ""} {
        error "no cluster has the cells of group $group: $needs"
    }
    lassign $best cluster far
    foreach {g name kind pins} $gates {
        if {$g ne $group} continue
        foreach inst [dict get $free $cluster] {
            if {![dict exists $assigned $inst] && [kind_of [$block findInst $inst]] eq $kind} {
                dict set assigned $inst $name
                dict set chosen $name $inst
                break
            }
        }
    }
    lappend lines [format "group %-6s cluster %2d, %4.0f um from the cells it joins, %d cells" \
        $group $cluster [um $far] [tcl::mathop::+ {*}[dict values $needs]]]
}

# ============================================================================
# Change list
# ============================================================================

set changes {}
set moved   [dict create]
foreach {group name kind pins} $gates {
    set inst [$block findInst [dict get $chosen $name]]
    set given [dict keys $pins]
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set pin [[$iterm getMTerm] getName]
        if {$pin ni $given} {
            error "gate $name ([master_of $inst]) leaves pin $pin unplanned"
        }
        set signal [dict get $pins $pin]
        set old [expr {[$iterm getNet] eq "NULL" ? "open" : [[$iterm getNet] getName]}]
        if {$signal eq "tie"} {
            if {![string match spare_*_low_* $old]} {
                error "[$inst getName]/$pin stays tied but is on $old"
            }
            continue
        }
        set new [signal_net $signal]
        lappend changes [list [$inst getName] [master_of $inst] $pin $old $new]
        # The start loads of a cut net move to the new net named
        if {[string match cut:* $signal]} {
            dict set moved $new [signal_net new:[lindex [split $signal >] 1]]
        }
    }
}
set spare_insts [dict keys $assigned]
dict for {cut_net out_net} $moved {
    foreach iterm [loads_of [$block findNet $cut_net]] {
        set load [$iterm getInst]
        if {[$load getName] in $spare_insts} continue
        if {$cut_net eq [dict get $decodes error_set] && $iterm ne $error_pin} continue
        lappend changes [list [$load getName] [master_of $load] [[$iterm getMTerm] getName] $cut_net $out_net]
    }
}

# ============================================================================
# Checks
# ============================================================================

# Every existing net that the change touches is routed again whole, so none
# may hold a shape on a held mask. No tie net gains a load.
set held_shapes {}
foreach name [changed_nets $changes] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set layers [wire_layers $net]
    set on_held [lmap layer $layers {if {$layer ni $config(held_layers)} continue; set layer}]
    if {[llength $on_held]} {
        lappend held_shapes "$name ([join $on_held {, }])"
    }
    lappend lines [format "net %-36s %2d pins, wire on %s" $name [llength [$net getITerms]] \
        [expr {[llength $layers] ? [join [lsort $layers] {, }] : "nothing"}]]
}
if {[llength $held_shapes]} {
    error "the change would remove shapes on held masks of [join $held_shapes {; }]"
}
foreach change $changes {
    lassign $change inst cell pin old new
    if {[string match spare_*_low_* $new]} {
        error "$inst/$pin would join the tie net $new"
    }
}

set file [open $build/1_plan.txt w]
puts $file "# Change list of ECO config_window on $config(start)"
puts $file "# Written by eco/config_window/plan.tcl: instance, cell, pin, old net, new net"
foreach change $changes {
    puts $file [format "%-30s %-18s %-4s %-34s %s" {*}$change]
}
close $file
lappend lines "change list: [llength $changes] pins of [llength [lsort -unique [lmap c $changes {lindex $c 0}]]] cells, [llength [dict keys $assigned]] spares used"
write_report 1_plan $lines
