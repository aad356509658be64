# Extraction of a routed database in a session of its own that writes no
# database: the first route for its repair (5_3_extract), the repaired
# route for the threshold swaps (5_5_extract)
#
# OpenRCX orders every wire before it extracts and writes it back without
# the router's patch shapes: on the final route of chain route_10, 256,577
# RECT patches in the DEF became 1,497 after extract_parasitics, and the
# final database made from that session's write_db lost the M2 end caps
# at its vias (sign-off's DRC read 35,319 V1.M2.EN.2 markers and its LVS
# 26 wires missing from the GDS). The repair and the threshold swaps
# therefore read this SPEF and the untouched routed database.

source $::env(FLOW_DIR)/setup.tcl
set platform $::env(PLATFORM_DIR)
set results $::env(RESULTS_DIR)
# EXTRACT_DB and EXTRACT_SPEF name another routed database and its SPEF
# (5_3_extract extracts the first route so).
set routed [expr {[info exists ::env(EXTRACT_DB)] ? $::env(EXTRACT_DB) : "$results/5_4_route.odb"}]
set spef [expr {[info exists ::env(EXTRACT_SPEF)] ? $::env(EXTRACT_SPEF) : "$results/5_5_extracted.spef"}]
read_db $routed
set block [ord::get_db_block]
# Trunk buffers named like their output nets, as the other stages rename them
foreach inst [$block getInsts] {
    if {[$block findNet [$inst getName]] ne "NULL"} {
        $inst rename [$inst getName]_buffer
    }
}
# The cuts get the platform's resistances, as in sign-off's extraction.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $spef
