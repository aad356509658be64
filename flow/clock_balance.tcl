# Common region's gated branches, brought to the regions' mean arrival
#
# Sourced by cts.tcl once every tree is built. A fine-grained gate's
# branch below it takes from 40 ps (a few registers on the gate itself) to
# over 150 ps (a tree of several hundred registers), while the common tree
# above the gates is balanced to the gates' clock pins. Each gate whose
# registers arrive away from the regions' mean therefore takes its clock
# from another net of the clock network: a net nearer the hub for a late
# branch, always along the gate's own path through the tree, and the
# result is measured again after each round.

set balance_tolerance 8.0
set balance_rounds [expr {[info exists ::env(CTS_BALANCE_ROUNDS)] ? $::env(CTS_BALANCE_ROUNDS) : 6}]

proc gate_output_net {gate} {
    return [[$gate findITerm GCLK] getNet]
}

# Registers and SRAMs below a clock net, through repeaters and gates
proc clock_sinks {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[is_repeater $inst]} {
            set out [[lindex [output_pins $inst] 0] getNet]
            if {$out ne "NULL"} {
                lappend pins {*}[clock_sinks $out]
            }
        } elseif {[string match ICG* $master]} {
            if {[[$iterm getMTerm] getName] eq "CLK"} {
                lappend pins {*}[clock_sinks [gate_output_net $inst]]
            }
        } elseif {[is_register $inst] || [string match fakeram* $master]} {
            lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
    return $pins
}

proc pin_arrival {name} {
    set value [get_property [get_pins $name] arrival_max_rise]
    if {![string is double -strict $value]} {
        error "no clock arrival at $name"
    }
    return $value
}

proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [pin_arrival $pin]}]
    }
    return [expr {$sum / [llength $pins]}]
}

# Target: the mean arrival at the regions' registers and SRAMs
set region_sinks {}
foreach entry [dict values $region_gate] {
    lappend region_sinks {*}[clock_sinks [gate_output_net $entry]]
}

# Early regions
# The four regional trees differ by their spread from the hub: on the
# placement estimate of run cts_5 region 1's registers saw the clock 15.6
# ps before the regions' mean and region 2's 14.5 ps after it, and on the
# routed tree of run signoff_9 region 1's first column took col_ready[4]
# 63 ps early against the port budget's register (setup -27.3 ps). A
# region more than half a stage before the regions' mean takes one
# repeater at the root of its tree, beside the tree's first buffer, where
# the gate's long output wire already ends, and keeps it if that brings
# its mean nearer.
estimate_parasitics -placement
foreach region [lsort [dict keys $region_gate]] {
    set gate [dict get $region_gate $region]
    set net [gate_output_net $gate]
    set sinks [clock_sinks $net]
    set before [expr {[mean_arrival $sinks] - [mean_arrival $region_sinks]}]
    if {$before >= -12.0} continue
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] != 1 || ![is_repeater [[lindex $loads 0] getInst]]} {
        error "regional gate $region does not drive one tree root"
    }
    set root [[lindex $loads 0] getInst]
    set repeater [odb::dbInst_create $block [$db findMaster BUFx16f_ASAP7_75t_$clock_vt] clkbuf_region_root_$region]
    set out [odb::dbNet_create $block clk_region_root_$region]
    $out setSigType CLOCK
    [$repeater findITerm A] connect $net
    [$repeater findITerm Y] connect $out
    [lindex $loads 0] connect $out
    lassign [$root getLocation] rx ry
    $repeater setLocation $rx $ry
    $repeater setPlacementStatus PLACED
    detailed_placement
    estimate_parasitics -placement
    set after [expr {[mean_arrival $sinks] - [mean_arrival $region_sinks]}]
    if {abs($after) >= abs($before)} {
        [lindex $loads 0] connect $net
        odb::dbInst_destroy $repeater
        odb::dbNet_destroy $out
        puts [format "Region %s: a root repeater would take its mean from %.1f to %.1f ps off the regions' mean, not added" $region $before $after]
    } else {
        puts [format "Region %s: root repeater takes its mean from %.1f to %.1f ps off the regions' mean" $region $before $after]
    }
}

