# Bad input for check_floorplan: the first stage of the AHB slave's core-reset synchroniser rebuilt as a scan flop

read_db $::env(RESULTS_DIR)/3_place.odb
set db [ord::get_db]
set block [ord::get_db_block]

set flop ""
foreach inst [$block getInsts] {
    if {[regexp {u_core_reset_seen\.stage\\?\[0\\?\]\\?\[0\\?\]} [$inst getName]]} {
        set flop $inst
    }
}
if {$flop eq ""} {
    error "no first stage of u_core_reset_seen"
}

set name [$flop getName]
set location [$flop getLocation]
set nets {}
foreach iterm [$flop getITerms] {
    if {[$iterm getNet] ne "NULL"} {
        lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
}
odb::dbInst_destroy $flop
set flop [odb::dbInst_create $block [$db findMaster SDFHx1_ASAP7_75t_R] $name]
foreach {pin net} $nets {
    [$flop findITerm $pin] connect $net
}
[$flop findITerm SE] connect [[$block findBTerm scan_en] getNet]
$flop setLocation {*}$location
$flop setPlacementStatus PLACED

file mkdir [file dirname $::env(RESULTS_DIR)]/cases
write_db [file dirname $::env(RESULTS_DIR)]/cases/scanned_synchroniser.odb
