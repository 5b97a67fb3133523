# Scan shift mode of both blocks

# The common file bounds the crossings by the functional core period, which the block's own file
# sets before it sources this one.
if {![info exists core_period]} {
  error "set core_period before sourcing shift_mode.sdc"
}
set shift_period 10000

# core clock at the shift rate
create_clock -name clk -period $shift_period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# register clock at the shift rate
create_clock -name apb_clk -period $shift_period [get_ports apb_clk]
set_clock_uncertainty -setup 27 [get_clocks apb_clk]
set_clock_uncertainty -hold 8 [get_clocks apb_clk]

# Hold the scan enable on, which also opens every clock gate through its test enable.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] demotion_engine_common.sdc]

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set register_edge [at_mean_arrival apb_clk]
set shift_budget 4500

# ports on the core clock
set core_inputs [get_ports {acc0_valid acc0_frame* acc0_line* acc0_write acc1_valid acc1_frame* acc1_line* acc1_write rd_arready rd_rvalid rd_rdata* rd_rresp* rd_rlast wr_awready wr_wready wr_bvalid wr_bresp* remap_ready scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_outputs [get_ports {acc0_ready acc1_ready rd_arvalid rd_araddr* rd_arlen* rd_rready wr_awvalid wr_awaddr* wr_awlen* wr_wvalid wr_wdata* wr_wlast wr_bready remap_valid remap_data* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_edge -max $shift_budget $core_inputs
set_input_delay {*}$core_edge -min 0 $core_inputs
set_output_delay {*}$core_edge -max $shift_budget $core_outputs
set_output_delay {*}$core_edge -min 0 $core_outputs

# ports on the register clock
set register_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_pstrb* apb_pprot* scan_in[15]}]
set register_outputs [get_ports {apb_prdata* apb_pready apb_pslverr irq scan_out[15]}]
set_input_delay {*}$register_edge -max $shift_budget $register_inputs
set_input_delay {*}$register_edge -min 0 $register_inputs
set_output_delay {*}$register_edge -max $shift_budget $register_outputs
set_output_delay {*}$register_edge -min 0 $register_outputs
