# Timing, slew and clock-slew repair on the first route, against parasitics
# extracted from its wiring. Only new and changed cells move, and only the
# nets whose pins changed lose their wiring, so the router finishes from
# this database with the rest of its work in place.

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

# Connections and masters before the edits
proc net_signature {net} {
    set terms {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend terms "[$inst getName]/[[$iterm getMTerm] getName]\
            [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend terms [$bterm getName]
    }
    return [lsort $terms]
}

proc signal_nets {block} {
    set nets {}
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
            lappend nets $net
        }
    }
    return $nets
}

set signatures [dict create]
foreach net [signal_nets $block] {
    dict set signatures [$net getName] [net_signature $net]
}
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
# transition. Their wiring is routed again below. Any leaf over 50 ps at
# SS is taken, since the limit of 45 ps applies at the typical corner.
# Their drivers are no longer upsized here: a resized clock driver's pin
# no longer met its global route, and repair stopped on GRT-0703 (run
# route_4).
set rerouted_clock_nets {}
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
    if {$worst > 50} {
        puts [format "clock net %s: %.1f ps at the slow corner, driver %s" [$net getName] $worst $master]
        lappend rerouted_clock_nets [$net getName]
    }
}

# Setup, then hold with the hold cells freed for the scan hops
repair_timing -setup -setup_margin 5 -repair_tns 100 -skip_last_gasp
unset_dont_use {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
repair_timing -hold -hold_margin 5 -max_buffer_percent 10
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

# Nets whose pins changed, moved or were resized lose their wiring.
set destroyed 0
set changed_insts {}
foreach net [signal_nets $block] {
    set name [$net getName]
    if {[dict exists $signatures $name] && [dict get $signatures $name] eq [net_signature $net]
        && $name ni $rerouted_clock_nets} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set name [$inst getName]
        if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
            dict set changed_insts $name $inst
        }
    }
}
puts "wiring removed from $destroyed nets"

# Neighbours of new and resized cells
# Old wiring beside a new cell can leave an untouched pin next to it
# without an access point, and the router then stops (DRT-1231). Every
# net of a cell within one row or 1 um of a new or resized cell loses its
# wiring as well.
set bucket_size [expr {10 * $dbu}]
set buckets [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    for {set bx [expr {[$box xMin] / $bucket_size}]} {$bx <= [$box xMax] / $bucket_size} {incr bx} {
        for {set by [expr {[$box yMin] / $bucket_size}]} {$by <= [$box yMax] / $bucket_size} {incr by} {
            dict lappend buckets $bx,$by $inst
        }
    }
}
set margin_x $dbu
set margin_y [[[lindex [$block getRows] 0] getSite] getHeight]
set neighbour_nets [dict create]
dict for {name inst} $changed_insts {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $margin_x}]
    set x1 [expr {[$box xMax] + $margin_x}]
    set y0 [expr {[$box yMin] - $margin_y}]
    set y1 [expr {[$box yMax] + $margin_y}]
    for {set bx [expr {$x0 / $bucket_size}]} {$bx <= $x1 / $bucket_size} {incr bx} {
        for {set by [expr {$y0 / $bucket_size}]} {$by <= $y1 / $bucket_size} {incr by} {
            if {![dict exists $buckets $bx,$by]} continue
            foreach other [dict get $buckets $bx,$by] {
                set other_box [$other getBBox]
                if {[$other_box xMax] < $x0 || [$other_box xMin] > $x1 ||
                    [$other_box yMax] < $y0 || [$other_box yMin] > $y1} continue
                foreach iterm [$other getITerms] {
                    set net [$iterm getNet]
                    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
                    dict set neighbour_nets [$net getName] $net
                }
            }
        }
    }
}
set neighbours 0
dict for {name net} $neighbour_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr neighbours
    }
}
puts "wiring removed from $neighbours more nets beside [dict size $changed_insts] new or resized cells"

# Guides for every net, from a fresh global route with the settings of the
# global route stage. Nets that keep their wiring ignore them. The
# incremental global route stopped on GRT-0703 at the start of setup
# repair on this fully routed database (run route_4).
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
