# Threshold swaps on the routed database: setup and slew repair on the
# extraction of the final route, without new cells or new wiring
#
# The repair of 5_4_route works on the first route's wiring and routes the
# nets that it touched again, so the final route is timed by nothing that
# repairs it: in run signoff_9, after a second route of every net, its worst setup paths carried an OR4x1 of
# the regular threshold on a 17.8 fF wire (154 ps) and a BUFx3 of the low
# threshold on a 32 fF wire (147 ps of slew), and 14 pins broke the slew
# limit. A cell of another threshold flavour has the same outline and the
# same pins (the kit's three LEFs), so swapping it changes neither the
# placement nor a wire, and the routed database stays routed. This stage
# swaps only thresholds: regular and low threshold cells on failing setup
# paths, and the drivers of pins over the slew limit, go to the
# super-low threshold. Cells on paths with little hold slack at the fast
# corner are left alone, since a faster cell there would break hold.

source $::env(FLOW_DIR)/corners.tcl
set platform $::env(PLATFORM_DIR)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set source_db [expr {[info exists ::env(VT_ECO_IN)] ? $::env(VT_ECO_IN) : "$results/5_4_route.odb"}]
set out_db [expr {[info exists ::env(VT_ECO_OUT)] ? $::env(VT_ECO_OUT) : "$results/5_5_vt.odb"}]
read_db $source_db
set block [ord::get_db_block]
set db [ord::get_db]

foreach inst [$block getInsts] {
    if {[$block findNet [$inst getName]] ne "NULL"} {
        $inst rename [$inst getName]_buffer
    }
}
source $::env(FLOW_DIR)/rules.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# Parasitics: the extraction of 5_5_extract (flow/extract_route.tcl), made
# in a session of its own, since an extraction here would write the
# database back without the router's patch shapes. Nothing here changes a
# wire, so the one extraction stays valid for every swap.
set spef [expr {[info exists ::env(VT_SPEF)] ? $::env(VT_SPEF) : "$results/5_5_extracted.spef"}]
if {![file exists $spef]} {
    error "no extraction of the final route: $spef"
}
# The placement estimate first sets the repair's own parasitics source for
# the nets of swapped cells; the extraction then replaces it on every net.
estimate_parasitics -placement
proc read_extraction {} {
    read_spef -corner slow $::spef
    read_spef -corner fast $::spef
}
read_extraction
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/func.sdc
source $::env(FLOW_DIR)/netlist.tcl
# scan_en stays free, as in the repair stages, so that the shift hops are
# timed for hold with the functional paths.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]

puts "Before the threshold swaps, extracted wiring of the final route"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -violators

# Masters and outlines before the swaps
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Hold guard
# Every cell on the worst hold path of an endpoint with under
# hold_guard ps of slack at the fast corner keeps its threshold.
set hold_guard [expr {[info exists ::env(VT_HOLD_GUARD)] ? $::env(VT_HOLD_GUARD) : 15.0}]
set guarded [dict create]
foreach path [find_timing_paths -path_delay min -corner fast -slack_max $hold_guard \
        -group_path_count 1000000 -endpoint_path_count 1] {
    foreach ref [get_property $path points] {
        set cell [get_cells -quiet -of_objects [get_property $ref pin]]
        if {$cell eq ""} continue
        dict set guarded [get_full_name $cell] $cell
    }
}
set_dont_touch [dict values $guarded]
puts "Cells held at their threshold on paths under $hold_guard ps of hold slack: [dict size $guarded]"

