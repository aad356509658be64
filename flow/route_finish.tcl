# Detailed routing of the repaired database
#
# The repair (5_3_eco) has taken the wiring off every net it changed and
# off the nets beside new cells. The router keeps all other wiring and
# routes those nets again, together with the nets behind the first route's
# last markers. Where it still finds a pin without an access point
# (DRT-1231), that pin's net loses its wiring too, and the stage is run
# again (see the Makefile), with the nets named in 5_4_route_access.txt.

source $::env(FLOW_DIR)/setup.tcl
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
read_db $results/5_3_eco.odb
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]

# Nets named by the first route's report and by earlier tries
set names {}
set report [open $reports/5_2_route_drc.rpt]
foreach line [split [read $report] "\n"] {
    foreach source [regexp -all -inline {net:\S+} $line] {
        lappend names [string range $source 4 end]
    }
}
close $report
set access_file $results/5_4_route_access.txt
if {[file exists $access_file]} {
    set listed [open $access_file]
    lappend names {*}[split [string trim [read $listed]] "\n"]
    close $listed
}

set cleared 0
foreach name [lsort -unique $names] {
    if {$name in {VDD VSS ""}} continue
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "net $name named for rerouting is not in the design"
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
    }

    # The trunk's double-width rule left non-rectangular joints on M5 that
    # ten passes did not clear (Rect Only, run route_4). A net with markers
    # is routed again at the default width.
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        puts "Non-default rule taken off $name"
    }
}
puts "Wiring removed from $cleared more nets"

if {[catch {
    detailed_route \
        -output_drc $reports/5_4_route_drc.rpt \
        -droute_end_iter $::env(DRT_FINAL_ITER) \
        -drc_report_iter_step 1 \
        -verbose 1
} message]} {
    if {![regexp {Pin (\S+) does not have access point} $message -> pin]} {
        error $message
    }
    set split [string last / $pin]
    set inst_name [string range $pin 0 [expr {$split - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ {}} $inst_name]]
    }
    if {$inst eq "NULL"} {
        error "DRT-1231 names $pin, whose cell is not in the design"
    }
    set iterm [$inst findITerm [string range $pin [expr {$split + 1}] end]]
    set net [$iterm getNet]
    set listed [open $access_file a]
    puts $listed [$net getName]
    close $listed
    puts "Pin $pin has no access point: net [$net getName] is added to $access_file"
    exit 2
}
write_db $results/5_4_route.odb
