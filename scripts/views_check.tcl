# Read-back of the hand-off views: the Liberty and LEF under a small top level, or one mode's SDC on the netlist

set platform $::env(PLATFORM_DIR)
set views $::env(VIEWS_DIR)
set out $::env(VIEWS_CHECK_OUT)
set block_name [expr {[info exists ::env(VIEWS_CHECK_BLOCK)] ? $::env(VIEWS_CHECK_BLOCK) : "herkimer_sm"}]
file mkdir $out

proc fail {message} {
    puts "VIEWS_CHECK FAIL $message"
    exit 1
}

proc view {name} {
    set path $::views/$name
    if {![file isfile $path] || [file size $path] == 0} {
        fail "no view $path"
    }
    return $path
}

# Every bit of a Liberty cell's ports, with its direction
proc liberty_bits {cell} {
    set bits [dict create]
    set ports [$cell liberty_port_iterator]
    while {[$ports has_next]} {
        set port [$ports next]
        if {[$port is_bus]} {
            set members [$port member_iterator]
            while {[$members has_next]} {
                set member [$members next]
                dict set bits [get_name $member] [get_property $member direction]
            }
            $members finish
        } elseif {![$port is_pwr_gnd]} {
            dict set bits [get_name $port] [get_property $port direction]
        }
    }
    $ports finish
    return $bits
}

# Top level
# The block is linked from its LEF and one Liberty file per corner into a
# top level with the same ports, and timed from those ports at each corner.
if {$::env(VIEWS_CHECK_STEP) eq "top"} {
    set corners {slow typical fast}
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    read_lef [view $block_name.lef]
    set master [[ord::get_db] findMaster $block_name]
    if {$master eq "NULL" || ![$master isBlock]} {
        fail "the LEF holds no block $block_name"
    }
    set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
    puts [format "VIEWS_CHECK LEF %s %.3f x %.3f um, %d pins" $block_name \
        [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}] [llength [$master getMTerms]]]

    # Pins of the LEF
    set lef_bits [dict create]
    set supplies {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            lappend supplies [$mterm getName]
        } else {
            dict set lef_bits [$mterm getName] [string tolower [$mterm getIoType]]
        }
    }
    if {![llength $supplies]} {
        fail "the LEF of $block_name has no supply pins"
    }

    # Liberty, one file per corner, each with exactly the LEF's signal pins
    define_corners {*}$corners
    foreach corner $corners {
        read_liberty -corner $corner [view ${block_name}_$corner.lib]
        set library [lindex [get_libs *] end]
        set cell [$library find_liberty_cell $block_name]
        if {$cell eq "NULL"} {
            fail "[view ${block_name}_$corner.lib] has no cell $block_name"
        }
        # The timing model lists the supply pins as plain pins.
        set bits [dict remove [liberty_bits $cell] {*}$supplies]
        foreach {one other label} [list $lef_bits $bits "the Liberty of $corner" $bits $lef_bits "the LEF"] {
            set missing {}
            dict for {name direction} $one {
                if {![dict exists $other $name] || [dict get $other $name] ne $direction} {
                    lappend missing $name
                }
            }
            if {[llength $missing]} {
                fail "[llength $missing] pins lack their twin in $label ([join [lrange $missing 0 4] {, }])"
            }
        }
        puts "VIEWS_CHECK Liberty $corner [get_name $library], [dict size $bits] signal pins as in the LEF"
    }

    # Top level with the same ports
    set buses [dict create]
    dict for {name direction} $lef_bits {
        if {[regexp {^(.+)\[(\d+)\]$} $name -> base bit]} {
            dict lappend buses $base $bit
        } else {
            set base $name
            dict set buses $base {}
        }
        dict set directions $base $direction
    }
    set declarations {}
    set connections {}
    dict for {base bits} $buses {
        set range ""
        if {[llength $bits]} {
            set low [tcl::mathfunc::min {*}$bits]
            set high [tcl::mathfunc::max {*}$bits]
            if {$high - $low + 1 != [llength $bits]} {
                fail "bus $base of the LEF has gaps"
            }
            set range "\[$high:$low\] "
        }
        lappend declarations "  [dict get $directions $base] $range$base;"
        lappend connections "    .$base\($base\)"
    }
    set top [open $out/views_top.v w]
    puts $top "module views_top ([join [dict keys $buses] {, }]);"
    puts $top [join $declarations \n]
    puts $top "  $block_name u_block (\n[join $connections ",\n"]\n  );"
    puts $top "endmodule"
    close $top
    read_verilog $out/views_top.v
    link_design views_top

    # Clocks at the top ports, with every other port timed against each
    # clock. The clocks are asynchronous, so each port is timed only by the
    # clock of its own arcs.
    if {[info exists ::env(VIEWS_CHECK_CLOCKS)]} {
        set periods [split $::env(VIEWS_CHECK_CLOCKS) " :"]
    } else {
        set design [open $::env(PROJECT_DIR)/design.json]
        set periods {}
        foreach {match clock period} [regexp -all -inline {"port":\s*"(\w+)",\s*"period_ns":\s*([0-9.]+)} [read $design]] {
            lappend periods $clock $period
        }
        close $design
    }
    set_cmd_units -time ns
    set clocks {}
    foreach {clock period} $periods {
        if {[llength [get_ports -quiet $clock]] != 1} {
            fail "the block has no clock pin $clock"
        }
        create_clock -name $clock -period $period [get_ports $clock]
        lappend clocks $clock
    }
    if {![llength $clocks]} {
        fail "no clock to time the block with"
    }
    set inputs {}
    foreach port [all_inputs] {
        if {[get_name $port] ni $clocks} {
            lappend inputs $port
        }
    }
    foreach clock $clocks {
        set_input_delay 0 -clock $clock -add_delay $inputs
        set_output_delay 0 -clock $clock -add_delay [all_outputs]
    }
    if {[llength $clocks] > 1} {
        set_clock_groups -asynchronous {*}[concat {*}[lmap clock $clocks {list -group $clock}]]
    }

    # Every output must be timed at every corner, and inputs at one corner
    # only if at all of them.
    set timed_inputs {}
    foreach corner $corners {
        foreach side {max min} {
            set ends [dict create]
            set starts [dict create]
            set worst ""
            foreach path [find_timing_paths -path_delay $side -corner $corner -group_path_count 100000 \
                              -endpoint_path_count 1 -unique_paths_to_endpoint] {
                set slack [get_property $path slack]
                if {![string is double -strict $slack]} {
                    fail "a $side path at $corner has no slack"
                }
                set worst [expr {$worst eq "" ? $slack : min($worst, $slack)}]
                dict set ends [get_full_name [get_property $path endpoint]] 1
                dict set starts [get_full_name [get_property $path startpoint]] 1
            }
            if {$worst eq ""} {
                fail "no $side path at $corner"
            }
            set untimed {}
            foreach port [all_outputs] {
                if {![dict exists $ends [get_name $port]]} {
                    lappend untimed [get_name $port]
                }
            }
            if {[llength $untimed]} {
                fail "[llength $untimed] outputs are not timed for $side at $corner ([join [lrange $untimed 0 4] {, }])"
            }
            set timed {}
            foreach port $inputs {
                set name [get_name $port]
                if {[dict exists $starts $name]} {
                    lappend timed $name
                }
            }
            if {$side eq "max"} {
                if {$timed_inputs eq ""} {
                    set timed_inputs $timed
                } elseif {$timed ne $timed_inputs} {
                    fail "the inputs timed at $corner differ from those at [lindex $corners 0]"
                }
            }
            puts [format "VIEWS_CHECK top %s %s: %d endpoints, worst slack %.1f ps, %d of %d inputs timed" \
                $corner $side [dict size $ends] [expr {1e3 * $worst}] [llength $timed] [llength $inputs]]
        }
    }
    if {![llength $timed_inputs]} {
        fail "no input is timed"
    }
    set untimed {}
    foreach port $inputs {
        if {[get_name $port] ni $timed_inputs} {
            lappend untimed [get_name $port]
        }
    }
    puts "VIEWS_CHECK inputs without a timing arc: [llength $untimed] ([join [lrange $untimed 0 9] {, }])"
    puts "VIEWS_CHECK PASS Liberty at [join $corners {, }] and LEF of $block_name read and timed in a top level"
    exit
}

