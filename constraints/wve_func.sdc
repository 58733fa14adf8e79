# CLOCKS
create_clock -name clk -period 8.9787 [get_ports clk]
create_clock -name axil_clk -period 17.9574 [get_ports axil_clk]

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
# Functional mode keeps the clock gates on their enables and the reset synchronizers in the reset path.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
# The scan inputs are static in func, and scan_en low holds every scan output at 0.
set_case_analysis 0 [get_ports {scan_in[*]}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set clk_edge [at_mean_arrival clk]
set axil_edge [at_mean_arrival axil_clk]

# pixel input
set pixel_inputs [get_ports {s_pix_tdata[*] s_pix_tvalid s_pix_tuser s_pix_tlast}]
set_input_delay {*}$clk_edge -max 4.0 $pixel_inputs
set_input_delay {*}$clk_edge -min 0.0 $pixel_inputs
set_output_delay {*}$clk_edge -max 4.0 [get_ports s_pix_tready]
set_output_delay {*}$clk_edge -min 0.0 [get_ports s_pix_tready]

# codestream output
set stream_outputs [get_ports {m_cs_tdata[*] m_cs_tvalid m_cs_tlast m_cs_tuser}]
set_output_delay {*}$clk_edge -max 3.6 $stream_outputs
set_output_delay {*}$clk_edge -min 0.0 $stream_outputs
set_input_delay {*}$clk_edge -max 3.6 [get_ports m_cs_tready]
set_input_delay {*}$clk_edge -min 0.0 [get_ports m_cs_tready]

# configuration port
set axil_inputs [get_ports {s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*]
    s_axil_wvalid s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready}]
set axil_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid
    s_axil_arready s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid}]
set_input_delay {*}$axil_edge -max 9.0 $axil_inputs
set_input_delay {*}$axil_edge -min 0.0 $axil_inputs
set_output_delay {*}$axil_edge -max 9.0 $axil_outputs
set_output_delay {*}$axil_edge -min 0.0 $axil_outputs

# RESETS
# Each reset port is asynchronous. Its synchronizer samples it like any other input, so only
# the wire to the first stage is bounded, and no removal check applies. The input delay only
# gives that stage's data pin a clock to be checked against.
set_input_delay 0.0 -clock clk [get_ports rst_n]
set_max_delay -ignore_clock_latency 4.0 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# axil_rst_n in the same way, on its own clock.
set_input_delay 0.0 -clock axil_clk [get_ports axil_rst_n]
set_max_delay -ignore_clock_latency 4.0 -from [get_ports axil_rst_n]
set_false_path -hold -from [get_ports axil_rst_n]

# A reset port also forces the ready and valid outputs of its side low, at once and whatever the
# clock. Each such path must take less than one period of that side's clock, so its bound is
# the period plus the port's output delay.
set_max_delay -ignore_clock_latency [expr {8.9787 + 4.0}] -from [get_ports rst_n] \
    -to [get_ports s_pix_tready]
set_max_delay -ignore_clock_latency [expr {8.9787 + 3.6}] -from [get_ports rst_n] \
    -to [get_ports m_cs_tvalid]
set_max_delay -ignore_clock_latency [expr {17.9574 + 9.0}] -from [get_ports axil_rst_n] \
    -to [get_ports {s_axil_awready s_axil_wready s_axil_bvalid s_axil_arready s_axil_rvalid}]
