# Outlines for the clock-region picture (scripts/region_picture.py)
#
# Environment: PICTURE_DB (a placed or routed database after the clock
# tree), PICTURE_OUT (the boxes file). One shape a line, in um:
#   die|halo|keepout|blockage|pin|buffer|hub  x0 y0 x1 y1
#   cell|macro|gate REGION  x0 y0 x1 y1
#   trunk  x0 y0 x1 y1  (a line from the first point to the second)
# REGION is common, 0 to 3, other (clk_fab, clk_stage) or none.

source $::env(FLOW_DIR)/netlist.tcl
read_db $::env(PICTURE_DB)

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set lines {}

proc shape {kind args} {
    global dbu lines
    set coordinates [lrange $args end-3 end]
    set microns [lmap value $coordinates {format %.3f [expr {$value / $dbu}]}]
    lappend lines [join [concat $kind [lrange $args 0 end-4] $microns]]
}

proc box {kind box args} {
    shape $kind {*}$args [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_sram {inst} {
    return [string match fakeram* [[$inst getMaster] getName]]
}

# Regional gates
set regional_gates {}
foreach inst [$block getInsts] {
    if {[regexp {^g_region\\?\[(\d)\\?\]\.u_region\.u_enable\.u_gate\.u_icg$} [$inst getName] -> region]} {
        dict set regional_gates $inst $region
    }
}
if {[dict size $regional_gates] != 4} {
    error "expected 4 regional clock gates, found [dict size $regional_gates]"
}

# Clock regions of the clock cells and sinks
# The walk goes down from each clock port through buffers, inverters and
# clock gates, the way clock_report.tcl's region_of goes up: below a
# regional gate is its region, and the rest of clk_core is common.
set frontier {}
foreach {port region} {clk_core common clk_fab other clk_stage other} {
    lappend frontier [list [[$block findBTerm $port] getNet] $region]
}
while {[llength $frontier]} {
    set next {}
    foreach entry $frontier {
        lassign $entry net region
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {[is_repeater $inst] || ([string match ICG* [[$inst getMaster] getName]] && $pin eq "CLK")} {
                set below [expr {[dict exists $regional_gates $inst] ? [dict get $regional_gates $inst] : $region}]
                set cell_region($inst) $below
                foreach output [output_pins $inst] {
                    if {[$output getNet] ne "NULL"} {
                        lappend next [list [$output getNet] $below]
                    }
                }
            } else {
                set cell_region($inst) $region
            }
        }
    }
    set frontier $next
}

# Logic takes the region of the register or SRAM that it feeds. The walk
# goes back from every sink's inputs one level at a time, so a cell that
# feeds several regions takes the nearest, and the first one listed at
# equal depth. Logic that feeds only output ports then takes the region of
# the register that drives it.
set frontier {}
foreach inst [$block getInsts] {
    if {!([is_register $inst] || [is_sram $inst]) || ![info exists cell_region($inst)]} continue
    foreach iterm [input_pins $inst] {
        if {[[$iterm getMTerm] getName] ni {CLK clk} && [$iterm getNet] ne "NULL"} {
            lappend frontier [list [$iterm getNet] $cell_region($inst)]
        }
    }
}
while {[llength $frontier]} {
    set next {}
    foreach entry $frontier {
        lassign $entry net region
        if {[info exists visited($net)]} continue
        set visited($net) 1
        set driver [driver_of $net]
        if {$driver eq ""} continue
        set inst [$driver getInst]
        if {[info exists cell_region($inst)] || [is_register $inst] || [[$inst getMaster] isBlock]} continue
        set cell_region($inst) $region
        foreach iterm [input_pins $inst] {
            if {[$iterm getNet] ne "NULL"} {
                lappend next [list [$iterm getNet] $region]
            }
        }
    }
    set frontier $next
}

# Logic behind output ports
set frontier {}
foreach inst [$block getInsts] {
    if {!([is_register $inst] || [is_sram $inst]) || ![info exists cell_region($inst)]} continue
    foreach iterm [output_pins $inst] {
        if {[$iterm getNet] ne "NULL"} {
            lappend frontier [list [$iterm getNet] $cell_region($inst)]
        }
    }
}
while {[llength $frontier]} {
    set next {}
    foreach entry $frontier {
        lassign $entry net region
        if {[info exists reached($net)]} continue
        set reached($net) 1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || [info exists cell_region($inst)] || [is_register $inst] ||
                [[$inst getMaster] isBlock]} continue
            set cell_region($inst) $region
            foreach output [output_pins $inst] {
                if {[$output getNet] ne "NULL"} {
                    lappend next [list [$output getNet] $region]
                }
            }
        }
    }
    set frontier $next
}

