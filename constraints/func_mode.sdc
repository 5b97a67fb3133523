# Functional mode of both blocks

# The block's own file sets core_period before it sources this one.
if {![info exists core_period]} {
  error "set core_period before sourcing func_mode.sdc"
}
set register_period 10000

# core clock
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# register clock
create_clock -name apb_clk -period $register_period [get_ports apb_clk]
set_clock_uncertainty -setup 27 [get_clocks apb_clk]
set_clock_uncertainty -hold 8 [get_clocks apb_clk]

# Hold scan off in this mode. The layout flow sets scan_enable_free, so that it leaves the
# enable free and repairs the shift paths too.
if {![info exists ::scan_enable_free]} {
  set_case_analysis 0 [get_ports scan_en]
} else {
  # The enable is constant in both modes of sign-off, so its own paths are left untimed here,
  # where the core clock would hold them to one cycle.
  set_false_path -from [get_ports scan_en]
}

source [file join [file dirname [info script]] demotion_engine_common.sdc]

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set register_edge [at_mean_arrival apb_clk]

# North edge, access lanes. The request pipeline decodes the address in the same cycle, and that
# time does not shrink with the core clock, so the lanes keep at least 580 ps however fast it runs.
set access_budget [expr {max(580.0, 0.65 * $core_period)}]
set access_inputs [get_ports {acc0_valid acc0_frame* acc0_line* acc0_write acc1_valid acc1_frame* acc1_line* acc1_write}]
set access_outputs [get_ports {acc0_ready acc1_ready}]
set_input_delay {*}$core_edge -max $access_budget $access_inputs
set_input_delay {*}$core_edge -min 0 $access_inputs
set_output_delay {*}$core_edge -max $access_budget $access_outputs
set_output_delay {*}$core_edge -min 0 $access_outputs

# west edge, fast-tier read
set read_inputs [get_ports {rd_arready rd_rvalid rd_rdata* rd_rresp* rd_rlast}]
set read_outputs [get_ports {rd_arvalid rd_araddr* rd_arlen* rd_rready}]
set_input_delay {*}$core_edge -max 400 $read_inputs
set_input_delay {*}$core_edge -min 0 $read_inputs
set_output_delay {*}$core_edge -max 400 $read_outputs
set_output_delay {*}$core_edge -min 0 $read_outputs

# east edge, slow-tier write
set write_inputs [get_ports {wr_awready wr_wready wr_bvalid wr_bresp*}]
set write_outputs [get_ports {wr_awvalid wr_awaddr* wr_awlen* wr_wvalid wr_wdata* wr_wlast wr_bready}]
set_input_delay {*}$core_edge -max 400 $write_inputs
set_input_delay {*}$core_edge -min 0 $write_inputs
set_output_delay {*}$core_edge -max 400 $write_outputs
set_output_delay {*}$core_edge -min 0 $write_outputs

# south edge, remap commit
set remap_inputs [get_ports remap_ready]
set remap_outputs [get_ports {remap_valid remap_data*}]
set_input_delay {*}$core_edge -max 360 $remap_inputs
set_input_delay {*}$core_edge -min 0 $remap_inputs
set_output_delay {*}$core_edge -max 360 $remap_outputs
set_output_delay {*}$core_edge -min 0 $remap_outputs

# south edge, APB and interrupt
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_pstrb* apb_pprot*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr irq}]
set_input_delay {*}$register_edge -max 4500 $apb_inputs
set_input_delay {*}$register_edge -min 0 $apb_inputs
set_output_delay {*}$register_edge -max 4500 $apb_outputs
set_output_delay {*}$register_edge -min 0 $apb_outputs

# south edge, scan; the last chain runs on the register clock
set scan_core_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set scan_core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_edge -max [expr {0.45 * $core_period}] $scan_core_inputs
set_input_delay {*}$core_edge -min 0 $scan_core_inputs
set_output_delay {*}$core_edge -max [expr {0.45 * $core_period}] $scan_core_outputs
set_output_delay {*}$core_edge -min 0 $scan_core_outputs
set_input_delay {*}$register_edge -max [expr {0.45 * $register_period}] [get_ports {scan_in[15]}]
set_input_delay {*}$register_edge -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$register_edge -max [expr {0.45 * $register_period}] [get_ports {scan_out[15]}]
set_output_delay {*}$register_edge -min 0 [get_ports {scan_out[15]}]
