# ----------------------------------------------------------------------------
# broken_dead.tcl  Start with a second driver on an old data net
# ----------------------------------------------------------------------------

source eco/signed_out/common.tcl

read_db $eco(start)
set block [ord::get_db_block]

# The readback register's old data net feeds its data pin alone, so the
# patch stage sweeps the gate that drives it. A twin of that gate on the
# same inputs and output is left dead, because the sweep follows one
# driver of each net.
set flop [$block findInst {u_axil_regs.s_axil_rdata\[26\]$_DFF_PN0_}]
if {$flop eq "NULL"} {
    error "the start has no readback register s_axil_rdata\[26\]"
}
set net [[$flop findITerm D] getNet]
if {[llength [loads_of $net]] != 1 || [llength [$net getBTerms]]} {
    error "[$net getName] feeds more than the readback register's data pin"
}
set driver [[driver_of $net] getInst]

set twin [odb::dbInst_create $block [$driver getMaster] broken_twin]
foreach iterm [$driver getITerms] {
    set pin_net [$iterm getNet]
    if {$pin_net ne "NULL"} {
        [$twin findITerm [[$iterm getMTerm] getName]] connect $pin_net
    }
}
$twin setOrient [$driver getOrient]
$twin setLocation {*}[$driver getLocation]
$twin setPlacementStatus PLACED

write_db $build/start.odb
puts "broken start: [$twin getName] beside [$driver getName] ([master_of $driver]) on [$net getName]"