# Die, keep-out and its cell halo
box die [$block getDieArea]
set keepout ""
foreach obstruction [$block getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] eq "M1"} {
        set keepout [$obstruction getBBox]
        box keepout $keepout
    }
}
if {$keepout eq ""} {
    error "no keep-out obstruction on M1"
}
foreach blockage [$block getBlockages] {
    if {[$blockage getInstance] eq "NULL"} {
        box blockage [$blockage getBBox]
    }
}

# SRAMs and their halos
# The halo is not stored with the macro. It is the margin that cut_rows
# left free of rows around it, so it is measured back from the rows.
set rows [lmap row [$block getRows] {$row getBBox}]
set core [$block getCoreArea]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set macro [$inst getBBox]
    set margin ""
    foreach row $rows {
        set dx [expr {max(0, [$row xMin] - [$macro xMax], [$macro xMin] - [$row xMax])}]
        set dy [expr {max(0, [$row yMin] - [$macro yMax], [$macro yMin] - [$row yMax])}]
        set distance [expr {max($dx, $dy)}]
        if {$margin eq "" || $distance < $margin} {
            set margin $distance
        }
    }
    if {$margin ne "" && $margin <= 10 * $dbu} {
        shape halo [expr {max([$core xMin], [$macro xMin] - $margin)}] [expr {max([$core yMin], [$macro yMin] - $margin)}] \
            [expr {min([$core xMax], [$macro xMax] + $margin)}] [expr {min([$core yMax], [$macro yMax] + $margin)}]
    }
    box macro $macro [expr {[info exists cell_region($inst)] ? $cell_region($inst) : "none"}]
}

# Standard cells
# Taps, fill and decaps have no signal pin and are left out, as is the
# power grid.
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {![info exists physical([$master getName])]} {
        set physical([$master getName]) 1
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                set physical([$master getName]) 0
            }
        }
    }
    if {$physical([$master getName])} continue
    box cell [$inst getBBox] [expr {[info exists cell_region($inst)] ? $cell_region($inst) : "none"}]
}

# Trunk
# Followed from the clk_core pin through the clk_core_trunk buffers to the
# hub, where clk_core_regions feeds the regional gates and clk_core_common
# the common region's tree. It is drawn straight from buffer to buffer, not
# along its routed wire.
set port [$block findBTerm clk_core]
set pin_box [[lindex [$port getBPins] 0] getBBox]
box pin $pin_box
set points [list [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]]
set net [$port getNet]
set trunk {}
set hub {}
while {1} {
    set stage ""
    foreach iterm [$net getITerms] {
        set name [[$iterm getInst] getName]
        if {[$iterm isInputSignal] && [regexp {^clk_core_trunk_\d+(_buffer)?$} $name]} {
            set stage [$iterm getInst]
        } elseif {[$iterm isInputSignal] && [regexp {^clk_core_(regions|common)(_buffer)?$} $name]} {
            lappend hub [$iterm getInst]
        }
    }
    if {$stage eq ""} break
    lappend trunk $stage
    lappend points [centre $stage]
    set net [[$stage findITerm Y] getNet]
}
if {![llength $trunk]} {
    error "no clk_core_trunk buffer on the clk_core pin's net"
}
if {[llength $hub] != 2} {
    error "the trunk does not end at clk_core_regions and clk_core_common"
}
foreach inst $hub {
    if {[regexp {^clk_core_regions(_buffer)?$} [$inst getName]]} {
        set regions_buffer $inst
    }
}
lappend points [centre $regions_buffer]
foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
    shape trunk {*}$from {*}$to
}
foreach inst $trunk {
    box buffer [$inst getBBox]
}
set hub_x0 {}
set hub_y0 {}
set hub_x1 {}
set hub_y1 {}
foreach inst $hub {
    set buffer [$inst getBBox]
    lappend hub_x0 [$buffer xMin]
    lappend hub_y0 [$buffer yMin]
    lappend hub_x1 [$buffer xMax]
    lappend hub_y1 [$buffer yMax]
}
shape hub [tcl::mathfunc::min {*}$hub_x0] [tcl::mathfunc::min {*}$hub_y0] \
    [tcl::mathfunc::max {*}$hub_x1] [tcl::mathfunc::max {*}$hub_y1]
dict for {inst region} $regional_gates {
    box gate [$inst getBBox] $region
}

set out $::env(PICTURE_OUT)
set file [open $out.tmp w]
puts $file [join $lines \n]
close $file
file rename -force $out.tmp $out
puts "Picture outlines: [llength $lines] shapes, [llength $trunk] trunk buffers, 4 regional gates"
