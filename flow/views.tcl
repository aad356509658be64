# Hand-off views of the final block: GDS, LEF abstract, extracted parasitics,
# netlist, the Liberty timing view of one corner, or the SDC of one mode
#
# VIEW_CORNER (slow, typical or fast) picks the corner. Each corner is
# written in a session of its own, because with several corners loaded the
# fast view takes the slow corner's clock-to-output times. VIEW_MODE (func
# or scan_shift) writes that mode's SDC instead, also in a session of its
# own, because a second read_sdc adds to the constraints of the first.

set platform $::env(PLATFORM_DIR)
set final $::env(FINAL_DIR)
set views $::env(VIEWS_DIR)
set corner $::env(VIEW_CORNER)
set process [dict get {slow SS typical TT fast FF} $corner]
file mkdir $views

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
        read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_${date}.lib*]
    }
}
foreach ram {fakeram7_128x64 fakeram_256x64} {
    read_liberty $platform/lib/NLDM/$ram.lib
}
set_thread_count 8
read_db $final/herkimer_sm.odb
set ::clock_tree_built 1

# SDC of one mode
# write_sdc expands the mode, so the copy sources nothing: at_mean_arrival
# becomes the reference pin that it picked on this layout, and the port
# drivers and loads stay in.
if {[info exists ::env(VIEW_MODE)] && $::env(VIEW_MODE) ne ""} {
    set mode $::env(VIEW_MODE)
    read_spef $views/herkimer_sm.spef
    read_sdc $::env(PROJECT_DIR)/constraints/$mode.sdc
    set file $views/herkimer_sm_$mode.sdc
    write_sdc -no_timestamp $file.written
    set written [open $file.written]
    set text [read $written]
    close $written
    file delete $file.written
    if {[regexp -line {^\s*source\s.*$|^.*(/opt/signoff|at_mean_arrival|mean_clock_arrival|clock_arrival::).*$} $text found]} {
        error "the written $mode SDC still calls out: $found"
    }
    set out [open $file.new w]
    puts $out "# Herkimer-SM $mode mode as signed off (ps, fF), written by flow/views.tcl from constraints/$mode.sdc"
    puts -nonewline $out $text
    close $out
    file rename -force $file.new $file
    exit
}

# Parasitics, abstract, netlist and layout
# The kit's extraction rules have one corner, so the SPEF serves all three.
if {$corner eq "slow"} {
    # The technology LEF gives the cuts no resistance, so they get the
    # values of the platform's RC settings, as in the repair stage and in
    # sign-off's extraction.
    foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $views/herkimer_sm.spef

    # The abstract blocks each layer that the block uses over its whole
    # outline. Over the keep-out, the layers that the block keeps out of it
    # are opened again, so that the parent can place and wire the monitor.
    write_abstract_lef -bloat_occupied_layers $views/herkimer_sm.lef.full
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set holes [dict create]
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        set layer [[$box getTechLayer] getName]
        if {[dict exists $holes $layer]} {
            error "more than one obstruction on $layer"
        }
        dict set holes $layer [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
            expr {double($value) / $dbu}
        }]
    }
    if {[lsort [dict keys $holes]] ne {M1 M2 M3 M4 M5}} {
        error "the keep-out is obstructed on [lsort [dict keys $holes]], not M1 to M5"
    }
    set abstract [open $views/herkimer_sm.lef.full]
    set lines [split [read $abstract] \n]
    close $abstract
    set out [open $views/herkimer_sm.lef.new w]
    set in_obstructions 0
    set layer ""
    set opened {}
    foreach line $lines {
        if {[regexp {^\s*OBS\s*$} $line]} {
            set in_obstructions 1
        } elseif {$in_obstructions && [regexp {^\s*END\s*$} $line]} {
            set in_obstructions 0
        } elseif {$in_obstructions && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
        } elseif {$in_obstructions && [dict exists $holes $layer] &&
                  [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$} $line -> indent x0 y0 x1 y1]} {
            lassign [dict get $holes $layer] hx0 hy0 hx1 hy1
            if {$hx0 > $x0 && $hy0 > $y0 && $hx1 < $x1 && $hy1 < $y1} {
                foreach rect [list [list $x0 $y0 $x1 $hy0] [list $x0 $hy1 $x1 $y1] [list $x0 $hy0 $hx0 $hy1] [list $hx1 $hy0 $x1 $hy1]] {
                    puts $out [format "%sRECT %.3f %.3f %.3f %.3f ;" $indent {*}$rect]
                }
                lappend opened $layer
                continue
            }
        }
        puts $out $line
    }
    close $out
    if {[lsort $opened] ne {M1 M2 M3 M4 M5}} {
        error "the abstract's obstructions were opened over the keep-out on [lsort $opened], not M1 to M5"
    }
    file delete $views/herkimer_sm.lef.full
    file rename -force $views/herkimer_sm.lef.new $views/herkimer_sm.lef
    write_verilog -remove_cells [get_lib_cells {FILLER* TAPCELL*}] $views/herkimer_sm.v
    file copy -force $final/herkimer_sm.gds $views/herkimer_sm.gds
}

# Every corner's Liberty is timed on the written SPEF. Timed on the
# session's own extraction, the slow view of chain route_17 gave clk_core a
# clock tree path of at most 283.5 ps, below the typical view's 348.9 ps,
# while that SPEF read back gives up to 428.8 ps at SS.
read_spef $views/herkimer_sm.spef

# Liberty
# The timing model is written without the SDC's port drivers: an
# integrator's own drivers would otherwise be counted twice in every arc.
proc set_driving_cell {args} {}
read_sdc $::env(PROJECT_DIR)/constraints/func.sdc
write_timing_model -library_name herkimer_sm_$corner $views/herkimer_sm_$corner.lib
