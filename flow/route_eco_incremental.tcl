# Route repair that keeps the first route's wiring (experimental stage,
# not in the main chain)
#
# The main chain repairs the first route on its extracted wiring and then
# routes the whole block again (flow/eco.tcl, flow/route_finish.tcl), so the
# wiring that sign-off reads is not the wiring that the repair saw. This
# stage makes the same repair but keeps every untouched net's wiring: the
# incremental global route is opened before the edits, the wiring of every
# net whose pins were changed or moved is removed, the incremental global
# route gives those nets guides, and the router completes them. The earlier
# try of this kind (run route_4) stopped in the incremental global route
# because the resized cells' nets still held wiring to the old pin
# positions when the route was closed; here they lose it first.
#
# ECO_IN names the routed database (default 5_2_route in RESULTS_DIR),
# ECO_OUT the folder for the results. A router stop on a pin without an
# access point (DRT-1231) removes that pin's net's wiring and routes again,
# at most ECO_ACCESS_ROUNDS times.

source $::env(FLOW_DIR)/corners.tcl
set platform $::env(PLATFORM_DIR)
set results $::env(RESULTS_DIR)
set out $::env(ECO_OUT)
file mkdir $out
set input [expr {[info exists ::env(ECO_IN)] ? $::env(ECO_IN) : "$results/5_2_route.odb"}]
set access_rounds [expr {[info exists ::env(ECO_ACCESS_ROUNDS)] ? $::env(ECO_ACCESS_ROUNDS) : 2}]
read_db $input
set block [ord::get_db_block]

foreach inst [$block getInsts] {
    if {[$block findNet [$inst getName]] ne "NULL"} {
        $inst rename [$inst getName]_buffer
    }
}

source $::env(FLOW_DIR)/rules.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X

proc extract_and_read {spef} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $spef
    estimate_parasitics -placement
    read_spef -corner slow $spef
    read_spef -corner fast $spef
}

proc report_state {label} {
    puts "$label"
    report_worst_slack -max
    report_worst_slack -min
    report_tns
    report_check_types -max_slew -max_capacitance -violators
}

extract_and_read $out/before.spef
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/func.sdc
report_state "Before repair, extracted wiring"

# Cells before the edits: master and location
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

global_route -start_incremental

# The same repair as flow/eco.tcl
unset_case_analysis [get_ports {scan_en scan_mode}]
set_false_path -from [get_ports {scan_en scan_mode}]
repair_design
set_case_analysis 0 [get_ports scan_mode]

set next_clock_size [dict create]
foreach {from to} {BUFx4 BUFx8 BUFx8 BUFx12f BUFx12f BUFx16f BUFx16f BUFx24} {
    dict set next_clock_size ${from}_ASAP7_75t_SL ${to}_ASAP7_75t_SL
}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^clkbuf_} [$inst getName]] || ![regexp {^BUF} $master]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} continue
    set worst 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] || [$iterm isClocked]} {
            set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            set worst [expr {max($worst, [get_property $pin slew_max])}]
        }
    }
    if {$worst > 40 && [dict exists $next_clock_size $master]} {
        puts [format "clock net %s: %.1f ps at the slow corner, driver %s upsized" [$net getName] $worst $master]
        $inst swapMaster [[ord::get_db] findMaster [dict get $next_clock_size $master]]
    }
}

repair_timing -setup -setup_margin 10 -repair_tns 100 -skip_last_gasp
unset_dont_use {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
repair_timing -hold -hold_margin 12 -max_buffer_percent 10
set_dont_use {HB*xp67*}

set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# Nets whose pins were changed or moved lose their wiring
proc touched_nets {block before} {
    set nets [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
                dict set nets [$net getName] $net
            }
        }
    }
    # Nets left without a pin of a changed cell but split by a new buffer
    # keep their names; every net without wiring is listed as well.
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"
            && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            dict set nets [$net getName] $net
        }
    }
    return $nets
}
set touched [touched_nets $block $before]
set destroyed 0
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
puts "wiring removed from $destroyed of [dict size $touched] nets of new, resized or moved cells"

global_route -end_incremental -congestion_report_file $out/congestion.rpt
write_db $out/5_3i_eco.odb

# Detailed routing of the touched nets, with the rest kept
set round 0
while 1 {
    set failed [catch {
        detailed_route -output_drc $out/route_drc.rpt -droute_end_iter $::env(DRT_FINAL_ITER) -verbose 1
    } message]
    if {!$failed} break
    puts "detailed_route stopped: $message"
    if {![regexp {Pin (\S+) does not have access point} $message -> pin_name] || [incr round] > $access_rounds} {
        exit 2
    }
    # The pin's net loses its wiring too, and the router runs again.
    set pin_name [string map {\\ {}} $pin_name]
    set slash [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
    set net [[$inst findITerm [string range $pin_name [expr {$slash + 1}] end]] getNet]
    global_route -start_incremental
    odb::dbWire_destroy [$net getWire]
    global_route -end_incremental
    puts "wiring removed from [$net getName] of pin $pin_name"
}
write_db $out/5_4i_route.odb

# The routed result on its own extraction, against the repair's view
extract_and_read $out/after.spef
report_state "After the repair route, extracted wiring"
