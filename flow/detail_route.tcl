# Detailed routing

source $::env(FLOW_DIR)/setup.tcl

# The router's memory grows with its progress through a pass, to about
# 46 GB here whatever the thread count, so the build machine needs swap
# beside its 48 GB.
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
read_db $results/5_1_grt.odb
set_routing_layers -signal M2-M7 -clock M4-M7
if {![grt::have_routes]} {
    error "the database holds no global routes"
}

detailed_route \
    -output_drc $reports/5_2_route_drc.rpt \
    -output_maze $results/5_2_maze.log \
    -droute_end_iter $::env(DRT_END_ITER) \
    -drc_report_iter_step 5 \
    -verbose 1
write_db $results/5_2_route.odb
