# Floorplan and scan targets on a floorplanned or placed database

source $::env(FLOW_DIR)/netlist.tcl
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach ram {fakeram7_128x64 fakeram_256x64} {
    read_lef $platform/lef/$ram.lef
}
read_db $::env(CHECK_DB)

set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc result {ok text} {
    global failures
    if {$ok} {
        puts "PASS $text"
    } else {
        puts "FAIL $text"
        incr failures
    }
}

# A target that a row of signoff/pending names under KEY is a miss, not a
# failure; the script then exits with 3, which only CI accepts.
set misses 0
set pending_file [file join $::env(PROJECT_DIR) signoff pending]
if {![file exists $pending_file]} {
    error "no $pending_file"
}
set f [open $pending_file]
set pending_keys [lmap line [split [read $f] \n] {lindex [split [string trim $line]] 0}]
close $f

proc target {ok text key} {
    global failures misses pending_keys
    if {$ok} {
        puts "PASS $text"
    } elseif {$key in $pending_keys} {
        puts "MISS $text, listed in signoff/pending as $key"
        incr misses
    } else {
        puts "FAIL $text"
        incr failures
    }
}

proc um {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc overlaps {box x0 y0 x1 y1} {
    return [expr {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1}]
}

set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_x1 [$core xMax]
set core_y1 [$core yMax]
set core_width [um [$core dx]]
set core_height [um [$core dy]]

# Is this database placed?
set placed 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && ![string match TAPCELL* [[$inst getMaster] getName]]} {
        set placed [$inst isPlaced]
        break
    }
}

# Outline and utilization
result [expr {abs($core_width / $core_height - 1.2) <= 0.1}] \
    [format "core %.2f x %.2f um, width to height %.2f (1.2)" $core_width $core_height [expr {$core_width / $core_height}]]
if {!$placed} {
    set area 0.0
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        set area [expr {$area + [um [$box getDX]] * [um [$box getDY]]}]
    }
    set utilization [expr {100 * $area / ($core_width * $core_height)}]
    target [expr {abs($utilization - 52) <= 4}] [format "utilization before repair %.1f%% (52%%)" $utilization] \
        check_floorplan.utilization
}

# Keep-out
set keepout_x [expr {$core_x0 + round(0.4 * [$core dx])}]
set keepout_y [expr {$core_y0 + round(0.6 * [$core dy])}]
set half [expr {round(12.5 * $dbu)}]
set halo [expr {round(5.0 * $dbu)}]
set k0x [expr {$keepout_x - $half}]
set k0y [expr {$keepout_y - $half}]
set k1x [expr {$keepout_x + $half}]
set k1y [expr {$keepout_y + $half}]
set tolerance [expr {round(0.1 * $dbu)}]

set blocked {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {abs([$box xMin] - $k0x) <= $tolerance && abs([$box yMin] - $k0y) <= $tolerance
        && abs([$box xMax] - $k1x) <= $tolerance && abs([$box yMax] - $k1y) <= $tolerance} {
        lappend blocked [[$box getTechLayer] getName]
    }
}
result [expr {[lsort $blocked] eq {M1 M2 M3 M4 M5}}] "routing blockages over the 25 um keep-out on M1 to M5 (found [lsort $blocked])"

set halo_ok 0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] <= $k0x - $halo + $tolerance && [$box yMin] <= $k0y - $halo + $tolerance
        && [$box xMax] >= $k1x + $halo - $tolerance && [$box yMax] >= $k1y + $halo - $tolerance} {
        set halo_ok 1
    }
}
result $halo_ok "placement blockage over the keep-out and its 5 um halo"

set rows_inside 0
foreach row [$block getRows] {
    if {[overlaps [$row getBBox] [expr {$k0x - $halo}] [expr {$k0y - $halo}] [expr {$k1x + $halo}] [expr {$k1y + $halo}]]} {
        incr rows_inside
    }
}
result [expr {$rows_inside == 0}] "no rows in the keep-out or its halo ($rows_inside)"

set cells_inside 0
foreach inst [$block getInsts] {
    if {[$inst isPlaced] && [overlaps [$inst getBBox] [expr {$k0x - $halo}] [expr {$k0y - $halo}] [expr {$k1x + $halo}] [expr {$k1y + $halo}]]} {
        incr cells_inside
    }
}
result [expr {$cells_inside == 0}] "no cell in the keep-out or its halo ($cells_inside)"

set supply_inside 0
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            set level [[$box getTechLayer] getRoutingLevel]
            if {$level >= 1 && $level <= 5 && [overlaps $box $k0x $k0y $k1x $k1y]} {
                incr supply_inside
            }
        }
    }
}
result [expr {$supply_inside == 0}] "no supply shape on M1 to M5 in the keep-out ($supply_inside)"

