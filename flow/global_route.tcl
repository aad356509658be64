# Global routing, with repair on the routed estimate

source $::env(FLOW_DIR)/corners.tcl
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
read_db $results/4_2_repair.odb
set ::clock_tree_built 1
# The port budgets refer to the register nearest the mean clock arrival,
# which is chosen when the SDC is read, so the tree gets its wire estimate
# first. Read before it, the choice fell on a register 20 ps past the mean.
source $::env(FLOW_DIR)/rules.tcl
estimate_parasitics -placement
read_sdc $::env(PROJECT_DIR)/constraints/func.sdc
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]

# Signals on M2 to M7, the clock on M4 to M7. M2 and M3 carry the pin
# access of dense rows, so they get more of their capacity held back.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.20

global_route -congestion_iterations 50 \
    -congestion_report_file $reports/5_1_congestion.rpt -verbose
write_guides $results/5_1_route.guide

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# Repair against the routed estimate, then route what moved.
# scan_mode is freed for the slew and fanout repair only, since repair
# leaves a constant net unbuffered and sign-off still judges its slew. With
# it free, timing repair would chase the reset bypass.
unset_case_analysis [get_ports scan_mode]
set_false_path -from [get_ports scan_mode]
# Nets grow from the global to the detailed route, and 81 pins came out of
# the first route over the slew limit (run signoff_5), so repair here
# keeps a tenth in hand.
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports scan_mode]
repair_timing -setup -skip_last_gasp -repair_tns 100
repair_timing -hold -hold_margin 8 -max_buffer_percent 40
detailed_placement
check_placement -verbose
global_connect
global_route -start_incremental
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_final.rpt
write_guides $results/5_1_route.guide

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
write_db $results/5_1_grt.odb
