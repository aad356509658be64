# Useful skew on the routed database (5_7_skew): the capture clock of the
# last setup misses comes later by a slower threshold flavour of their leaf
# clock buffer, with no new cell and no new wire
#
# After the timing ECO of chain route_17 (5_6_eco) the setup misses that
# repair could not mend were lane 2's character-table reads into its
# stitch trim's kept_column (-3.5 ps) and a few window paths of the
# regions' deadline units, each a path of 20 levels or more of cells at
# the super-low threshold already. A leaf buffer of the low or the regular
# threshold has the outline and pins of its super-low twin (the kit's
# three LEFs), so swapping it changes neither placement nor wiring, and
# the extraction of the route stays valid. The leaf's clock then comes
# later to every register on it: setup into them gains, setup of the paths
# that they launch and hold into them lose the same. A swap stays only if
#  - each of the leaf's registers keeps at least skew_launch ps of setup at
#    SS on the paths that it launches (or what it had, if that was less),
#  - each keeps at least skew_hold ps of hold at FF on the paths into it,
#    scan hops included (or what it had, if that was less),
#  - their clock pins stay under 40 ps of transition at SS, and
#  - the worst setup slack into the leaf's registers improves.
# Only leaves whose loads are all registers are tried, none that clocks a
# register on a port (the port budgets follow the tree, 'signoff help
# timing'), and each leaf first with the low threshold, then the regular;
# the regular one only where the low one leaves the leaf's registers under
# the setup margin, so that each leaf's clock moves no later than needed.

source $::env(FLOW_DIR)/corners.tcl
set platform $::env(PLATFORM_DIR)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
read_db $results/5_6_eco.odb
set block [ord::get_db_block]
set db [ord::get_db]
foreach inst [$block getInsts] {
    if {[$block findNet [$inst getName]] ne "NULL"} {
        $inst rename [$inst getName]_buffer
    }
}
source $::env(FLOW_DIR)/rules.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# Parasitics: the extraction of 5_7_extract, made in a session of its own
set spef $results/5_7_extracted.spef
if {![file exists $spef]} {
    error "no extraction of the timing ECO's route: $spef"
}
estimate_parasitics -placement
proc read_extraction {} {
    read_spef -corner slow $::spef
    read_spef -corner fast $::spef
}
read_extraction
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/func.sdc
source $::env(FLOW_DIR)/netlist.tcl
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]

puts "Before the skew swaps, extracted wiring of the timing ECO's route"
report_worst_slack -max
report_worst_slack -min
report_tns

set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

set setup_margin 2.0
set skew_launch 2.0
set skew_hold 5.0
set sink_slew 40.0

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

proc worst_slack {paths} {
    set worst 1e9
    foreach path $paths {
        set worst [expr {min($worst, [get_property $path slack])}]
    }
    return $worst
}

# A register on a port: its D net or its output net holds a block port.
proc on_port {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND CLOCK}
            && [llength [$net getBTerms]]} {
            return 1
        }
    }
    return 0
}

# The leaf's registers and the figures that a swap must keep
proc leaf_state {sinks} {
    set cells [lmap sink $sinks {get_cells [$sink getName]}]
    set state [dict create]
    dict set state into [worst_slack [find_timing_paths -path_delay max -corner slow -to $cells \
        -group_path_count 1000 -endpoint_path_count 1]]
    dict set state launch [worst_slack [find_timing_paths -path_delay max -corner slow -from $cells \
        -group_path_count 1000 -endpoint_path_count 1]]
    dict set state hold [worst_slack [find_timing_paths -path_delay min -corner fast -to $cells \
        -group_path_count 1000 -endpoint_path_count 1]]
    set slew 0.0
    foreach sink $sinks {
        set pin [get_pins "[$sink getName]/CLK"]
        set slew [expr {max($slew, [get_property $pin slew_max])}]
    }
    dict set state slew $slew
    return $state
}

set tried [dict create]
set kept 0
for {set round 1} {$round <= 3} {incr round} {
    set paths [find_timing_paths -path_delay max -corner slow -slack_max $setup_margin \
        -group_path_count 1000 -endpoint_path_count 1]
    puts "Skew round $round: [llength $paths] endpoints under $setup_margin ps"
    set leaves [dict create]
    foreach path $paths {
        set endpoint [get_property $path endpoint]
        set cell [get_cells -quiet -of_objects $endpoint]
        if {$cell eq ""} continue
        set inst [sta::sta_to_db_inst $cell]
        if {![is_register $inst]} continue
        set clock_net [[$inst findITerm CLK] getNet]
        set driver [driver_of $clock_net]
        if {$driver eq ""} continue
        set leaf [$driver getInst]
        if {![string match clkbuf_* [$leaf getName]] || ![regexp {^BUF} [[$leaf getMaster] getName]]} continue
        dict set leaves [$leaf getName] $leaf
    }
    set swaps 0
    dict for {name leaf} $leaves {
        if {[dict exists $tried $name]} continue
        dict set tried $name 1
        set sinks {}
        set eligible 1
        foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            if {[string match clkload* [$load getName]]} continue
            if {![is_register $load] || [on_port $load]} {
                set eligible 0
                break
            }
            lappend sinks $load
        }
        if {!$eligible || ![llength $sinks]} {
            puts "leaf $name: not tried (a load that is no register, or a port register)"
            continue
        }
        set original [$leaf getMaster]
        set before [leaf_state $sinks]
        set best ""
        foreach flavour {L R} {
            set twin [vt_twin [$original getName] $flavour]
            if {$twin eq ""} continue
            $leaf swapMaster $twin
            set after [leaf_state $sinks]
            set ok [expr {[dict get $after into] > [dict get $before into]
                && [dict get $after launch] >= min($skew_launch, [dict get $before launch])
                && [dict get $after hold] >= min($skew_hold, [dict get $before hold])
                && [dict get $after slew] <= $sink_slew}]
            puts [format "leaf %s as %s: setup into %.2f -> %.2f, launched %.2f -> %.2f, hold %.2f -> %.2f, clock pin slew %.1f ps: %s" \
                $name [$twin getName] [dict get $before into] [dict get $after into] [dict get $before launch] \
                [dict get $after launch] [dict get $before hold] [dict get $after hold] [dict get $after slew] \
                [expr {$ok ? "kept" : "rejected"}]]
            if {$ok && ($best eq "" || [lindex $best 1] < $setup_margin)} {
                set best [list $twin [dict get $after into]]
            }
            $leaf swapMaster $original
        }
        if {$best ne ""} {
            $leaf swapMaster [lindex $best 0]
            incr swaps
            incr kept
        }
    }
    read_extraction
    report_worst_slack -max
    report_tns
    if {!$swaps} break
}
puts "Leaf clock buffers swapped to a slower threshold: $kept"

# Every changed cell keeps its outline and pins, so nothing moved.
set swapped 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
        error "the skew stage added cell $name"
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
    error "the skew stage removed cells"
}
puts "Cells swapped to another threshold: $swapped"

puts "After the skew swaps, extracted wiring of the timing ECO's route"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -violators
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -format end
report_checks -path_delay min -corner fast -group_path_count 20 -endpoint_path_count 1 -format end
write_db $results/5_7_skew.odb
