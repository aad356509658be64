# Detailed routing to the end, from the repaired first route
#
# The router keeps the wiring that it finds and routes the nets that the
# repair left without wiring, then works through the remaining violations.

source $::env(FLOW_DIR)/setup.tcl
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
read_db $results/5_3_eco.odb
set_routing_layers -signal M2-M7 -clock M4-M7

detailed_route \
    -output_drc $reports/5_4_route_drc.rpt \
    -droute_end_iter $::env(DRT_FINAL_ITER) \
    -drc_report_iter_step 5 \
    -verbose 1
write_db $results/5_4_route.odb
