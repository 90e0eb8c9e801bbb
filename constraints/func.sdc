# Galaxite-ICE functional mode
set_units -time ps -capacitance fF

# Clocks
create_clock -name clk -period 909 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Mode
# The flow leaves both free (flow_scan_free) so that placement and repair also see the shift paths.
if {![info exists ::flow_scan_free] || !$::flow_scan_free} {
    # Functional mode: scan shift off
    set_case_analysis 0 [get_ports scan_en]
    # Functional mode: reset bypass and scan clocking off
    set_case_analysis 0 [get_ports test_mode]
}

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

# Ingress, west edge
set ingress_inputs [get_ports {ingress_valid ingress_data[*] ingress_keep[*] ingress_first ingress_last ingress_sa[*] ingress_clear}]
set_input_delay {*}$clk_reference -max 455 $ingress_inputs
set_input_delay {*}$clk_reference -min 0 $ingress_inputs
set_output_delay {*}$clk_reference -max 455 [get_ports ingress_ready]
set_output_delay {*}$clk_reference -min 0 [get_ports ingress_ready]

# Egress, notch edges
set egress_outputs [get_ports {egress_valid egress_data[*] egress_keep[*] egress_first egress_last egress_error}]
set_input_delay {*}$clk_reference -max 320 [get_ports egress_ready]
set_input_delay {*}$clk_reference -min 0 [get_ports egress_ready]
set_output_delay {*}$clk_reference -max 320 $egress_outputs
set_output_delay {*}$clk_reference -min 0 $egress_outputs

# APB, north edge
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr apb_irq}]
set_input_delay {*}$pclk_reference -max 5000 $apb_inputs
set_input_delay {*}$pclk_reference -min 0 $apb_inputs
set_output_delay {*}$pclk_reference -max 5000 $apb_outputs
set_output_delay {*}$pclk_reference -min 0 $apb_outputs

# Scan ports
# Chain 15 holds the pclk registers and chains 0 to 14 the clk registers. The ports keep the shift budget and
# their hold checks, so that none goes untimed.
set clk_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set clk_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$clk_reference -max 2500 $clk_scan_inputs
set_input_delay {*}$clk_reference -min 0 $clk_scan_inputs
set_output_delay {*}$clk_reference -max 2500 $clk_scan_outputs
set_output_delay {*}$clk_reference -min 0 $clk_scan_outputs
set_input_delay {*}$pclk_reference -max 2500 [get_ports {scan_in[15]}]
set_input_delay {*}$pclk_reference -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$pclk_reference -max 2500 [get_ports {scan_out[15]}]
set_output_delay {*}$pclk_reference -min 0 [get_ports {scan_out[15]}]
# The chains carry no data in this mode, and the shift budget can't be met in a 909 ps cycle. shift.sdc times
# these paths at the shift clock.
set_false_path -setup -from [get_ports {scan_in[*]}]
set_false_path -setup -to [get_ports {scan_out[*]}]
if {[info exists ::flow_scan_free] && $::flow_scan_free} {
    # The flow times the test controls from the clock edge, so that their trees are built and their hold repaired.
    set_input_delay {*}$clk_reference -max 0 [get_ports {scan_en test_mode}]
    set_input_delay {*}$clk_reference -min 0 [get_ports {scan_en test_mode}]
}

# Resets
# rst_n and presetn are asynchronous and only reach reset_sync (two flops of each clock). The zero input delay
# only ties each to its domain. Each gets a one-cycle bound from the pin and no hold check.
set_input_delay {*}$clk_reference 0 [get_ports rst_n]
set_input_delay {*}$pclk_reference 0 [get_ports presetn]
set_max_delay 909 -ignore_clock_latency -from [get_ports rst_n]
set_max_delay 909 -ignore_clock_latency -from [get_ports presetn]
if {![info exists ::flow_scan_free] || !$::flow_scan_free} {
    # Functional mode: no hold check from the asynchronous reset pins
    set_false_path -hold -from [get_ports rst_n]
    # Functional mode: no hold check from the asynchronous reset pins
    set_false_path -hold -from [get_ports presetn]
}
# The flow keeps both hold checks, because shift.sdc times the pins like scan inputs and the flow repairs hold
# with this file alone.

# Crossings between pclk and clk
# Every crossing is a request or acknowledge through sync_2ff with its data held in the source register until the
# acknowledge returns. Bounding request and data to one core cycle keeps the data settled before the request can
# be seen, and the synchronizers make hold meaningless across the two clocks.
set_max_delay 909 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
