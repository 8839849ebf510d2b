# ============================================================================
# func.sdc : functional mode of the 937.5 MHz grade
# ============================================================================
# Times in ps and loads in fF, the units of the ASAP7 libraries.

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
create_clock -name clk -period 1066 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  10 [get_clocks clk]

# Scan shift is off, which also opens the clock gates to their functional enables.
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Variation
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# The SRAM macros have a typical view only, so they take a 10% derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32 */fakeram7_64x28}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32 */fakeram7_64x28}]

# ----------------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# ----------------------------------------------------------------------------
# Core ports
# ----------------------------------------------------------------------------
set core_inputs  [get_ports {mst_req_valid mst_req_write mst_req_uncached mst_req_size* mst_req_id* mst_req_addr* mst_req_wdata*
                             chk_req_valid chk_req_write chk_req_uncached chk_req_size* chk_req_id* chk_req_addr* chk_req_wdata*}]
set core_outputs [get_ports {mst_req_ready mst_rsp_* chk_req_ready chk_rsp_*}]
set_input_delay  {*}$outside -max 500 $core_inputs
set_input_delay  {*}$outside -min 0   $core_inputs
set_output_delay {*}$outside -max 500 $core_outputs
set_output_delay {*}$outside -min 0   $core_outputs

# ----------------------------------------------------------------------------
# AXI port
# ----------------------------------------------------------------------------
set axi_inputs  [get_ports {axi_arready axi_rvalid axi_rid* axi_rdata* axi_rresp* axi_rlast axi_awready axi_wready
                            axi_bvalid axi_bresp*}]
set axi_outputs [get_ports {axi_arvalid axi_arid* axi_araddr* axi_arlen* axi_arsize* axi_arburst* axi_rready
                            axi_awvalid axi_awaddr* axi_awsize* axi_wvalid axi_wdata* axi_wstrb* axi_bready}]
set_input_delay  {*}$outside -max 625 $axi_inputs
set_input_delay  {*}$outside -min 0   $axi_inputs
set_output_delay {*}$outside -max 625 $axi_outputs
set_output_delay {*}$outside -min 0   $axi_outputs

# ----------------------------------------------------------------------------
# Error pair and scan ports
# ----------------------------------------------------------------------------
# The fault collection unit takes the pair with the core ports' budget, since the specification names none.
set_output_delay {*}$outside -max 500 [get_ports fcu_err*]
set_output_delay {*}$outside -min 0   [get_ports fcu_err*]

# The chains do not shift here, but their ports keep a budget so that no endpoint is left open.
set_input_delay  {*}$outside -max 500 [get_ports scan_in*]
set_input_delay  {*}$outside -min 0   [get_ports scan_in*]
set_output_delay {*}$outside -max 500 [get_ports scan_out*]
set_output_delay {*}$outside -min 0   [get_ports scan_out*]

# ----------------------------------------------------------------------------
# Reset
# ----------------------------------------------------------------------------
# rst_n is asynchronous to clk and reaches only the synchronizer's first stage. A zero input delay puts its
# path on the clock, and the delay limit then bounds the wire to one period so that the stage sees the
# edge within a cycle. Hold is left out because the synchronizer takes any arrival.
set_input_delay {*}$outside 0 [get_ports rst_n]
set_max_delay 1066 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
