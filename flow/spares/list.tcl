# ----------------------------------------------------------------------------
# list.tcl  Hand-off list of the spare cells of a database
# ----------------------------------------------------------------------------

set database $::env(SPARE_LIST_DATABASE)
set output   $::env(SPARE_LIST_OUTPUT)

read_db $database

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Spares carry the number of their cluster. Places are the lower left
# corners of the cells in um.
set lines {}
foreach inst [$block getInsts] {
    set property [odb::dbIntProperty_find $inst spare_cluster]
    if {$property eq "NULL"} continue
    lassign [$inst getLocation] x y
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        lappend pins [[$iterm getMTerm] getName]=[expr {$net eq "NULL" ? "open" : [$net getName]}]
    }
    lappend lines [format "%-24s %2d  %-18s %10.2f %10.2f  %-3s %s" [$inst getName] [$property getValue] \
        [[$inst getMaster] getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [$inst getOrient] [join $pins " "]]
}
if {![llength $lines]} {
    error "$database holds no spare cell"
}

set file [open $output w]
puts $file "# Spare cells of [$block getName] in $database"
puts $file "# instance, cluster, cell, x and y of the lower left corner (um), orientation, pins and their nets"
foreach line [lsort $lines] {
    puts $file $line
}
close $file
puts "[llength $lines] spares listed in $output"