# Pins by side
proc side_of {bterm} {
    global core_x0 core_y0 core_x1 core_y1
    set box [$bterm getBBox]
    set die [[ord::get_db_block] getDieArea]
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
    if {[$box yMax] >= [$die yMax]} { return north }
    if {[$box yMin] <= [$die yMin]} { return south }
    return inside
}

set wrong {}
set top_level 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    if {[regexp {^(clk_core|clk_stage|rst_core_n|rst_stage_n|shot_in_|stage_pos_|scan_)} $name]} {
        set expected west
    } elseif {[regexp {^(clk_fab|rst_fab_n|ahb_)} $name]} {
        set expected east
    } elseif {[regexp {^col_shot\[(\d+)\]$} $name -> bit]} {
        set expected [expr {$bit / 64 < 8 ? "north" : "south"}]
    } elseif {[regexp {^col_\w+\[(\d+)\]$} $name -> column]} {
        set expected [expr {$column < 8 ? "north" : "south"}]
    } else {
        set expected unknown
    }
    if {[side_of $bterm] ne $expected} {
        lappend wrong "$name [side_of $bterm]"
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set top_level [expr {max($top_level, [[$box getTechLayer] getRoutingLevel])}]
        }
    }
}
result [expr {[llength $wrong] == 0}] "every port on its side ([lrange $wrong 0 4])"

# Routing layers
result [expr {$top_level <= 7}] "ports on M7 or below (top M$top_level)"
set signal_top 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        foreach shape [$wire getShapes] {
            set signal_top [expr {max($signal_top, [[$shape getTechLayer] getRoutingLevel])}]
        }
    }
}
result [expr {$signal_top <= 7}] "signal wires on M7 or below (top M$signal_top)"
set max_layer [$block getMaxRoutingLayer]
result [expr {$max_layer == 7}] "flow routes signals up to M7 (set to level $max_layer)"

# Queue SRAMs
# Columns follow the region index and then name order inside the region, as
# the floorplan places them.
set queues {}
set tables {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "fakeram_256x64" && [regexp {g_region\\?\[(\d+)\\?\]} [$inst getName] -> region]} {
        lappend queues [list $region [$inst getName] $inst]
    } elseif {$master eq "fakeram7_128x64"} {
        lappend tables $inst
    }
}
result [expr {[llength $queues] == 16 && [llength $tables] == 4}] "16 queue SRAMs and 4 character tables"
set queues [lsort -integer -index 0 [lsort -dictionary -index 1 $queues]]

# The pairs abut back to back and the four pin channels share the spare
# width, so no channel may be narrower than 14 um.
set ram_width [um [[[lindex $queues 0 2] getMaster] getWidth]]
set channel [expr {max(14.0, floor(($core_width - 8 * $ram_width) / 4 / 0.054) * 0.054)}]
set grid [expr {round([$tech getManufacturingGrid])}]
set misplaced {}
set previous_x1 ""
set column 0
foreach entry $queues {
    set inst [lindex $entry 2]
    set box [$inst getBBox]
    set north [expr {$column < 8}]
    set orient [$inst getOrient]
    set expected_orient [expr {$column % 2 ? "R0" : "MY"}]
    set edge_gap [expr {$north ? $core_y1 - [$box yMax] : [$box yMin] - $core_y0}]
    if {$orient ne $expected_orient} {
        lappend misplaced "column $column is $orient"
    }
    if {$edge_gap < 0 || $edge_gap > round(0.05 * $dbu)} {
        lappend misplaced "column $column is [um $edge_gap] um off its edge"
    }
    if {[$box xMin] < $core_x0 || [$box xMax] > $core_x1} {
        lappend misplaced "column $column is outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        lappend misplaced "column $column is off the manufacturing grid"
    }
    if {$column % 8 == 0} {
        set previous_x1 ""
    }
    if {$previous_x1 ne ""} {
        set gap [um [expr {[$box xMin] - $previous_x1}]]
        if {$column % 2 && abs($gap - $channel) > 0.06} {
            lappend misplaced "pin channel west of column $column is $gap um, not $channel"
        } elseif {$column % 2 == 0 && abs($gap) > 0.05} {
            lappend misplaced "pair of column $column is $gap um from its neighbour"
        }
    }
    set previous_x1 [$box xMax]
    incr column
}

