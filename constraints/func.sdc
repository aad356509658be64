# Herkimer-SM functional mode (ps, fF)

# Clocks
create_clock -name clk_core -period 943.3 [get_ports clk_core]
set_clock_uncertainty -setup 28.3 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

create_clock -name clk_fab -period 2500 [get_ports clk_fab]
set_clock_uncertainty -setup 75 [get_clocks clk_fab]
set_clock_uncertainty -hold 8 [get_clocks clk_fab]

create_clock -name clk_stage -period 8000 [get_ports clk_stage]
set_clock_uncertainty -setup 240 [get_clocks clk_stage]
set_clock_uncertainty -hold 8 [get_clocks clk_stage]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Test controls
# Functional operation holds scan_en at 0, which also leaves every clock gate under its enable.
set_case_analysis 0 [get_ports scan_en]
# Functional operation holds scan_mode at 0, so each reset goes through its synchroniser.
set_case_analysis 0 [get_ports scan_mode]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The fakeram macros have a typical view only, so they get twice the cell derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# Port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# Shot stream on clk_core
set core_clock [at_mean_arrival clk_core]
set_input_delay {*}$core_clock -max 380 [get_ports {shot_in_data[*] shot_in_valid}]
set_input_delay {*}$core_clock -min 0 [get_ports {shot_in_data[*] shot_in_valid}]
set_output_delay {*}$core_clock -max 380 [get_ports shot_in_ready]
set_output_delay {*}$core_clock -min 0 [get_ports shot_in_ready]

# Column ports on clk_core
set_input_delay {*}$core_clock -max 470 [get_ports {col_ready[*]}]
set_input_delay {*}$core_clock -min 0 [get_ports {col_ready[*]}]
set_output_delay {*}$core_clock -max 470 [get_ports {col_shot[*] col_valid[*] col_blank[*]}]
set_output_delay {*}$core_clock -min 0 [get_ports {col_shot[*] col_valid[*] col_blank[*]}]

# Stage position on clk_stage
set stage_clock [at_mean_arrival clk_stage]
set_input_delay {*}$stage_clock -max 3600 [get_ports {stage_pos_gray[*]}]
set_input_delay {*}$stage_clock -min 0 [get_ports {stage_pos_gray[*]}]

# AHB-Lite on clk_fab
set fab_clock [at_mean_arrival clk_fab]
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_input_delay {*}$fab_clock -max 1300 $ahb_inputs
set_input_delay {*}$fab_clock -min 0 $ahb_inputs
set_output_delay {*}$fab_clock -max 1200 $ahb_outputs
set_output_delay {*}$fab_clock -min 0 $ahb_outputs

# Scan ports, 40% of the chain's clock period
# Chains 0 to 15 run on clk_core, chain 16 on clk_fab and chain 17 on clk_stage.
set core_scan [get_ports {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
    scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set_input_delay {*}$core_clock -max 377.4 $core_scan
set_input_delay {*}$core_clock -min 0 $core_scan
set_input_delay {*}$fab_clock -max 1000 [get_ports {scan_in[16]}]
set_input_delay {*}$fab_clock -min 0 [get_ports {scan_in[16]}]
set_input_delay {*}$stage_clock -max 3200 [get_ports {scan_in[17]}]
set_input_delay {*}$stage_clock -min 0 [get_ports {scan_in[17]}]

set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
    scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_output_delay {*}$core_clock -max 377.4 $core_scan_out
set_output_delay {*}$core_clock -min 0 $core_scan_out
set_output_delay {*}$fab_clock -max 1000 [get_ports {scan_out[16]}]
set_output_delay {*}$fab_clock -min 0 [get_ports {scan_out[16]}]
set_output_delay {*}$stage_clock -max 3200 [get_ports {scan_out[17]}]
set_output_delay {*}$stage_clock -min 0 [get_ports {scan_out[17]}]

# Resets
# Each reset pin is timed against its own clock for the record, and then held
# to the asynchronous bound below.
set_input_delay {*}$core_clock 0 [get_ports rst_core_n]
set_input_delay {*}$fab_clock 0 [get_ports rst_fab_n]
set_input_delay {*}$stage_clock 0 [get_ports rst_stage_n]
# rst_core_n asserts asynchronously and is released through its reset_sync, so it only needs a bound of one core period.
set_max_delay -ignore_clock_latency 943.3 -from [get_ports rst_core_n]
# The release is synchronised in the block, so the pin has no hold relation with any clock.
set_false_path -hold -from [get_ports rst_core_n]
# rst_fab_n asserts asynchronously and is released through its reset_sync, so it only needs a bound of one core period.
set_max_delay -ignore_clock_latency 943.3 -from [get_ports rst_fab_n]
# The release is synchronised in the block, so the pin has no hold relation with any clock.
set_false_path -hold -from [get_ports rst_fab_n]
# rst_stage_n asserts asynchronously and is released through its reset_sync, so it only needs a bound of one core period.
set_max_delay -ignore_clock_latency 943.3 -from [get_ports rst_stage_n]
# The release is synchronised in the block, so the pin has no hold relation with any clock.
set_false_path -hold -from [get_ports rst_stage_n]

# Crossings between the asynchronous clocks
# The Gray stage position and its valid flag enter clk_core through a synchroniser per bit, so bit skew within one core period is all that matters.
set_max_delay -ignore_clock_latency 943.3 -from [get_clocks clk_stage] -to [get_clocks clk_core]
# The first synchroniser stage samples clk_stage data at an arbitrary phase, so there is no hold relation.
set_false_path -hold -from [get_clocks clk_stage] -to [get_clocks clk_core]
# AHB requests cross as a synchronised toggle with held address and data, so a bound of one core period keeps the held word ahead of the toggle.
set_max_delay -ignore_clock_latency 943.3 -from [get_clocks clk_fab] -to [get_clocks clk_core]
# The toggle synchroniser samples clk_fab data at an arbitrary phase, so there is no hold relation.
set_false_path -hold -from [get_clocks clk_fab] -to [get_clocks clk_core]
# Responses cross as a synchronised toggle with held read data, so a bound of one core period keeps the held word ahead of the toggle.
set_max_delay -ignore_clock_latency 943.3 -from [get_clocks clk_core] -to [get_clocks clk_fab]
# The toggle synchroniser samples clk_core data at an arbitrary phase, so there is no hold relation.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fab]