# The fine-grained gates of the common region, and the nets that may feed
# them: the trunk, the hub's common net and every net of the common tree
# above the gates.
set regional_gates [dict values $region_gate]
set fine_gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [lsearch -exact $regional_gates $inst] < 0} {
        lappend fine_gates $inst
    }
}
proc common_tree_nets {net} {
    set nets [list $net]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [is_repeater [$iterm getInst]]} {
            set out [[lindex [output_pins [$iterm getInst]] 0] getNet]
            if {$out ne "NULL"} {
                lappend nets {*}[common_tree_nets $out]
            }
        }
    }
    return $nets
}
set feed_nets [concat [lrange $trunk_nets 0 end-1] [list $feed_hub_net] [lrange [common_tree_nets $common_net] 1 end]]
set common_gates {}
foreach gate $fine_gates {
    if {[lsearch -exact [concat $feed_nets [list $common_net]] [[$gate findITerm CLK] getNet]] >= 0} {
        lappend common_gates $gate
    }
}
puts "Balancing [llength $common_gates] fine-grained gates of the common region over [llength $feed_nets] nets"

# The ancestors of a gate's clock net: the nets ahead of it through the
# common tree's buffers and the trunk, nearest first
proc clock_ancestors {net} {
    set nets {}
    while {[set driver [driver_of $net]] ne ""} {
        set inst [$driver getInst]
        if {![is_repeater $inst]} break
        set net [[lindex [input_pins $inst] 0] getNet]
        lappend nets $net
    }
    return $nets
}

# A late branch moves up its own path toward the hub, one net a round,
# while the driver's output arrival plus an Elmore estimate of the new
# stem (M5) comes nearer the arrival it needs than the present one. Early
# branches stay where they are, so every step goes one way and the rounds
# end. Moving early branches back down as well made the others later
# (run cts_3).
set wire_ps_per_um2 1.9e-3
set moves {}
set held [dict create]
proc net_transition {net} {
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            set worst [expr {max($worst, [get_property $pin slew_max])}]
        }
    }
    return $worst
}
# Late branches take their clock through shared feeds. Tapped one gate at
# a time, they piled onto a few nets of the common tree, each with a stem of
# its own (nine rewrite log gates on one net, eight on another), and came
# 15 to 35 ps later than the estimate that chose the tap (chain route_13). Late
# gates within feed_gap um of each other whose branches want their clock
# within feed_window ps are grouped, up to feed_size a group. Each group gets
# one feed buffer at its centroid, fed through a stem from the net of the
# common tree or trunk that best gives the wanted arrival (its driver's
# arrival plus about stage_ps a buffer). The result is measured, and a group
# still off by more than the tolerance takes its feed again from the net
# that the measured error calls for, for up to feed_rounds rounds.
set stage_ps 25.0
set feed_gap 30
set feed_size 8
set feed_window 12.0
set feed_rounds [expr {[info exists ::env(CTS_FEED_ROUNDS)] ? $::env(CTS_FEED_ROUNDS) : 4}]
set ::feed_buffers 0

proc feed_estimate {net cx cy} {
    global dbu stem_stage stage_ps
    set driver [driver_of $net]
    if {$driver eq ""} {
        return ""
    }
    set driver_inst [$driver getInst]
    lassign [$driver_inst getLocation] dx dy
    set distance [expr {double(abs($dx - $cx) + abs($dy - $cy)) / $dbu}]
    set buffers [expr {max(1, int(ceil($distance / $stem_stage)))}]
    set out [pin_arrival "[$driver_inst getName]/[[$driver getMTerm] getName]"]
    return [list [expr {$out + $buffers * $stage_ps}] $dx $dy]
}

proc choose_feed {wanted cx cy bias} {
    set best ""
    set best_miss 0.0
    foreach net $::feed_nets {
        set estimate [feed_estimate $net $cx $cy]
        if {$estimate eq ""} continue
        set miss [expr {abs([lindex $estimate 0] + $bias - $wanted)}]
        if {$best eq "" || $miss < $best_miss} {
            set best [concat [list $net] $estimate]
            set best_miss $miss
        }
    }
    return $best
}

proc build_feed {choice cx cy gates} {
    global block db clock_vt site_width row_height
    lassign $choice net estimate dx dy
    set first [expr {$::stem_buffers + 1}]
    set head [clock_stem $net $dx $dy $cx $cy]
    set created {}
    for {set index $first} {$index <= $::stem_buffers} {incr index} {
        lappend created clkbuf_stem_$index
    }
    set feed [odb::dbInst_create $block [$db findMaster BUFx12f_ASAP7_75t_$clock_vt] clkbuf_feed_[incr ::feed_buffers]]
    set feed_net [odb::dbNet_create $block clk_feed_$::feed_buffers]
    $feed_net setSigType CLOCK
    [$feed findITerm A] connect $head
    [$feed findITerm Y] connect $feed_net
    $feed setLocation [expr {($cx / $site_width) * $site_width}] [expr {($cy / $row_height) * $row_height}]
    $feed setPlacementStatus PLACED
    lappend created [$feed getName]
    foreach gate $gates {
        [$gate findITerm CLK] connect $feed_net
    }
    return $created
}

