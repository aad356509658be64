# Placement: timing-driven global placement, scan stitching, repair, legalization

source $::env(FLOW_DIR)/setup.tcl
set results $::env(RESULTS_DIR)
read_db $results/2_4_power.odb
read_sdc $::env(PROJECT_DIR)/constraints/func.sdc
source $::env(FLOW_DIR)/rules.tcl
source $::env(FLOW_DIR)/netlist.tcl

# scan_en is freed here, with its paths cut, because repair leaves a constant
# net unbuffered and this one has 25,000 loads. Shift mode times it at 10 ns.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]

set db [ord::get_db]
set block [ord::get_db_block]

# Global placement
# The ports get their buffers before the cells move.
buffer_ports -buffer_cell BUFx2_ASAP7_75t_R
foreach port {scan_en scan_mode} {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets $port] \
        -buffer_name ${port}_input -net_name ${port}_buffered
}
global_placement -timing_driven -density 0.60 -pad_left 1 -pad_right 1
write_db $results/3_1_global.odb

# Scan chains
# Chains are cut from the flops of one clock by location: clk_core's into 16
# horizontal bands of equal count. Each chain runs east along the lower half
# of its band and back west along the upper half, so that both of its ends
# lie near the scan ports on the west edge. SDFH has only QN, so the data
# inverts at every flop.
set flops [dict create]
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        dict lappend flops [clock_root $inst] [list $x $y $inst]
    }
}
set chain 0
foreach {clock count} {clk_core 16 clk_fab 1 clk_stage 1} {
    if {![dict exists $flops $clock]} {
        error "no scan flops on $clock"
    }
    set members [lsort -integer -index 1 [dict get $flops $clock]]
    set total [llength $members]
    for {set part 0} {$part < $count} {incr part} {
        set band [lrange $members [expr {$part * $total / $count}] [expr {($part + 1) * $total / $count - 1}]]
        set half [expr {[llength $band] / 2}]
        set order [concat \
            [lsort -integer -increasing -index 0 [lrange $band 0 [expr {$half - 1}]]] \
            [lsort -integer -decreasing -index 0 [lrange $band $half end]]]
        set port_net [[$block findBTerm scan_in\[$chain\]] getNet]
        set previous $port_net
        foreach iterm [$port_net getITerms] {
            set buffered [[lindex [output_pins [$iterm getInst]] 0] getNet]
            if {[is_repeater [$iterm getInst]] && $buffered ne "NULL"} {
                set previous $buffered
            }
        }
        set chain_start $previous
        foreach member $order {
            set flop [lindex $member 2]
            [$flop findITerm SI] connect $previous
            set output [$flop findITerm QN]
            if {[$output getNet] eq "NULL"} {
                $output connect [odb::dbNet_create $block [$flop getName]_scan]
            }
            set previous [$output getNet]
        }

        # The chain takes over the scan_out port from the tie cell. Without
        # synthesis buffers the port may share the constant net with other
        # loads. Those then move to a net of their own, so that the port keeps
        # its net and name, and the chain gets a port buffer.
        set port [$block findBTerm scan_out\[$chain\]]
        set out_net [$port getNet]
        set driver [driver_of $out_net]
        set loads [expr {[llength [$out_net getITerms]] + [llength [$out_net getBTerms]] - 1}]
        if {$loads == 1 && $driver ne "" && [is_repeater [$driver getInst]]} {
            set old_net [[lindex [input_pins [$driver getInst]] 0] getNet]
            [lindex [input_pins [$driver getInst]] 0] connect $previous
        } else {
            set old_net [odb::dbNet_create $block scan_out_${chain}_constant]
            foreach iterm [$out_net getITerms] {
                $iterm connect $old_net
            }
            foreach bterm [$out_net getBTerms] {
                if {$bterm ne $port} {
                    $bterm connect $old_net
                }
            }
            set port_buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] scan_out_${chain}_output]
            [$port_buffer findITerm A] connect $previous
            [$port_buffer findITerm Y] connect $out_net
            $port_buffer setLocation {*}[$flop getLocation]
            $port_buffer setPlacementStatus PLACED
        }
        if {[llength [$old_net getITerms]] == 1 && [llength [$old_net getBTerms]] == 0} {
            odb::dbInst_destroy [[driver_of $old_net] getInst]
            odb::dbNet_destroy $old_net
        }
        if {$chain_start eq $port_net} {
            insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets [$port_net getName]] \
                -buffer_name scan_in_${chain}_input -net_name scan_in_${chain}_buffered
        }
        puts "Scan chain $chain on $clock: [llength $band] flops"
        incr chain
    }
}

# Port buffers at their pins
# The placer pulled the port buffers toward their loads: col_ready's stood
# 59 to 94 um from their pins, so each of those port nets carried 21 fF at
# the driving cell's transition (175 ps at the buffer), and the worst setup
# path of run signoff_5 began there. Each port's buffer now stands at its
# pin, and repair buffers the wire from there to the loads.
set core [$block getCoreArea]
set first_row [lindex [$block getRows] 0]
set site_width [[$first_row getSite] getWidth]
set row_height [[$first_row getSite] getHeight]
lassign [$first_row getOrigin] row_x row_y
set port_buffers 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    set iterms [$net getITerms]
    if {[llength $iterms] != 1 || [llength [$net getBTerms]] != 1} continue
    set inst [[lindex $iterms 0] getInst]
    if {![is_repeater $inst]} continue
    set master [$inst getMaster]
    set pin [$bterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set x [expr {max([$core xMin], min($x, [$core xMax] - [$master getWidth]))}]
    set y [expr {max([$core yMin], min($y, [$core yMax] - [$master getHeight]))}]
    set x [expr {$row_x + (($x - $row_x) / $site_width) * $site_width}]
    set y [expr {$row_y + (($y - $row_y) / $row_height) * $row_height}]
    $inst setLocation $x $y
    incr port_buffers
}
puts "Port buffers placed at their pins: $port_buffers"

# Tie cells
# Synthesis gave one tie cell to many loads: a single TIEHIx1 at the west
# edge held the SETN and D pins of four reset synchronisers up to 236 um
# away, and sign-off found their transition over the limit (run signoff_5).
# Repair leaves a constant net alone, so each load gets its own tie cell.
foreach port {TIEHIx1_ASAP7_75t_R/H TIELOx1_ASAP7_75t_R/L} {
    repair_tie_fanout -separation 0.5 $port
}

# Repair
estimate_parasitics -placement
# scan_mode is freed for the slew and fanout repair only, since repair
# leaves a constant net unbuffered and sign-off still judges its slew. With
# it free, timing repair would chase the reset bypass.
unset_case_analysis [get_ports scan_mode]
set_false_path -from [get_ports scan_mode]
repair_design
set_case_analysis 0 [get_ports scan_mode]
repair_timing -setup -skip_last_gasp

# Legalization
detailed_placement
check_placement -verbose

# Buffers from repair need their supply pins joined too.
global_connect

write_db $results/3_place.odb
