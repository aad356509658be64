# Timing, slew and clock-slew repair on the first route, against parasitics
# extracted from its wiring. Only new and changed cells move.

source $::env(FLOW_DIR)/corners.tcl
set platform $::env(PLATFORM_DIR)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
read_db $results/5_2_route.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Trunk buffers named like their output nets would confuse the SPEF reader.
foreach inst [$block getInsts] {
    if {[$block findNet [$inst getName]] ne "NULL"} {
        $inst rename [$inst getName]_buffer
    }
}

source $::env(FLOW_DIR)/rules.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# Parasitics
# The technology LEF gives the cuts no resistance, so they get the values
# of the platform's RC settings, as sign-off's extraction does. Nets that
# repair touches then get the placement estimate, and every other net keeps
# its extracted values.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/5_3_extracted.spef
estimate_parasitics -placement
read_spef -corner slow $results/5_3_extracted.spef
read_spef -corner fast $results/5_3_extracted.spef

# The port budgets refer to the register nearest the mean clock arrival,
# which is chosen when the SDC is read, so it is read on the extracted tree.
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/func.sdc

puts "Before repair"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators

proc signal_nets {block} {
    set nets {}
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
            lappend nets $net
        }
    }
    return $nets
}

# Masters before the edits
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Constant-held nets
# The functional case analysis holds scan_mode and scan_en, so repair
# skipped their nets, which sign-off still judges for slew. Both are freed
# for this repair.
unset_case_analysis [get_ports {scan_en scan_mode}]
set_false_path -from [get_ports {scan_en scan_mode}]
repair_design

# scan_mode goes back to 0 for timing repair, since with it free the reset
# bypass joins the reset pins to the AHB outputs. scan_en stays free, so
# that the shift hops keep their hold repair.
set_case_analysis 0 [get_ports scan_mode]

# Clock leaf nets
# A few leaf nets of the fine-grained gates in the common region came out
# of the first route with long detours, and their sinks see over 100 ps of
# transition. Sign-off reads the 45 ps limit at the typical corner, where
# 8 pins reached 48.7 ps (run signoff_5). Every clock buffer whose loads
# see over 40 ps at SS is upsized one step, and its net is routed again.
set next_clock_size [dict create]
foreach {from to} {BUFx4 BUFx8 BUFx8 BUFx12f BUFx12f BUFx16f BUFx16f BUFx24} {
    dict set next_clock_size ${from}_ASAP7_75t_SL ${to}_ASAP7_75t_SL
}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^clkbuf_} [$inst getName]] || ![regexp {^BUF} $master]} continue
    set out [$inst findITerm Y]
    set net [$out getNet]
    if {$net eq "NULL"} continue
    set worst 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] || [$iterm isClocked]} {
            set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            set worst [expr {max($worst, [get_property $pin slew_max])}]
        }
    }
    if {$worst > 40} {
        puts [format "clock net %s: %.1f ps at the slow corner, driver %s" [$net getName] $worst $master]
        if {[dict exists $next_clock_size $master]} {
            $inst swapMaster [[ord::get_db] findMaster [dict get $next_clock_size $master]]
        }
    }
}

# Setup, then hold with the hold cells freed for the scan hops
# The margins cover the change from this stage's parasitics to those of
# the second route: run signoff_6 read lane 2's trim path 12.6 ps short at
# SS after this stage had repaired to a 5 ps margin, and lane 0's character
# expansion hop 1.4 ps short at FF after an 8 ps hold margin.
repair_timing -setup -setup_margin 10 -repair_tns 100 -skip_last_gasp
unset_dont_use {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
# The second route lays the clock tree's leaf wiring again. A register's
# hold check against another register shares most of the clock path and
# keeps its margin, but a shot input's check is against the port budget,
# which does not move with the tree: run signoff_9 read the shot input's
# word registers 4.8 ps short at FF after this repair had left them 12 ps
# to spare, a drift of 16.8 ps. For the hold repair only, the shot inputs'
# minimum delay is therefore 15 ps earlier than the budget's.
set shot_inputs [get_ports {shot_in_data[*] shot_in_valid}]
set core_reference [at_mean_arrival clk_core]
set_input_delay {*}$core_reference -min -15 $shot_inputs
repair_timing -hold -hold_margin 12 -max_buffer_percent 10
set_input_delay {*}$core_reference -min 0 $shot_inputs
set_dont_use {HB*xp67*}

# Legalise new and resized cells only
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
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

# Routing
# The router could not finish from this database with the untouched
# wiring kept. With fresh guides for every net it took thousands of kept
# nets as broken and crashed (run route_4), and with the first route's
# guides put back on the kept nets it counted 2.8 million violations in
# its first pass (run route_5). Every signal net therefore loses its
# wiring, gets guides from a fresh global route with the settings of the
# global route stage, and is routed again in 5_4_route.
set destroyed 0
foreach net [signal_nets $block] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
puts "wiring removed from $destroyed nets"

set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.20
global_route -congestion_iterations 50 -congestion_report_file $reports/5_3_congestion.rpt

puts "After repair, placement estimates on the changed nets"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators
write_db $results/5_3_eco.odb
