# Herkimer-SM scan shift (ps, fF)

# Clocks
# The tester drives all three clock pins at 10 ns in phase, so the clocks
# are timed together.
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_fab -period 10000 [get_ports clk_fab]
create_clock -name clk_stage -period 10000 [get_ports clk_stage]
set_clock_uncertainty -setup 300 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Test controls
# Shift holds scan_en at 1, which selects SI at every scan flop and holds every clock gate open.
set_case_analysis 1 [get_ports scan_en]
# Shift holds scan_mode at 1, so each reset pin drives its domain directly.
set_case_analysis 1 [get_ports scan_mode]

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

# Ports, 40% of the period against the clock of their domain
set core_clock [at_mean_arrival clk_core]
set fab_clock [at_mean_arrival clk_fab]
set stage_clock [at_mean_arrival clk_stage]

set core_inputs [get_ports {shot_in_data[*] shot_in_valid col_ready[*] scan_en scan_mode
    scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
    scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set core_outputs [get_ports {shot_in_ready col_shot[*] col_valid[*] col_blank[*]
    scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
    scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set fab_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready scan_in[16]}]
set fab_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp scan_out[16]}]
set stage_inputs [get_ports {stage_pos_gray[*] scan_in[17]}]
set stage_outputs [get_ports {scan_out[17]}]

set_input_delay {*}$core_clock -max 4000 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max 4000 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs
set_input_delay {*}$fab_clock -max 4000 $fab_inputs
set_input_delay {*}$fab_clock -min 0 $fab_inputs
set_output_delay {*}$fab_clock -max 4000 $fab_outputs
set_output_delay {*}$fab_clock -min 0 $fab_outputs
set_input_delay {*}$stage_clock -max 4000 $stage_inputs
set_input_delay {*}$stage_clock -min 0 $stage_inputs
set_output_delay {*}$stage_clock -max 4000 $stage_outputs
set_output_delay {*}$stage_clock -min 0 $stage_outputs

# Resets
# Shift holds every reset pin released, as the scan shift simulation does.
# An asserted reset would clear the chains, so no reset path is timed here.
set_case_analysis 1 [get_ports {rst_core_n rst_fab_n rst_stage_n}]

# Clock crossings
# No chain mixes clocks. The paths between the clocks end at synchronisers'
# first stages, which are not scan cells, or at the D pins of the AHB read
# data registers and the bridge's request registers, which shift does not
# select. They keep the functional bound of one clk_core period, and their
# hold check is dropped, since none of them carries chain data.
set_max_delay -ignore_clock_latency 943.3 -from [get_clocks clk_core] -to [get_clocks {clk_fab clk_stage}]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks {clk_fab clk_stage}]
set_max_delay -ignore_clock_latency 943.3 -from [get_clocks clk_fab] -to [get_clocks {clk_core clk_stage}]
set_false_path -hold -from [get_clocks clk_fab] -to [get_clocks {clk_core clk_stage}]
set_max_delay -ignore_clock_latency 943.3 -from [get_clocks clk_stage] -to [get_clocks {clk_core clk_fab}]
set_false_path -hold -from [get_clocks clk_stage] -to [get_clocks {clk_core clk_fab}]