# Setup: threshold swaps only
# The resizer's own threshold move crashed here (signal 11 in
# GlobalRouter::addDirtyNet, called from its swap on a database with no
# global routes), so the swaps are made directly. Each round takes the
# worst path of every endpoint under the margin at the slow corner and
# moves each combinational cell and buffer on it that has a faster flavour
# to the super-low threshold; registers keep theirs, since a faster flop
# would shorten its own scan hop. Each round ends by reading the
# extraction again, which still holds, since no wire changed.
proc vt_twin {master_name flavour} {
    if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master_name -> stem vt]} {
        return ""
    }
    if {$vt eq $flavour} {
        return ""
    }
    set twin [[ord::get_db] findMaster $stem$flavour]
    return [expr {$twin eq "NULL" ? "" : $twin}]
}
set setup_margin [expr {[info exists ::env(VT_SETUP_MARGIN)] ? $::env(VT_SETUP_MARGIN) : 5.0}]
set vt_rounds [expr {[info exists ::env(VT_ROUNDS)] ? $::env(VT_ROUNDS) : 6}]
for {set round 1} {$round <= $vt_rounds} {incr round} {
    set swaps 0
    set paths [find_timing_paths -path_delay max -corner slow -slack_max $setup_margin \
        -group_path_count 100000 -endpoint_path_count 1]
    foreach path $paths {
        foreach ref [get_property $path points] {
            set cell [get_cells -quiet -of_objects [get_property $ref pin]]
            if {$cell eq ""} continue
            if {[dict exists $guarded [get_full_name $cell]]} continue
            set inst [sta::sta_to_db_inst $cell]
            if {$inst eq "NULL" || [is_register $inst] || [string match fakeram* [[$inst getMaster] getName]]} continue
            set twin [vt_twin [[$inst getMaster] getName] SL]
            if {$twin eq ""} continue
            $inst swapMaster $twin
            incr swaps
        }
    }
    read_extraction
    puts "Threshold round $round: [llength $paths] endpoints under $setup_margin ps, $swaps cells swapped"
    report_worst_slack -max
    report_tns
    if {!$swaps} break
}

# Slew: the driver of each pin over the limit goes to the super-low
# threshold where it has that flavour. The limit is taken 4% under the
# Liberty's 320 ps here, because sign-off's own extraction read seven pins
# up to 1.6 ps over it at FF where this stage's extraction read none (run
# timing_14).
set slew_swaps 0
set_max_transition 307 [current_design]
sta::redirect_string_begin
report_check_types -max_slew -violators
set slew_report [sta::redirect_string_end]
set slew_pins {}
foreach line [split $slew_report "\n"] {
    if {[regexp {^\s*(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\(VIOLATED\)\s*$} $line -> name]} {
        lappend slew_pins $name
    }
}
set counted [sta::max_slew_violation_count]
if {[llength $slew_pins] != $counted} {
    error "read [llength $slew_pins] slew violators from the report, the timer counts $counted:\n$slew_report"
}
foreach name $slew_pins {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        set pin [get_ports $name]
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
        set cell [get_cells -of_objects $driver]
        if {[dict exists $guarded [get_full_name $cell]]} continue
        set inst [sta::sta_to_db_inst $cell]
        set twin [vt_twin [[$inst getMaster] getName] SL]
        if {$twin ne ""} {
            $inst swapMaster $twin
            incr slew_swaps
        }
    }
}
puts "Drivers of pins over the slew limit swapped to the super-low threshold: $slew_swaps"
read_extraction
unset_dont_touch [dict values $guarded]

# Every changed cell keeps its outline and pins, so nothing moved.
set swapped 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
        error "the threshold stage added cell $name"
    }
    set old [$db findMaster [dict get $masters $name]]
    set new [$inst getMaster]
    if {$old eq $new} continue
    if {[$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight]} {
        error "$name changed outline: [$old getName] to [$new getName]"
    }
    foreach mterm [$old getMTerms] {
        if {[$new findMTerm [$mterm getName]] eq "NULL"} {
            error "$name lost pin [$mterm getName]: [$old getName] to [$new getName]"
        }
    }
    incr swapped
}
if {[llength [$block getInsts]] != [dict size $masters]} {
    error "the threshold stage removed cells"
}
puts "Cells swapped to another threshold: $swapped"

puts "After the threshold swaps, extracted wiring of the final route"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -violators
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -format end
report_checks -path_delay min -corner fast -group_path_count 20 -endpoint_path_count 1 -format end
write_db $out_db
