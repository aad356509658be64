# Detailed routing, with timing repair on the extracted wiring, in one session
# (experimental stage, make route-repair-session; not in the chain)
#
# In chain route_9, where this was the routing stage, the router crashed
# with signal 11 in its pin access when the first round's incremental
# global route ended; flow/route_repair.tcl now leaves out the repair
# moves that only that round had made (buffer removal, gate cloning, pin
# swaps) and counts every net whose pins changed as touched. With that,
# run route_session_2 routed its first round clean, but the repair was
# weaker and its second round stopped on RSZ-0074 (global routes of a net
# that the first round split).
#
# The block is routed once to the end (5_2_route). In the same session the
# wiring is extracted, the repair of flow/route_repair.tcl is made, the
# nets on new, resized or moved cells lose their wiring and get guides
# from an incremental global route, and the router finishes from the kept
# wiring of every other net (run route_session_1: 0 violations in 18
# minutes, against 43 for a second route of the whole block). A repair
# times the nets it touched on the placement estimate, which read up to
# 29 ps optimistic in run route_session_1, so a second round repairs again
# on the new route's own extraction (5_4_route).
#
# Four tries to finish a repair from a routed database read into a new
# session failed, since the router took the kept wiring as broken (runs
# route_eco_1, route_4, route_5, route_eco_2); in one session the router
# keeps its own state of the design, as the stock flow does around its
# antenna repair.
#
# The router's memory grows with its progress through a pass, to about
# 27 GB here at eight threads, so the build machine needs swap beside its
# 48 GB when other work runs.

source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/route_repair.tcl
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
read_db $results/5_1_grt.odb
set block [ord::get_db_block]

# Trunk buffers named like their output nets would confuse the SPEF reader,
# so they are renamed before the router reads the design: the router writes
# its wiring back by the names it read, and a rename after the first route
# stopped the second with DRT-0297 (first try of run route_session_1).
foreach inst [$block getInsts] {
    if {[$block findNet [$inst getName]] ne "NULL"} {
        $inst rename [$inst getName]_buffer
    }
}

set_routing_layers -signal M2-M7 -clock M4-M7
if {![grt::have_routes]} {
    error "the database holds no global routes"
}

detailed_route \
    -output_drc $reports/5_2_route_drc.rpt \
    -droute_end_iter $::env(DRT_END_ITER) \
    -drc_report_iter_step 5 \
    -verbose 1
write_db $results/5_2_route.odb

source $::env(FLOW_DIR)/rules.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
route_repair::setup_extraction

# The port budgets refer to the register nearest the mean clock arrival,
# which is chosen when the SDC is read, so it is read on the extracted tree
# of the first route.
route_repair::extract_and_read $results/5_2_route.spef
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/func.sdc

foreach round {1 2} {
    if {$round > 1} {
        route_repair::extract_and_read $results/5_3_route_$round.spef
    }
    route_repair::report_state "Round $round, before repair, extracted wiring"
    set touched [route_repair::repair $block]
    if {[dict size $touched] == 0} {
        global_route -end_incremental
        puts "Round $round: the repair changed no cell, so nothing is routed again"
        break
    }
    route_repair::reroute_touched $touched $reports/5_3_congestion_$round.rpt
    route_repair::report_state "Round $round, after repair, on the placement estimate for the touched nets"
    detailed_route \
        -output_drc $reports/5_3_route_${round}_drc.rpt \
        -droute_end_iter $::env(DRT_FINAL_ITER) \
        -drc_report_iter_step 5 \
        -verbose 1
    set drc [open $reports/5_3_route_${round}_drc.rpt]
    set markers [regexp -all -line {^violation type} [read $drc]]
    close $drc
    puts "Round $round: $markers markers after the route repair"
}

write_db $results/5_4_route.odb
route_repair::extract_and_read $results/5_4_route.spef
route_repair::report_state "After the last round, extracted wiring"
