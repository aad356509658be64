# Routing repair on the finished route
#
# The nets behind the router's last markers, and those listed in
# flow/route_eco_nets.txt, lose their wiring and are routed again. The
# router keeps every other net's wiring.

source $::env(FLOW_DIR)/setup.tcl
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
read_db $results/5_4_route.odb
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]

# Nets named by the router's report
set names {}
set report [open $reports/5_4_route_drc.rpt]
foreach line [split [read $report] "\n"] {
    foreach source [regexp -all -inline {net:\S+} $line] {
        lappend names [string range $source 4 end]
    }
}
close $report

# Nets that sign-off found open, with their reasons
set listed [open $::env(FLOW_DIR)/route_eco_nets.txt]
foreach line [split [read $listed] "\n"] {
    if {[regexp {^\s*(#|$)} $line]} continue
    lappend names [lindex $line 0]
}
close $listed

set cleared 0
foreach name [lsort -unique $names] {
    if {$name in {VDD VSS}} continue
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "net $name of the repair list is not in the design"
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr cleared
    puts "Rerouting $name"
}
if {!$cleared} {
    error "no net to reroute"
}

detailed_route \
    -output_drc $reports/5_5_route_eco_drc.rpt \
    -droute_end_iter $::env(DRT_FINAL_ITER) \
    -drc_report_iter_step 1 \
    -verbose 1
write_db $results/5_5_route_eco.odb
