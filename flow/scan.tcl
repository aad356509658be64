# Scan flop swap: DFFHQN to SDFH, with SE on scan_en

source $::env(FLOW_DIR)/setup.tcl
set results $::env(RESULTS_DIR)
read_db $results/2_1_floorplan.odb
read_sdc $::env(PROJECT_DIR)/constraints/func.sdc
source $::env(FLOW_DIR)/rules.tcl
source $::env(FLOW_DIR)/netlist.tcl

set db [ord::get_db]
set block [ord::get_db_block]

# Synchronisers
# Every flop of a sync_cell or reset_sync instance stays a plain flop, so
# that no chain passes through a synchroniser. The wrappers name their
# registers stage and release_stage, and no other module uses those names,
# so a flop belongs to a synchroniser exactly when its name ends in one.
set flops {}
foreach inst [$block getInsts] {
    if {[string match DFFHQN* [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}
set synchronisers [dict create]
foreach inst [$block getInsts] {
    if {[is_register $inst] && [is_synchroniser $inst]} {
        dict set synchronisers [$inst getName] [clock_root $inst]
    }
}
if {![dict size $synchronisers]} {
    error "no synchroniser flops found"
}
puts "Scan swap: [dict size $synchronisers] synchroniser flops stay plain"
set listing [open $::env(REPORTS_DIR)/2_2_synchronisers.txt w]
dict for {name clock} $synchronisers {
    puts $listing "$clock $name"
}
close $listing

# Swap
# SDFH has extra SE and SI pins, so swapMaster can't take it. Each flop is
# rebuilt under its own name on the same nets instead, and SI stays open
# until the chains are stitched after placement.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach flop $flops {
    set name [$flop getName]
    if {[dict exists $synchronisers $name]} continue
    set old [[$flop getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $old -> drive vt]} {
        error "no scan twin for $old"
    }
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set nets {}
    foreach iterm [$flop getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $flop
    set flop [odb::dbInst_create $block $master $name]
    foreach {pin net} $nets {
        [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SE] connect $scan_enable
    incr swapped
}
puts "Scan swap: $swapped flops now SDFH"

write_db $results/2_2_scan.odb
