# Clock report per clock region, at the slow corner or the typical one
#
# Measures what the sign-off command does not: insertion delay at every
# flop and SRAM clock pin, skew across all regions and within each,
# regional gate clock arrival, sink transition, and the arrival at the port
# registers against the clock's mean. Targets are the specification's
# (Clocking, Insertion budget).
#
# Environment: CLOCK_DB (database), CLOCK_SPEF (a SPEF; without it the
# placement estimate is used and the report says so), CLOCK_OUT (report
# file), CLOCK_CORNER (slow, the default, or typical, where sign-off reads
# the clock-pin transition). Exits 3 when a target is missed, and with a Tcl
# error when a figure cannot be measured.

set corner [expr {[info exists ::env(CLOCK_CORNER)] && $::env(CLOCK_CORNER) ne "" ? $::env(CLOCK_CORNER) : "slow"}]
if {$corner eq "slow"} {
    source $::env(FLOW_DIR)/setup.tcl
} elseif {$corner eq "typical"} {
    set platform $::env(PLATFORM_DIR)
    source $platform/liberty_suppressions.tcl
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {R L SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach ram {fakeram7_128x64 fakeram_256x64} {
        read_lef $platform/lef/$ram.lef
    }
    foreach vt {RVT LVT SLVT} {
        foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
            read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_${date}.lib*]
        }
    }
    foreach ram {fakeram7_128x64 fakeram_256x64} {
        read_liberty $platform/lib/NLDM/$ram.lib
    }
    set_thread_count 8
} else {
    error "CLOCK_CORNER is $corner, not slow or typical"
}
read_db $::env(CLOCK_DB)
read_sdc $::env(PROJECT_DIR)/constraints/func.sdc
source $::env(FLOW_DIR)/rules.tcl
source $::env(FLOW_DIR)/netlist.tcl
set_propagated_clock [all_clocks]
# An extraction in this session read the routed tree of run route_4 about
# a third faster than its written and re-read SPEF (87 against 124 ps at
# the regional gates), so the report takes only a SPEF.
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) eq "extract"} {
    error "CLOCK_SPEF=extract is not supported: give the SPEF of make views"
} elseif {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
    read_spef $::env(CLOCK_SPEF)
    set parasitics "extracted ($::env(CLOCK_SPEF))"
} else {
    estimate_parasitics -placement
    set parasitics "placement estimate"
}
# A full timing update ahead of the pin queries
report_worst_slack -max

set targets {insertion 350 skew 80 gate 150 transition 45 port 30}
set block [ord::get_db_block]

# Property values come back in the SDC's unit, ps.
proc arrival {pin} {
    set value [get_property $pin arrival_max_rise]
    if {![string is double -strict $value]} {
        error "no arrival at [get_full_name $pin]"
    }
    return $value
}
proc transition {pin} {
    set value [get_property $pin slew_max]
    if {![string is double -strict $value]} {
        error "no transition at [get_full_name $pin]"
    }
    return $value
}

# Region of a clock net: the regional gate above it, or common.
array set net_region {}
proc region_of {net} {
    global net_region
    set name [$net getName]
    if {[info exists net_region($name)]} {
        return $net_region($name)
    }
    set region ""
    set driver [driver_of $net]
    if {$driver eq ""} {
        set region common
    } else {
        set cell [$driver getInst]
        if {[regexp {^g_region\\?\[(\d)\\?\]\.u_region\.u_enable\.u_gate\.u_icg$} [$cell getName] -> index]} {
            set region $index
        } elseif {[is_repeater $cell] || [string match ICG* [[$cell getMaster] getName]]} {
            set input [expr {[is_repeater $cell] ? [lindex [input_pins $cell] 0] : [$cell findITerm CLK]}]
            set region [region_of [$input getNet]]
        } else {
            set region common
        }
    }
    set net_region($name) $region
    return $region
}

# Sinks of each clock
set sinks {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[is_register $inst]} {
        set iterm [$inst findITerm CLK]
        set kind flop
    } elseif {[string match fakeram* $master]} {
        set iterm [$inst findITerm clk]
        set kind sram
    } else {
        continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        error "[$inst getName] has an unconnected clock pin"
    }
    if {$kind eq "flop"} {
        set clock [clock_root $inst]
    } else {
        # clock_root follows CLK; an SRAM's pin is clk
        set walk $net
        while {[set driver [driver_of $walk]] ne "" && ([is_repeater [$driver getInst]] ||
               [string match ICG* [[[$driver getInst] getMaster] getName]])} {
            set cell [$driver getInst]
            set walk [[expr {[is_repeater $cell] ? [lindex [input_pins $cell] 0] : [$cell findITerm CLK]}] getNet]
        }
        set clock [lindex [concat [lmap b [$walk getBTerms] {$b getName}] [$walk getName]] 0]
    }
    set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    set region [expr {$clock eq "clk_core" ? [region_of $net] : $clock}]
    lappend sinks [list $region $kind [arrival $pin] [transition $pin] [$inst getName]]
}

