# TIMD functional mode

set core_period 1000
set fabric_period 2500

# Core clock
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Fabric clock
create_clock -name hclk -period $fabric_period [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# Test logic held off
# Scan shift is timed in the shift mode.
set_case_analysis 0 [get_ports scan_en]
# The reset bypass is timed in the shift mode.
set_case_analysis 0 [get_ports scan_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# SRAM macros
# The macros have only a typical view, so their delays get twice the derate.
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# CU descriptor interface
set descriptor_inputs [get_ports {cu_valid cu_data[*]}]
set_input_delay {*}$core -max 550 $descriptor_inputs
set_input_delay {*}$core -min 0 $descriptor_inputs
set_output_delay {*}$core -max 550 [get_ports cu_ready]
set_output_delay {*}$core -min 0 [get_ports cu_ready]

# Reconstructed sample interface
set sample_inputs [get_ports {rec_valid rec_data[*] rec_tag[*]}]
set_input_delay {*}$core -max 400 $sample_inputs
set_input_delay {*}$core -min 0 $sample_inputs
set_output_delay {*}$core -max 400 [get_ports rec_ready]
set_output_delay {*}$core -min 0 [get_ports rec_ready]

# Result interface
set_input_delay {*}$core -max 400 [get_ports res_ready]
set_input_delay {*}$core -min 0 [get_ports res_ready]
set result_outputs [get_ports {res_valid res_data[*]}]
set_output_delay {*}$core -max 400 $result_outputs
set_output_delay {*}$core -min 0 $result_outputs

# AHB-Lite slave
set ahb_inputs [get_ports {ahb_hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]
set_input_delay {*}$fabric -max 1100 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set_output_delay {*}$fabric -max 1100 $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# Test ports
set test_controls [get_ports {scan_en scan_mode}]
set core_chains_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_chains_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core -max [expr {0.3 * $core_period}] [concat $test_controls $core_chains_in]
set_input_delay {*}$core -min 0 [concat $test_controls $core_chains_in]
set_input_delay {*}$fabric -max [expr {0.3 * $fabric_period}] -add_delay $test_controls
set_input_delay {*}$fabric -min 0 -add_delay $test_controls
set_input_delay {*}$fabric -max [expr {0.3 * $fabric_period}] [get_ports {scan_in[8]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$core -max [expr {0.3 * $core_period}] $core_chains_out
set_output_delay {*}$core -min 0 $core_chains_out
set_output_delay {*}$fabric -max [expr {0.3 * $fabric_period}] [get_ports {scan_out[8]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[8]}]

# Core reset
# rst_n is asynchronous, and a zero input delay only makes it a startpoint for the bound below.
set_input_delay {*}$core 0 [get_ports rst_n]
# Only the reset synchronizer samples rst_n, so its path is bounded to one core period instead of budgeted.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
# The synchronizer takes any arrival, so there is no hold requirement.
set_false_path -hold -from [get_ports rst_n]

# Crossings between clk and hclk
# Status and counters reach hclk as held data, copied while the synchronized request from the core is high, so one core period bounds them.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# Configuration reaches clk as held data behind a synchronized request, so one core period bounds it.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# Held status is stable whenever hclk samples it, so there is no hold check into hclk.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
# Held configuration is stable whenever clk samples it, so there is no hold check into clk.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
