# Detailed routing of the repaired database
#
# The router does not finish from the first route's wiring once repair has
# moved cells (run route_2), so every signal wire goes and the nets are
# routed afresh along the repaired global route.

source $::env(FLOW_DIR)/setup.tcl
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
read_db $results/5_3_eco.odb
set_routing_layers -signal M2-M7 -clock M4-M7

set cleared 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr cleared
    }
}
puts "Wiring removed from $cleared nets"

detailed_route \
    -output_drc $reports/5_4_route_drc.rpt \
    -droute_end_iter $::env(DRT_FINAL_ITER) \
    -drc_report_iter_step 1 \
    -verbose 1
write_db $results/5_4_route.odb