# SDC of one mode
# The written SDC is read on the netlist view with its SPEF and nothing else,
# so that any call out of the file fails here.
if {$::env(VIEWS_CHECK_STEP) eq "sdc"} {
    set mode $::env(VIEWS_CHECK_MODE)
    set sdc [view ${block_name}_$mode.sdc]
    set file [open $sdc]
    set text [read $file]
    close $file
    if {[regexp -line {^\s*source\s.*$|^.*(/opt/signoff|at_mean_arrival|mean_clock_arrival|clock_arrival::).*$} $text found]} {
        fail "$sdc calls out: $found"
    }
    source $::env(FLOW_DIR)/setup.tcl
    read_verilog [view $block_name.v]
    link_design $block_name

    # A warning while reading means a name in the file that the netlist lacks.
    foreach {command file} [list read_spef [view $block_name.spef] read_sdc $sdc] {
        sta::redirect_string_begin
        set failed [catch {$command $file} message]
        set warnings [string trim [sta::redirect_string_end]]
        if {$warnings ne ""} {
            puts $warnings
        }
        if {$failed || [regexp {WARNING|ERROR} $warnings]} {
            fail "$command $file: [expr {$failed ? $message : [lindex [split $warnings \n] 0]}]"
        }
    }
    sta::redirect_string_begin
    report_parasitic_annotation
    set annotation [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
        fail "no parasitic annotation report for [view $block_name.spef]"
    }

    # The expanded SDC must constrain the block as fully as the source did.
    sta::redirect_string_begin
    check_setup -verbose
    set problems [string trim [sta::redirect_string_end]]
    if {$problems ne ""} {
        puts $problems
        fail "check_setup is not clean with $sdc"
    }
    set clocks [all_clocks]
    if {![llength $clocks]} {
        fail "$sdc defines no clock"
    }
    set setup [sta::worst_slack_cmd max]
    set hold [sta::worst_slack_cmd min]
    foreach {side slack} [list setup $setup hold $hold] {
        if {![string is double -strict $slack] || abs($slack) > 1e20} {
            fail "$sdc times no $side path"
        }
    }
    puts [format "VIEWS_CHECK PASS %s read back on the netlist and SPEF (%d drivers without parasitics): %d clocks, worst setup %.1f ps, worst hold %.1f ps at SS" \
        $sdc $unannotated [llength $clocks] [sta::time_sta_ui $setup] [sta::time_sta_ui $hold]]
    exit
}

fail "VIEWS_CHECK_STEP is $::env(VIEWS_CHECK_STEP), not top or sdc"