# Port registers on clk_core: the first register behind an input port and
# the last one ahead of an output port, through buffers and inverters.
set port_registers {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![regexp {^(shot_in_|col_)} $name]} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    if {[$bterm getIoType] eq "INPUT"} {
        set frontier [list $net]
        while {[llength $frontier]} {
            set next {}
            foreach n $frontier {
                foreach iterm [$n getITerms] {
                    if {![$iterm isInputSignal]} continue
                    set cell [$iterm getInst]
                    if {[is_repeater $cell]} {
                        lappend next [[lindex [output_pins $cell] 0] getNet]
                    } elseif {[is_register $cell]} {
                        dict set port_registers [$cell getName] 1
                    }
                }
            }
            set frontier $next
        }
    } else {
        lassign [data_source [lindex [$net getITerms] 0]] cell single
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set source_cell [$iterm getInst]
                while {[is_repeater $source_cell]} {
                    set source_cell [[driver_of [[lindex [input_pins $source_cell] 0] getNet]] getInst]
                }
                if {[is_register $source_cell]} {
                    dict set port_registers [$source_cell getName] 1
                }
            }
        }
    }
}

# Figures
set out [open $::env(CLOCK_OUT) w]
set failed 0
proc line {text} {
    upvar out out
    puts $out $text
    puts $text
}
proc judge {figure limit} {
    upvar failed failed
    if {$figure > $limit} {
        set failed 1
        return MISS
    }
    return met
}
proc stats {values} {
    set n [llength $values]
    set sum 0.0
    foreach v $values { set sum [expr {$sum + $v}] }
    return [list $n [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [expr {$sum / $n}]]
}

line "Clock report, $corner corner, [clock format [clock seconds] -gmt 1 -format {%Y-%m-%d %H:%M UTC}]"
line "Database: $::env(CLOCK_DB)"
line "Parasitics: $parasitics"
line ""
line [format "%-10s %6s %5s %9s %9s %9s %7s %10s %10s %10s" \
    region flops srams "min ps" "max ps" "mean ps" "skew" "max tran" "insertion" "transition"]

set core_arrivals {}
foreach sink $sinks {
    if {[regexp {^(common|\d)$} [lindex $sink 0]]} {
        lappend core_arrivals [lindex $sink 2]
    }
}
if {![llength $core_arrivals]} {
    error "no clk_core sinks found"
}
lassign [stats $core_arrivals] n core_min core_max core_mean

foreach region {common 0 1 2 3 clk_fab clk_stage} {
    set arrivals {}
    set transitions {}
    set flops 0
    set srams 0
    foreach sink $sinks {
        if {[lindex $sink 0] ne $region} continue
        lappend arrivals [lindex $sink 2]
        lappend transitions [lindex $sink 3]
        if {[lindex $sink 1] eq "flop"} { incr flops } else { incr srams }
    }
    if {![llength $arrivals]} {
        line "$region: no sinks"
        set failed 1
        continue
    }
    lassign [stats $arrivals] n low high mean
    set tran [tcl::mathfunc::max {*}$transitions]
    set insertion_limit [dict get $targets insertion]
    line [format "%-10s %6d %5d %9.1f %9.1f %9.1f %7.1f %10.1f %10s %10s" \
        $region $flops $srams $low $high $mean [expr {$high - $low}] $tran \
        [expr {[string match clk_* $region] ? "-" : [judge $high $insertion_limit]}] \
        [judge $tran [dict get $targets transition]]]
}
line ""
set skew [expr {$core_max - $core_min}]
line [format "clk_core skew across all regions: %.1f ps (target %d): %s" \
    $skew [dict get $targets skew] [judge $skew [dict get $targets skew]]]
line [format "clk_core mean arrival: %.1f ps" $core_mean]

# Regional gates
line ""
foreach inst [$block getInsts] {
    if {[regexp {^g_region\\?\[(\d)\\?\]\.u_region\.u_enable\.u_gate\.u_icg$} [$inst getName] -> index]} {
        set pin [get_pins "[$inst getName]/CLK"]
        set value [arrival $pin]
        line [format "regional gate %d clock arrival: %.1f ps (target %d): %s" \
            $index $value [dict get $targets gate] [judge $value [dict get $targets gate]]]
    }
}

# Port registers against the mean
line ""
set by_name {}
foreach sink $sinks {
    dict set by_name [lindex $sink 4] $sink
}
foreach region {common 0 1 2 3} {
    set worst 0.0
    set count 0
    dict for {name one} $port_registers {
        set sink [dict get $by_name $name]
        if {[lindex $sink 0] ne $region} continue
        incr count
        set worst [expr {max($worst, abs([lindex $sink 2] - $core_mean))}]
    }
    if {!$count} {
        line "region $region: no port registers"
        set failed 1
        continue
    }
    line [format "region %-6s %4d port registers, worst arrival off the mean: %.1f ps (target %d): %s" \
        $region $count $worst [dict get $targets port] [judge $worst [dict get $targets port]]]
}
line ""
line [expr {$failed ? "CLOCK REPORT: targets missed" : "CLOCK REPORT: all targets met"}]
close $out
exit [expr {$failed ? 3 : 0}]
