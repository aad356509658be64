# Placed timing and area at SS

source $::env(FLOW_DIR)/setup.tcl
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
read_db $results/3_place.odb
read_sdc $::env(PROJECT_DIR)/constraints/func.sdc
source $::env(FLOW_DIR)/rules.tcl
estimate_parasitics -placement

set block [ord::get_db_block]

# Stop on an open supply
set open_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open_pins
        }
    }
}
if {$open_pins} {
    error "$open_pins supply pins are on no net"
}
check_power_grid -net VDD
check_power_grid -net VSS

# Cells by threshold voltage
set cells 0
set flavours [dict create R 0 L 0 SL 0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
    incr cells
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
        dict incr flavours $flavour
    }
}

# Worst paths with their logic depth
# Path pins run from the endpoint back through the launching clock, so the
# data path begins at the last register output or data input port.
proc path_summary {path_end} {
    set start ""
    set levels 0
    foreach pin [lreverse [lrange [[$path_end path] pins] 1 end]] {
        set name [get_full_name $pin]
        if {[$pin is_top_level_port] && [get_clocks -quiet $name] eq ""} {
            set start $name
            set levels 0
        } elseif {[regexp {/(QN?|rd_out\[\d+\])$} $name]} {
            set start $name
            set levels 0
        } elseif {$start ne "" && [$pin is_driver]} {
            incr levels
        }
    }
    return [format "%9.1f  %3d  %s -> %s" [sta::time_sta_ui [$path_end slack]] $levels \
        $start [get_full_name [$path_end pin]]]
}

check_setup -verbose > $reports/3_place_check_setup.rpt
set unconstrained 0
regexp {There are (\d+) unconstrained endpoints} [exec cat $reports/3_place_check_setup.rpt] -> unconstrained

set summary [open $reports/3_place_summary.txt w]
puts $summary [format "cells %d (RVT %d, LVT %d, SLVT %d, SLVT %.1f%%)" $cells \
    [dict get $flavours R] [dict get $flavours L] [dict get $flavours SL] \
    [expr {100.0 * [dict get $flavours SL] / $cells}]]
puts $summary "setup WNS [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps"
puts $summary "setup TNS [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] ps"
puts $summary "hold WNS [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps (ideal clocks)"
puts $summary "unconstrained endpoints $unconstrained"
puts $summary "\n    slack  lvl  path"
set worst {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 40 -endpoint_path_count 1] {
    lappend worst [list [$path_end slack] $path_end]
}
foreach entry [lrange [lsort -real -index 0 $worst] 0 39] {
    puts $summary [path_summary [lindex $entry 1]]
}
close $summary

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $reports/3_place_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/3_place_hold.rpt
report_design_area

# Outlines for the placement picture
set boxes [open $reports/3_place_boxes.txt w]
set dbu [$block getDbUnitsPerMicron]
proc box_line {kind box dbu} {
    return [format "%s %.3f %.3f %.3f %.3f" $kind [expr {[$box xMin] / double($dbu)}] \
        [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
puts $boxes [box_line die [$block getDieArea] $dbu]
foreach blockage [$block getBlockages] {
    puts $boxes [box_line halo [$blockage getBBox] $dbu]
}
foreach obstruction [$block getObstructions] {
    puts $boxes [box_line keepout [$obstruction getBBox] $dbu]
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set kind macro
    } elseif {[string match SDF* [$master getName]] || [string match DFF* [$master getName]]} {
        set kind flop
    } else {
        set kind cell
    }
    puts $boxes [box_line $kind [$inst getBBox] $dbu]
}
close $boxes

# Congestion
# A trial global route, not saved, shows the overflow and the slack once the
# wires take real detours. Clock nets have no tree yet, so they are marked
# special to keep them out of it.
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in {CLK GCLK clk} && [$iterm getNet] ne "NULL"} {
            [$iterm getNet] setSpecial
        }
    }
}
set_global_routing_layer_adjustment M2-M7 0.25
global_route -verbose -allow_congestion -congestion_report_file $reports/3_place_congestion.rpt
estimate_parasitics -global_routing
set summary [open $reports/3_place_summary.txt a]
puts $summary "\nafter a trial global route:"
puts $summary "setup WNS [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps"
puts $summary "setup TNS [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] ps"
close $summary

puts [exec cat $reports/3_place_summary.txt]

# Stop on an unconstrained endpoint or any other timing setup warning
if {[file size $reports/3_place_check_setup.rpt] > 0} {
    puts [exec cat $reports/3_place_check_setup.rpt]
    error "check_setup is not clean, $unconstrained unconstrained endpoints"
}
