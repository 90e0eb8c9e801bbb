# Galaxite-ICE scan shift at 100 MHz
set_units -time ps -capacitance fF

# Clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Mode
# Shift: every scan flop takes its scan input and every clock gate is open
set_case_analysis 1 [get_ports scan_en]
# Shift: the raw resets drive their domains
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The SRAM views are typical only, so their delays carry 10% instead of 5%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]

# Port budgets count from the registers' mean clock arrival.
source /opt/signoff/sdc.tcl
set clk_reference [at_mean_arrival clk]
set pclk_reference [at_mean_arrival pclk]

# Scan chains and the tester's resets, south edge
# Chain 15 holds the pclk registers and chains 0 to 14 the clk registers. test_mode passes rst_n and presetn
# straight to their domains' reset logic, so the tester drives them like scan inputs.
set clk_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] rst_n}]
set clk_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$clk_reference -max 2500 $clk_scan_inputs
set_input_delay {*}$clk_reference -min 0 $clk_scan_inputs
set_output_delay {*}$clk_reference -max 2500 $clk_scan_outputs
set_output_delay {*}$clk_reference -min 0 $clk_scan_outputs
set pclk_scan_inputs [get_ports {scan_in[15] presetn}]
set_input_delay {*}$pclk_reference -max 2500 $pclk_scan_inputs
set_input_delay {*}$pclk_reference -min 0 $pclk_scan_inputs
set_output_delay {*}$pclk_reference -max 2500 [get_ports {scan_out[15]}]
set_output_delay {*}$pclk_reference -min 0 [get_ports {scan_out[15]}]

# Stream ports, held by the tester
set stream_inputs [get_ports {ingress_valid ingress_data[*] ingress_keep[*] ingress_first ingress_last ingress_sa[*] ingress_clear egress_ready}]
set stream_outputs [get_ports {ingress_ready egress_valid egress_data[*] egress_keep[*] egress_first egress_last egress_error}]
set_input_delay {*}$clk_reference -max 2500 $stream_inputs
set_input_delay {*}$clk_reference -min 0 $stream_inputs
set_output_delay {*}$clk_reference -max 2500 $stream_outputs
set_output_delay {*}$clk_reference -min 0 $stream_outputs

# APB, north edge
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr apb_irq}]
set_input_delay {*}$pclk_reference -max 5000 $apb_inputs
set_input_delay {*}$pclk_reference -min 0 $apb_inputs
set_output_delay {*}$pclk_reference -max 5000 $apb_outputs
set_output_delay {*}$pclk_reference -min 0 $apb_outputs

# Crossings between pclk and clk
# The chains never mix clocks, and the functional crossings go through sync_2ff with held data. Both clocks run at
# 10 ns here, so each crossing, the core reset into the pclk domain included, is bound to one shift cycle and has
# no hold check.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