proc destroy_feed {names} {
    global block
    foreach name $names {
        set inst [$block findInst $name]
        set out [[lindex [output_pins $inst] 0] getNet]
        odb::dbInst_destroy $inst
        if {$out ne "NULL"} {
            odb::dbNet_destroy $out
        }
    }
}

proc group_error {gates} {
    set sinks {}
    set sum 0.0
    foreach gate $gates {
        lappend sinks {*}[clock_sinks [gate_output_net $gate]]
        set sum [expr {$sum + [pin_arrival "[$gate getName]/CLK"]}]
    }
    return [list [expr {$sum / [llength $gates]}] [expr {[mean_arrival $sinks] - [mean_arrival $::region_sinks]}]]
}

# Each round first gives the gates that are late now, and in no group yet,
# feeds of their own. Then each group off by more than the tolerance, the
# worst first, tries the net that its measured error calls for, and keeps
# it only if the group is measured nearer the target on it. Moved all at
# once, the groups changed each other's nets and swung from 12 to 24 ps
# off over three rounds (run cts_10).
set groups {}
for {set round 0} {$round < $feed_rounds} {incr round} {
    estimate_parasitics -placement
    set target [mean_arrival $region_sinks]
    set late {}
    foreach gate $common_gates {
        if {[dict exists $held [$gate getName]]} continue
        set sinks [clock_sinks [gate_output_net $gate]]
        if {![llength $sinks]} continue
        set error [expr {[mean_arrival $sinks] - $target}]
        if {$error <= $balance_tolerance} continue
        lassign [$gate getLocation] gx gy
        lappend late [list $gate [expr {[pin_arrival "[$gate getName]/CLK"] - $error}] $gx $gy]
    }
    set late [lsort -real -index 1 $late]
    set taken [dict create]
    set added 0
    foreach seed $late {
        lassign $seed gate wanted sx sy
        if {[dict exists $taken $gate]} continue
        set members [list $seed]
        dict set taken $gate 1
        foreach other $late {
            if {[llength $members] >= $feed_size} break
            lassign $other other_gate other_wanted ox oy
            if {[dict exists $taken $other_gate]} continue
            if {abs($other_wanted - $wanted) > $feed_window} continue
            if {abs($ox - $sx) + abs($oy - $sy) > $feed_gap * $dbu} continue
            lappend members $other
            dict set taken $other_gate 1
        }
        set sum_x 0
        set sum_y 0
        set sum_wanted 0.0
        set gates {}
        foreach member $members {
            lassign $member gate wanted gx gy
            incr sum_x $gx
            incr sum_y $gy
            set sum_wanted [expr {$sum_wanted + $wanted}]
            lappend gates $gate
            dict set held [$gate getName] 1
        }
        set count [llength $members]
        set cx [expr {$sum_x / $count}]
        set cy [expr {$sum_y / $count}]
        set wanted [expr {$sum_wanted / $count}]
        set choice [choose_feed $wanted $cx $cy 0.0]
        set created [build_feed $choice $cx $cy $gates]
        lappend groups [list $gates $cx $cy $choice $created]
        incr added
        puts [format "Feed %d: %d late gates, wanted %.1f ps, estimate %.1f ps from %s" \
            $::feed_buffers $count $wanted [lindex $choice 1] [[lindex $choice 0] getName]]
    }

    estimate_parasitics -placement
    set order {}
    foreach group $groups {
        lappend order [list [expr {abs([lindex [group_error [lindex $group 0]] 1])}] $group]
    }
    set moved 0
    set worst 0.0
    set next_groups {}
    foreach entry [lsort -real -decreasing -index 0 $order] {
        lassign [lindex $entry 1] gates cx cy choice created
        lassign [group_error $gates] arrival error
        set worst [expr {max($worst, abs($error))}]
        if {abs($error) > $balance_tolerance} {
            set bias [expr {$arrival - [lindex $choice 1]}]
            set new_choice [choose_feed [expr {$arrival - $error}] $cx $cy $bias]
            if {[lindex $new_choice 0] ne [lindex $choice 0]} {
                set old_net [[[lindex $gates 0] findITerm CLK] getNet]
                set new_created [build_feed $new_choice $cx $cy $gates]
                estimate_parasitics -placement
                lassign [group_error $gates] new_arrival new_error
                if {abs($new_error) < abs($error) - 2.0} {
                    destroy_feed $created
                    puts [format "Feed round %d: %d gates %.1f ps off from %s, now %.1f ps off from %s" \
                        $round [llength $gates] $error [[lindex $choice 0] getName] $new_error [[lindex $new_choice 0] getName]]
                    set choice $new_choice
                    set created $new_created
                    incr moved
                } else {
                    foreach gate $gates {
                        [$gate findITerm CLK] connect $old_net
                    }
                    destroy_feed $new_created
                    estimate_parasitics -placement
                }
            }
        }
        lappend next_groups [list $gates $cx $cy $choice $created]
    }
    set groups $next_groups
    puts [format "Feed round %d: target %.1f ps, %d new groups, worst group %.1f ps off, %d feeds moved" \
        $round $target $added $worst $moved]
    detailed_placement
    if {!$added && !$moved} break
}


