# Floorplan: outline, SRAM rows, character tables, keep-out and pins

source $::env(FLOW_DIR)/setup.tcl
set results $::env(RESULTS_DIR)

read_verilog $results/1_2_yosys.v
link_design herkimer_sm
read_sdc $::env(PROJECT_DIR)/constraints/func.sdc
source $::env(FLOW_DIR)/rules.tcl

# Synthesis buffers go before anything is sized or placed, so that the
# floorplan and the placer start from the bare logic.
remove_buffers

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc snap {value grid} {
    return [expr {round(ceil($value / $grid - 1e-9)) * $grid}]
}

# Cell and macro area, with every DFFHQN counted as its scan flop
set scan_master [$db findMaster SDFHx1_ASAP7_75t_R]
set scan_area [expr {[microns [$scan_master getWidth]] * [microns [$scan_master getHeight]]}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[string match DFFHQN* [$master getName]]} {
        set cell_area [expr {$cell_area + $scan_area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Outline
# The core is sized for 52% utilization at 1.2:1. It is never narrower than
# one row of eight queue SRAMs in four pairs around 14 um channels, nor lower
# than the two rows with the column of character tables and 5 um clearances
# between them.
set queue_master [$db findMaster fakeram_256x64]
set table_master [$db findMaster fakeram7_128x64]
set ram_width [microns [$queue_master getWidth]]
set ram_height [microns [$queue_master getHeight]]
set table_height [microns [$table_master getHeight]]
set row_length [expr {8 * $ram_width + 4 * 14.0}]
set min_height [expr {2 * $ram_height + 4 * $table_height + 3 * 0.48 + 10.0}]

# The outline was frozen with the RTL at the size that the first full
# synthesis gave (276.318 x 230.310 um, 64,738 um2 of die), so later
# changes of cell area no longer move it. The sizing rule is kept for the
# report.
set core_area [expr {($cell_area + $macro_area) / 0.52}]
set sized_height [expr {sqrt($core_area / 1.2)}]
set sized_width [snap [expr {max(1.2 * $sized_height, $row_length)}] 0.054]
set sized_height [snap [expr {max($core_area / $sized_width, $min_height)}] 0.27]
set core_width 276.318
set core_height 230.310
if {$core_width < $row_length || $core_height < $min_height} {
    error "the frozen outline no longer holds the SRAM rows"
}
set margin 1.08
set core_x0 $margin
set core_y0 $margin
set core_x1 [expr {$margin + $core_width}]
set core_y1 [expr {$margin + $core_height}]

puts [format "Floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um (sizing rule %.3f x %.3f um, utilization %.1f%%)" \
    $cell_area $macro_area $core_width $core_height $sized_width $sized_height \
    [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 [expr {$core_x1 + $margin}] [expr {$core_y1 + $margin}]] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Signals route on M2 to M7 (M1 for pin access), the clock on M4 to M7.
set_routing_layers -signal M2-M7 -clock M4-M7

# Queue SRAMs
# Columns 0 to 7 run west to east along the north edge and 8 to 15 along the
# south edge. Each pair faces its pins into a shared channel (the even column
# mirrored, pins east), the pairs abut back to back, and the channels take
# the spare width. The y origin is kept on the M4 pitch so that the SRAM pins
# land on tracks.
set queues {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
        set name [$inst getName]
        if {![regexp {g_region\\?\[(\d+)\\?\]} $name -> region]} {
            error "queue SRAM $name is outside every g_region instance"
        }
        lappend queues [list $region $name]
    }
}
if {[llength $queues] != 16} {
    error "expected 16 queue SRAMs, found [llength $queues]"
}
set queues [lsort -integer -index 0 [lsort -dictionary -index 1 $queues]]

set channel [expr {floor(($core_width - 8 * $ram_width) / 4 / 0.054) * 0.054}]
set pair_width [expr {2 * $ram_width + $channel}]
set north_y [expr {floor(($core_y1 - $ram_height) / 0.048 + 1e-9) * 0.048}]
set south_y [expr {ceil($core_y0 / 0.048 - 1e-9) * 0.048}]
set column 0
foreach entry $queues {
    set pair [expr {($column % 8) / 2}]
    set x [expr {$core_x0 + $pair * $pair_width}]
    set orientation MY
    if {$column % 2} {
        set x [expr {$x + $ram_width + $channel}]
        set orientation R0
    }
    set y [expr {$column < 8 ? $north_y : $south_y}]
    place_macro -macro_name [lindex $entry 1] -location [list $x $y] -orientation $orientation -exact
    [$block findInst [lindex $entry 1]] setPlacementStatus FIRM
    incr column
}

# Character tables
# One column of four in the west middle band, pins west toward the input
# registers, with room for those registers between the tables and the edge.
set tables {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_128x64"} {
        lappend tables [$inst getName]
    }
}
if {[llength $tables] != 4} {
    error "expected 4 character tables, found [llength $tables]"
}
set tables [lsort -dictionary $tables]
# The tables stand 0.48 um (ten M4 tracks) apart: abutted, the first
# read-data pin at each table's foot left no room for its wire beside the
# table below (run route_3). The rows' halo keeps cells out of the gaps.
set table_x [expr {$core_x0 + [snap [expr {0.1 * $core_width}] 0.054]}]
set table_gap 0.48
set stack_height [expr {4 * $table_height + 3 * $table_gap}]
set table_y [expr {floor(($core_y0 + ($core_height - $stack_height) / 2) / 0.048) * 0.048}]
foreach name $tables lane {0 1 2 3} {
    set y [expr {$table_y + (3 - $lane) * ($table_height + $table_gap)}]
    place_macro -macro_name $name -location [list $table_x $y] -orientation R0 -exact
    [$block findInst $name] setPlacementStatus FIRM
}

# Keep-out
# The monitor site is 25 um square, centred 40% across and 60% up the core.
# Cells stay 5 um clear of it, and M1 to M5 stay out of it altogether.
set keepout_x [expr {$core_x0 + 0.4 * $core_width}]
set keepout_y [expr {$core_y0 + 0.6 * $core_height}]
set keepout [list [expr {$keepout_x - 12.5}] [expr {$keepout_y - 12.5}] \
    [expr {$keepout_x + 12.5}] [expr {$keepout_y + 12.5}]]
lassign $keepout x0 y0 x1 y1
create_blockage -region [list [expr {$x0 - 5}] [expr {$y0 - 5}] [expr {$x1 + 5}] [expr {$y1 + 5}]]
foreach layer {M1 M2 M3 M4 M5} {
    odb::dbObstruction_create $block [[$db getTech] findLayer $layer] \
        [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
}

# Rows
# Rows stop 2 um short of each macro. Under the keep-out and its halo they
# are split, so that no rail or tap lands there.
cut_rows -halo_width_x 2 -halo_width_y 2

set halo [list [expr {round(($x0 - 5) * $dbu)}] [expr {round(($y0 - 5) * $dbu)}] \
    [expr {round(($x1 + 5) * $dbu)}] [expr {round(($y1 + 5) * $dbu)}]]
lassign $halo halo_x0 halo_y0 halo_x1 halo_y1
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $halo_y1 || [$box yMax] <= $halo_y0} continue
    if {[$box xMax] <= $halo_x0 || [$box xMin] >= $halo_x1} continue
    set name [$row getName]
    set site [$row getSite]
    set step [$site getWidth]
    set orient [$row getOrient]
    set row_x0 [$box xMin]
    set row_x1 [$box xMax]
    set row_y [$box yMin]
    odb::dbRow_destroy $row
    set west_sites [expr {($halo_x0 - $row_x0) / $step}]
    if {$west_sites > 0} {
        odb::dbRow_create $block ${name}_west $site $row_x0 $row_y $orient HORIZONTAL $west_sites $step
    }
    set east_x [expr {$row_x0 + (($halo_x1 - $row_x0 + $step - 1) / $step) * $step}]
    set east_sites [expr {($row_x1 - $east_x) / $step}]
    if {$east_sites > 0} {
        odb::dbRow_create $block ${name}_east $site $east_x $row_y $orient HORIZONTAL $east_sites $step
    }
}

# Pins
proc port_names {patterns} {
    set names {}
    foreach port [get_ports $patterns] {
        lappend names [get_full_name $port]
    }
    return $names
}

set band_y0 [expr {$south_y + $ram_height + 2}]
set band_y1 [expr {$north_y - 2}]
set middle [expr {$core_y0 + $core_height / 2}]

set_io_pin_constraint -pin_names [port_names clk_core] \
    -region left:[expr {$middle - 1}]-[expr {$middle + 1}]
set_io_pin_constraint -pin_names [port_names {clk_stage rst_core_n rst_stage_n shot_in_* stage_pos_* scan_*}] \
    -region left:$band_y0-$band_y1
set_io_pin_constraint -pin_names [port_names {clk_fab rst_fab_n ahb_*}] \
    -region right:$band_y0-$band_y1

# Column pins go over their pair's channel, north for 0 to 7 and south for 8 to 15.
for {set column 0} {$column < 16} {incr column} {
    set pair [expr {($column % 8) / 2}]
    set x0 [expr {$core_x0 + $pair * $pair_width + $ram_width + 0.5}]
    set x1 [expr {$x0 + $channel - 1.0}]
    set side [expr {$column < 8 ? "top" : "bottom"}]
    set names [port_names [list col_valid\[$column\] col_ready\[$column\] col_blank\[$column\]]]
    for {set bit [expr {64 * $column}]} {$bit < 64 * ($column + 1)} {incr bit} {
        lappend names col_shot\[$bit\]
    }
    set_io_pin_constraint -pin_names $names -region $side:$x0-$x1
}

place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -min_distance 2 -min_distance_in_tracks

write_db $results/2_1_floorplan.odb
