# fbist, functional mode (test_mode 0, scan_en 0)

# clocks
# The block has two speed grades on one layout: 115 MHz (8.695 ns, the default) and 130 MHz
# (7.692 ns). CLK_PERIOD_NS selects the grade: sign-off sets it in each configuration's modes,
# and the flow builds the layout at the faster grade. Port delays are the chip's and stay in ns.
if {[info exists ::CLK_PERIOD_NS]} {
  set clk_period $::CLK_PERIOD_NS
} elseif {[info exists ::env(CLK_PERIOD_NS)]} {
  set clk_period $::env(CLK_PERIOD_NS)
} else {
  set clk_period 8.695
}
if {![string is double -strict $clk_period] || $clk_period <= 0} {
  error "fbist_func.sdc: CLK_PERIOD_NS '$clk_period' is not a period in ns"
}
create_clock -name clk -period $clk_period [get_ports clk]

# aclk is clk divided by two in the chip's clock unit, so every aclk edge lies on a clk edge.
# The two are timed together, with no clock groups.
create_clock -name aclk -period [expr {2.0 * $clk_period}] [get_ports aclk]

set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# aclk may reach its port up to 0.1 ns before or after clk, so that skew is added to the
# uncertainty of every path between the two clocks, in both directions.
set_clock_uncertainty -setup 0.36 -from [get_clocks clk] -to [get_clocks aclk]
set_clock_uncertainty -setup 0.36 -from [get_clocks aclk] -to [get_clocks clk]
set_clock_uncertainty -hold 0.15 -from [get_clocks clk] -to [get_clocks aclk]
set_clock_uncertainty -hold 0.15 -from [get_clocks aclk] -to [get_clocks clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# mode
# The chip ties test_mode low outside scan test.
set_case_analysis 0 [get_ports test_mode]
# scan_en is low whenever the scan chains are not shifting.
set_case_analysis 0 [get_ports scan_en]

# drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set axi_outside [at_mean_arrival aclk]

# flash banks
set flash_inputs [get_ports {flash0_rdata* flash1_rdata* flash2_rdata* flash3_rdata*}]
set_input_delay {*}$core_outside -max 3.5 $flash_inputs
set_input_delay {*}$core_outside -min 0.0 $flash_inputs

set flash_outputs [get_ports {flash*_addr* flash*_cmd* flash*_margin* flash_wdata*}]
set_output_delay {*}$core_outside -max 3.9 $flash_outputs
set_output_delay {*}$core_outside -min 0.0 $flash_outputs

# fuse controller
set_input_delay {*}$core_outside -max 3.1 [get_ports fuse_ready]
set_input_delay {*}$core_outside -min 0.0 [get_ports fuse_ready]
set_output_delay {*}$core_outside -max 3.1 [get_ports {fuse_valid fuse_data*}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {fuse_valid fuse_data*}]

# AXI4-Lite slave
set axi_inputs [get_ports {s_axi_awaddr* s_axi_awvalid s_axi_wdata* s_axi_wstrb* s_axi_wvalid s_axi_bready s_axi_araddr* s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp* s_axi_bvalid s_axi_arready s_axi_rdata* s_axi_rresp* s_axi_rvalid}]
set_input_delay {*}$axi_outside -max 8.7 $axi_inputs
set_input_delay {*}$axi_outside -min 0.0 $axi_inputs
set_output_delay {*}$axi_outside -max 8.7 $axi_outputs
set_output_delay {*}$axi_outside -min 0.0 $axi_outputs

# scan ports
# They carry no data in this mode. They keep the flash budgets so that every port stays timed,
# and chain 15, the aclk chain, is timed against aclk.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core_outside -max 3.5 [get_ports $core_scan_in]
set_input_delay {*}$core_outside -min 0.0 [get_ports $core_scan_in]
set_output_delay {*}$core_outside -max 3.9 [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min 0.0 [get_ports $core_scan_out]
set_input_delay {*}$axi_outside -max 3.5 [get_ports {scan_in[15]}]
set_input_delay {*}$axi_outside -min 0.0 [get_ports {scan_in[15]}]
set_output_delay {*}$axi_outside -max 3.9 [get_ports {scan_out[15]}]
set_output_delay {*}$axi_outside -min 0.0 [get_ports {scan_out[15]}]

# resets
set_input_delay -clock clk 0.0 [get_ports rst_n]
set_input_delay -clock aclk 0.0 [get_ports axi_rst_n]

# rst_n and axi_rst_n are asynchronous and reach only the first stage of their own synchronizer
# in this mode. Each must arrive within one period of that synchronizer's clock, and the
# synchronizer retimes both edges, so no hold check applies.
set_max_delay -ignore_clock_latency $clk_period -from [get_ports rst_n]
set_max_delay -ignore_clock_latency [expr {2.0 * $clk_period}] -from [get_ports axi_rst_n]
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]
