# Fill, supply connections and the final database, DEF and netlist

source $::env(FLOW_DIR)/setup.tcl
set results $::env(RESULTS_DIR)
set final $::env(FINAL_DIR)
# FINAL_ROUTE names the routed database that the final one is made from:
# 5_2_route (the first route), 5_4_route (the repaired one) or 5_5_vt (the
# repaired one after its threshold swaps, the default).
read_db $results/$::env(FINAL_ROUTE).odb
set block [ord::get_db_block]

# The clock trunk's buffers share their output nets' names, which a Verilog
# netlist cannot hold, so such a cell takes a suffix.
foreach inst [$block getInsts] {
    if {[$block findNet [$inst getName]] ne "NULL"} {
        $inst rename [$inst getName]_buffer
    }
}

# Each threshold flavour needs fill of its own implant.
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

file mkdir $final
write_db $final/herkimer_sm.odb
write_def $final/herkimer_sm.def
write_verilog $final/herkimer_sm.v
