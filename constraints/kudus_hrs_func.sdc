# CLOCK
create_clock -name clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# MODE
if {![info exists ::env(SCAN_ENABLE_FREE)]} {
    # Functional mode runs with scan_en low. The flow sets SCAN_ENABLE_FREE and leaves it free, so
    # that placement and repair also see the shift paths through the scan flops.
    set_case_analysis 0 [get_ports scan_en]
} else {
    # Free in the flow, scan_en is still never a functional-period path. It holds in functional
    # mode and changes only in shift mode, at a tenth of this rate. Its hold paths stay timed.
    set_false_path -setup -from [get_ports scan_en]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM and register-file views are typical only, so they carry twice the margin.
set macros [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32 */fakeram7_64x256 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $macros
set_timing_derate -late 1.10 -cell_delay $macros

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# MEMORY CONTROLLER
set memory_inputs [get_ports {m_axi_arready m_axi_rvalid m_axi_rdata[*] m_axi_rid[*] m_axi_rresp[*] m_axi_rlast}]
set memory_outputs [get_ports {m_axi_arvalid m_axi_araddr[*] m_axi_arid[*] m_axi_arlen[*] m_axi_arsize[*]
                               m_axi_arburst[*] m_axi_rready}]
set_input_delay {*}$outside -max 320 $memory_inputs
set_input_delay {*}$outside -min 0 $memory_inputs
set_output_delay {*}$outside -max 320 $memory_outputs
set_output_delay {*}$outside -min 0 $memory_outputs

# NETWORK ENDPOINT
set network_inputs [get_ports {s_axis_tvalid s_axis_tdata[*] s_axis_tlast m_axis_tready rst_n}]
set network_outputs [get_ports {s_axis_tready m_axis_tvalid m_axis_tdata[*] m_axis_tlast}]
set_input_delay {*}$outside -max 410 $network_inputs
set_input_delay {*}$outside -min 0 $network_inputs
set_output_delay {*}$outside -max 410 $network_outputs
set_output_delay {*}$outside -min 0 $network_outputs

# SCAN
set scan_inputs [get_ports {scan_en scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$outside -max 410 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 410 $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs
