# First route, repair and route repair in one session (experimental stage,
# not in the main chain)
#
# Four tries to finish a repair from a routed database read into a new
# session failed: the router takes the kept wiring as broken (runs
# route_eco_1, route_4, route_5, route_eco_2). This stage routes the block,
# and in the same session, with the router's own state of the design kept,
# extracts the wiring, makes the chain's repair (flow/eco.tcl), removes the
# wiring of the nets on new, resized or moved cells, gives them guides from
# the incremental global route, and routes again. The antenna repair of the
# stock flow changes a routed design the same way between two calls of the
# router.
#
# SESSION_OUT names the folder for the results.

source $::env(FLOW_DIR)/corners.tcl
set platform $::env(PLATFORM_DIR)
set results $::env(RESULTS_DIR)
set out $::env(SESSION_OUT)
file mkdir $out
read_db $results/5_1_grt.odb
set block [ord::get_db_block]

# Trunk buffers named like their output nets would confuse the SPEF reader,
# so they are renamed as in flow/eco.tcl, before the router reads the
# design: the router writes its wiring back by the names it read (a rename
# after the first route stopped the second with DRT-0297 in the first try).
foreach inst [$block getInsts] {
    if {[$block findNet [$inst getName]] ne "NULL"} {
        $inst rename [$inst getName]_buffer
    }
}

set_routing_layers -signal M2-M7 -clock M4-M7
if {![grt::have_routes]} {
    error "the database holds no global routes"
}

detailed_route -output_drc $out/route_1_drc.rpt -droute_end_iter $::env(DRT_END_ITER) \
    -drc_report_iter_step 5 -verbose 1
write_db $out/5_2s_route.odb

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

extract_and_read $out/route_1.spef
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/func.sdc
report_state "Before repair, extracted wiring"

set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

global_route -start_incremental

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

set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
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
report_state "After repair, on the placement estimate for the touched nets"

detailed_route -output_drc $out/route_2_drc.rpt -droute_end_iter $::env(DRT_FINAL_ITER) \
    -drc_report_iter_step 5 -verbose 1
write_db $out/5_4s_route.odb

extract_and_read $out/route_2.spef
report_state "After the repair route, extracted wiring"
