# ----------------------------------------------------------------------------
# load.tcl  Database of a spliced DEF
# ----------------------------------------------------------------------------

source eco/config_window/common.tcl

read_views
read_def $::env(CONFIG_ECO_LOAD_DEF)
set block [ord::get_db_block]

# A DEF carries no properties, so the spares get their cluster numbers
# back from release 1.4's list
set source [open $config(spares)]
set spares 0
while {[gets $source line] >= 0} {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lassign $line name cluster
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "spare $name is not in $::env(CONFIG_ECO_LOAD_DEF)"
    }
    odb::dbIntProperty_create $inst spare_cluster $cluster
    incr spares
}
close $source
puts "$spares spares marked with their clusters"
checkpoint $::env(CONFIG_ECO_LOAD_STAGE)
