# CLOCKS
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name axil_clk -period 40.0 [get_ports axil_clk]

set_clock_uncertainty -setup 0.27 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# MODE
# test_mode takes the resets straight from their ports while shifting. scan_en is not held,
# because it switches between shift and capture cycles. It is timed as a scan input below, so
# that this mode also times the capture paths and the scan-enable tree into every scan flip-flop
# and clock gate.
set_case_analysis 1 [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set clk_edge [at_mean_arrival clk]
set axil_edge [at_mean_arrival axil_clk]

# configuration port
set axil_inputs [get_ports {s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*]
    s_axil_wvalid s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready axil_rst_n}]
set axil_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid
    s_axil_arready s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid}]
set_input_delay {*}$axil_edge -max 10.0 $axil_inputs
set_input_delay {*}$axil_edge -min 0.0 $axil_inputs
set_output_delay {*}$axil_edge -max 10.0 $axil_outputs
set_output_delay {*}$axil_edge -min 0.0 $axil_outputs

# streams, scan and clk reset
set clk_inputs [get_ports {s_pix_tdata[*] s_pix_tvalid s_pix_tuser s_pix_tlast m_cs_tready
    scan_in[*] scan_en test_mode rst_n}]
set clk_outputs [get_ports {s_pix_tready m_cs_tdata[*] m_cs_tvalid m_cs_tlast m_cs_tuser scan_out[*]}]
set_input_delay {*}$clk_edge -max 10.0 $clk_inputs
set_input_delay {*}$clk_edge -min 0.0 $clk_inputs
set_output_delay {*}$clk_edge -max 10.0 $clk_outputs
set_output_delay {*}$clk_edge -min 0.0 $clk_outputs
