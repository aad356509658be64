# Repair of the first route on its extraction (5_4_route): slew, setup and
# hold, with the wiring of every untouched net kept and the router
# finishing the touched nets
#
# Every earlier try to finish from kept wiring in a new session read a
# database written after an extraction in the same session, and OpenRCX
# writes each wire back ordered and without the router's patch shapes
# (run route_10). Here the first route is extracted in a session of its
# own (5_3_extract, flow/extract_route.tcl) and this session, which never
# extracts, reads the router's own database. Run route_keep_1 routed it
# from the kept wiring to 0 violations in 16 minutes.

source $::env(FLOW_DIR)/corners.tcl
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
read_db $::env(KEEP_ROUTE_DB)
set block [ord::get_db_block]
# Trunk buffers named like their output nets, as the other stages rename them
foreach inst [$block getInsts] {
    if {[$block findNet [$inst getName]] ne "NULL"} {
        $inst rename [$inst getName]_buffer
    }
}
source $::env(FLOW_DIR)/rules.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.20
estimate_parasitics -placement
read_spef -corner slow $::env(KEEP_ROUTE_SPEF)
read_spef -corner fast $::env(KEEP_ROUTE_SPEF)
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/func.sdc
source $::env(FLOW_DIR)/route_repair.tcl
route_repair::report_state "Before repair, extracted first route"
set touched [route_repair::repair $block]
route_repair::reroute_touched $touched $reports/5_4_congestion.rpt
route_repair::report_state "After repair, placement estimate on the touched nets"
detailed_route -output_drc $reports/5_4_route_drc.rpt -droute_end_iter $::env(DRT_FINAL_ITER) \
    -drc_report_iter_step 5 -verbose 1
write_db $results/5_4_route.odb
