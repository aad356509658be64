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
# A flop on a free-running clock whose data comes from a register of another
# clock is a first stage, and a flop fed only by a synchroniser stage is a
# later stage. These stay plain flops, so that no chain passes through a
# synchroniser. Held words captured behind a clock gate are scanned.
set flops {}
foreach inst [$block getInsts] {
    if {[string match DFFHQN* [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}
set synchronisers [dict create]
set found 1
while {$found} {
    set found 0
    foreach flop $flops {
        set name [$flop getName]
        if {[dict exists $synchronisers $name]} continue
        lassign [data_source [$flop findITerm D]] source single
        if {$source eq "" || ![is_register $source]} continue
        set own [clock_root $flop]
        set other [clock_root $source]
        set first [expr {$own ne $other && ![clock_gated $flop]}]
        if {$first || ($single && [dict exists $synchronisers [$source getName]])} {
            dict set synchronisers $name $own
            set found 1
        }
    }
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
