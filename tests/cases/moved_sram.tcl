# Bad input for check_floorplan: column 3's queue SRAM moved 3 um east into its neighbour's channel

read_db $::env(RESULTS_DIR)/3_place.odb
set block [ord::get_db_block]

set region_zero {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x64" && [regexp {g_region\\?\[0\\?\]} [$inst getName]]} {
        lappend region_zero [$inst getName]
    }
}
set sram [$block findInst [lindex [lsort -dictionary $region_zero] 3]]
lassign [$sram getLocation] x y
$sram setPlacementStatus PLACED
$sram setLocation [expr {$x + 3000}] $y

file mkdir [file dirname $::env(RESULTS_DIR)]/cases
write_db [file dirname $::env(RESULTS_DIR)]/cases/moved_sram.odb