set table_x {}
foreach inst $tables {
    set box [$inst getBBox]
    lappend table_x [$box xMin]
    if {[$inst getOrient] ne "R0"} {
        lappend misplaced "[$inst getName] is [$inst getOrient]"
    }
    if {[um [expr {[$box xMax] - $core_x0}]] > 0.4 * $core_width} {
        lappend misplaced "[$inst getName] is outside the west band"
    }
}
if {[llength [lsort -unique $table_x]] != 1} {
    lappend misplaced "character tables are not in one column"
}

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach first $macros {
    foreach second $macros {
        if {$first eq $second} continue
        set box [$second getBBox]
        if {[overlaps [$first getBBox] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
            lappend misplaced "[$first getName] overlaps [$second getName]"
        }
    }
}
result [expr {[llength $misplaced] == 0}] "SRAM rows, orientations, channels and character tables ([lrange $misplaced 0 3])"

# Scan chains
# Follow each chain from scan_in through SI and QN, across repair buffers, to
# scan_out.
proc next_in_chain {net} {
    set frontier [list $net]
    for {set depth 0} {$depth < 8 && [llength $frontier]} {incr depth} {
        set next {}
        foreach net $frontier {
            foreach bterm [$net getBTerms] {
                if {[string match scan_out* [$bterm getName]]} {
                    return [list port [$bterm getName]]
                }
            }
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                if {[[$iterm getMTerm] getName] eq "SI"} {
                    return [list flop $inst]
                }
                if {[is_repeater $inst]} {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend next [$output getNet]
                        }
                    }
                }
            }
        }
        set frontier $next
    }
    return {}
}

set scan_flops 0
set stitched 0
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        incr scan_flops
        if {[[$inst findITerm SI] getNet] ne "NULL"} {
            incr stitched
        }
    }
}
result [expr {$scan_flops > 0}] "scan flops present ($scan_flops)"

# Every synchroniser flop stays plain, and every other flop without an
# asynchronous set or reset is a scan flop
set plain_synchronisers 0
set scanned_synchronisers {}
set plain_others {}
foreach inst [$block getInsts] {
    if {![is_register $inst]} continue
    set scanned [string match SDF* [[$inst getMaster] getName]]
    if {[is_synchroniser $inst]} {
        if {$scanned} {
            lappend scanned_synchronisers [$inst getName]
        } else {
            incr plain_synchronisers
        }
    } elseif {!$scanned && ![string match DFFASR* [[$inst getMaster] getName]]} {
        lappend plain_others [$inst getName]
    }
}
result [expr {$plain_synchronisers > 0 && [llength $scanned_synchronisers] == 0}] \
    "synchroniser flops plain ($plain_synchronisers plain, [llength $scanned_synchronisers] scanned: [lrange $scanned_synchronisers 0 3])"
result [expr {[llength $plain_others] == 0}] \
    "every other flop without asynchronous reset a scan flop ([llength $plain_others] plain: [lrange $plain_others 0 3])"

if {$stitched} {
    set problems {}
    set core_lengths {}
    set seen 0
    for {set chain 0} {$chain < 18} {incr chain} {
        set expected [expr {$chain < 16 ? "clk_core" : ($chain == 16 ? "clk_fab" : "clk_stage")}]
        set net [[$block findBTerm scan_in\[$chain\]] getNet]
        set length 0
        set end ""
        while {1} {
            lassign [next_in_chain $net] kind object
            if {$kind eq "flop"} {
                incr length
                if {[clock_root $object] ne $expected} {
                    lappend problems "chain $chain has [$object getName] on [clock_root $object]"
                }
                set net [[$object findITerm QN] getNet]
            } else {
                set end $object
                break
            }
            if {$length > $scan_flops} break
        }
        if {$end ne "scan_out\[$chain\]"} {
            lappend problems "chain $chain ends at '$end'"
        }
        if {$chain < 16} {
            lappend core_lengths $length
        }
        incr seen $length
        puts "  chain $chain on $expected: $length flops"
    }
    set shortest [tcl::mathfunc::min {*}$core_lengths]
    set longest [tcl::mathfunc::max {*}$core_lengths]
    set mean [expr {[tcl::mathop::+ {*}$core_lengths] / 16.0}]
    result [expr {($longest - $shortest) <= 0.1 * $mean}] "16 clk_core chains within 10% ($shortest to $longest flops)"
    result [expr {$seen == $scan_flops}] "every scan flop on exactly one chain ($seen of $scan_flops)"
    result [expr {[llength $problems] == 0}] "chains keep to one clock and end at their port ([lrange $problems 0 3])"
} else {
    puts "NOTE scan chains not stitched yet"
}

if {$failures} {
    puts "check_floorplan: $failures failed"
    exit 1
}
if {$misses} {
    puts "check_floorplan: $misses missed, each listed in signoff/pending"
    exit 3
}
puts "check_floorplan: all passed"
