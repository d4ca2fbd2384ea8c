# ----------------------------------------------------------------------------
# broken_chain.tcl  A chain register's scan data pin on its own output
# ----------------------------------------------------------------------------

# The tenth scan flop of chain 0 in the start's list, at either level
set source [open $spare(start_chains)]
set count 0
while {[gets $source line] >= 0} {
    if {![regexp {^0 (\S+)$} $line -> name]} continue
    set flop [[ord::get_db_block] findInst $name]
    if {$flop eq "NULL" || [$flop findITerm SCD] eq "NULL" || [incr count] < 10} continue
    break
}
close $source
set scan_data [$flop findITerm SCD]
$scan_data disconnect
$scan_data connect [[$flop findITerm Q] getNet]
