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

# check_setup's report and the worst slacks of the constraints read so far
proc sdc_figures {} {
    sta::redirect_string_begin
    check_setup -verbose
    set problems [string trim [sta::redirect_string_end]]
    set setup [sta::worst_slack_cmd max]
    set hold [sta::worst_slack_cmd min]
    foreach {side slack} [list setup $setup hold $hold] {
        if {![string is double -strict $slack] || abs($slack) > 1e20} {
            fail "the constraints time no $side path"
        }
    }
    return [list $problems $setup $hold]
}

# Source constraints of one mode on the netlist view and its SPEF
# The project's own SDC of the mode is read as the flow reads it, with the
# clock tree built, and its check_setup report and worst slacks are written
# for the read-back of the written view to be compared with. In shift mode
# scan_en holds every clock gate's test enable at 1, and OpenSTA passes no
# clock edge through such a gate, so the gated registers stay unconstrained
# in OpenSTA under either file; sign-off times them.
if {$::env(VIEWS_CHECK_STEP) eq "source"} {
    set mode $::env(VIEWS_CHECK_MODE)
    source $::env(FLOW_DIR)/setup.tcl
    read_verilog [view $block_name.v]
    link_design $block_name
    read_spef [view $block_name.spef]
    set ::clock_tree_built 1
    read_sdc $::env(PROJECT_DIR)/constraints/$mode.sdc
    lassign [sdc_figures] problems setup hold
    set file [open $out/source_$mode.txt w]
    puts $file [list $setup $hold]
    puts -nonewline $file $problems
    close $file
    puts [format "VIEWS_CHECK source constraints/%s.sdc on the netlist and SPEF: %d lines from check_setup, worst setup %.1f ps, worst hold %.1f ps at SS" \
        $mode [llength [split $problems \n]] [sta::time_sta_ui $setup] [sta::time_sta_ui $hold]]
    exit
}

# SDC of one mode
# The written SDC is read on the netlist view with its SPEF and nothing else,
# so that any call out of the file fails here. VIEWS_CHECK_SDC names another
# file in its place, for the check's own bad-input case.
if {$::env(VIEWS_CHECK_STEP) eq "sdc"} {
    set mode $::env(VIEWS_CHECK_MODE)
    if {[info exists ::env(VIEWS_CHECK_SDC)] && $::env(VIEWS_CHECK_SDC) ne ""} {
        set sdc $::env(VIEWS_CHECK_SDC)
        if {![file isfile $sdc]} {
            fail "no file $sdc"
        }
    } else {
        set sdc [view ${block_name}_$mode.sdc]
    }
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

    # The expanded SDC must constrain the block as fully as the source did:
    # the same check_setup report, line for line, and the same worst slacks.
    set clocks [all_clocks]
    if {![llength $clocks]} {
        fail "$sdc defines no clock"
    }
    lassign [sdc_figures] problems setup hold
    set reference $out/source_$mode.txt
    if {![file isfile $reference]} {
        fail "no read-back of constraints/$mode.sdc in $reference (run the source step first)"
    }
    set file [open $reference]
    set source_slacks [gets $file]
    set source_problems [read $file]
    close $file
    lassign $source_slacks source_setup source_hold
    if {$problems ne $source_problems} {
        set lines [split $problems \n]
        set source_lines [split $source_problems \n]
        set seen [dict create]
        foreach line $lines { dict set seen $line 1 }
        set source_seen [dict create]
        foreach line $source_lines { dict set source_seen $line 1 }
        set extra [lmap line $lines {if {[dict exists $source_seen $line]} continue; set line}]
        set lost [lmap line $source_lines {if {[dict exists $seen $line]} continue; set line}]
        fail "check_setup with $sdc differs from the source constraints: [llength $lines] lines against [llength $source_lines], [llength $extra] not in the source's ([join [lrange $extra 0 4] {; }]), [llength $lost] of the source's missing ([join [lrange $lost 0 4] {; }])"
    }
    foreach {side slack source_slack} [list setup $setup $source_setup hold $hold $source_hold] {
        if {abs($slack - $source_slack) > 1e-13} {
            fail [format "worst %s slack %.2f ps with %s, %.2f ps with the source constraints" \
                $side [sta::time_sta_ui $slack] $sdc [sta::time_sta_ui $source_slack]]
        }
    }
    set unconstrained [expr {$problems eq "" ? 0 : [llength [regexp -all -inline -line {^  \S} $problems]]}]
    puts [format "VIEWS_CHECK PASS %s read back on the netlist and SPEF (%d drivers without parasitics): %d clocks, worst setup %.1f ps, worst hold %.1f ps at SS, check_setup as with the source constraints (%d pins listed)" \
        $sdc $unannotated [llength $clocks] [sta::time_sta_ui $setup] [sta::time_sta_ui $hold] $unconstrained]
    exit
}

fail "VIEWS_CHECK_STEP is $::env(VIEWS_CHECK_STEP), not top, source or sdc"