set origin [dict create]
foreach gate $common_gates {
    dict set origin [$gate getName] [concat [list [[$gate findITerm CLK] getNet]] \
        [clock_ancestors [[$gate findITerm CLK] getNet]]]
}
for {set round 0} {$round < $balance_rounds} {incr round} {
    estimate_parasitics -placement
    set target [mean_arrival $region_sinks]
    set moved 0
    set worst 0.0
    foreach gate $common_gates {
        set sinks [clock_sinks [gate_output_net $gate]]
        if {![llength $sinks]} continue
        set gate_arrival [pin_arrival "[$gate getName]/CLK"]
        set error [expr {[mean_arrival $sinks] - $target}]
        set worst [expr {max($worst, abs($error))}]
        if {abs($error) <= $balance_tolerance} continue

        if {[dict exists $held [$gate getName]]} continue
        set path [dict get $origin [$gate getName]]
        set current [[$gate findITerm CLK] getNet]
        set index [lsearch -exact $path $current]
        lassign [$gate getLocation] gx gy
        if {$error < 0} continue

        # One net up the path per round, unless that overshoots the wanted
        # arrival by more than the tolerance
        set wanted [expr {$gate_arrival - $error}]
        set best $current
        if {$index + 1 < [llength $path]} {
            set net [lindex $path [expr {$index + 1}]]
            set driver [driver_of $net]
            if {$driver ne ""} {
                set driver_inst [$driver getInst]
                lassign [$driver_inst getLocation] dx dy
                set distance [expr {double(abs($dx - $gx) + abs($dy - $gy)) / $dbu}]
                set estimate [expr {[pin_arrival "[$driver_inst getName]/[[$driver getMTerm] getName]"] \
                    + $wire_ps_per_um2 * $distance * $distance}]
                if {abs($estimate - $wanted) < $error} {
                    set best $net
                }
            }
        }
        # A move onto the common net goes to the feed hub instead.
        if {$best eq $common_net} {
            set best $feed_hub_net
        }
        if {$best ne $current} {
            [$gate findITerm CLK] connect $best
            lappend moves $gate $current $best
            incr moved
        }
    }

    # A move whose stem takes the new net's loads over 38 ps is undone, and
    # that gate stays where it is. Unchecked, such stems reached 177 ps at
    # SS on the routed tree (run route_4).
    set undone 0
    if {$moved} {
        estimate_parasitics -placement
        foreach {gate previous net} $moves {
            if {[net_transition $net] > 38.0} {
                [$gate findITerm CLK] connect $previous
                dict set held [$gate getName] 1
                incr undone
            }
        }
    }
    set moves {}
    puts [format "Balance round %d: target %.1f ps, worst branch %.1f ps off, %d gates moved, %d moves undone" \
        $round $target $worst $moved $undone]
    if {$moved == $undone} break
}

# Buffers left without loads
set removed 1
while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
        if {![is_repeater $inst] || ![regexp {^(clkbuf|delaybuf)} [$inst getName]]} continue
        set out [[lindex [output_pins $inst] 0] getNet]
        if {$out ne "NULL" && [llength [$out getITerms]] > 1} continue
        odb::dbInst_destroy $inst
        if {$out ne "NULL"} {
            odb::dbNet_destroy $out
        }
        incr removed
    }
}
