# Detailed routing of the repaired database
#
# The repair (5_3_eco) has taken the wiring off every signal net and given
# each net guides from a fresh global route, so the router routes the
# whole block again.

source $::env(FLOW_DIR)/setup.tcl
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
read_db $results/5_3_eco.odb
set_routing_layers -signal M2-M7 -clock M4-M7
if {![grt::have_routes]} {
    error "the database holds no global routes"
}

detailed_route \
    -output_drc $reports/5_4_route_drc.rpt \
    -droute_end_iter $::env(DRT_FINAL_ITER) \
    -drc_report_iter_step 5 \
    -verbose 1
write_db $results/5_4_route.odb
