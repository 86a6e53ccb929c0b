# ==========================================================================
# bwr_shift.sdc : scan shift mode constraints (ps, fF)
# ==========================================================================

# --------------------------------------------------------------------------
# Clocks
# --------------------------------------------------------------------------
# clk_ln and clk_mac are stopped in shift mode. clk_shift passes the root
# mux and, through the clk_mac mux, also clocks the MAC side; every clock
# gate is held open by its test enable.
create_clock -name clk_shift -period 10000.0 [get_ports clk_shift]

# --------------------------------------------------------------------------
# Mode
# --------------------------------------------------------------------------
# Shift mode: the root muxes take clk_shift, scan muxes take SI, and
# clk_ln and clk_mac are stopped.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 0 [get_ports {clk_ln clk_mac}]

# --------------------------------------------------------------------------
# Margins, drivers and derates
# --------------------------------------------------------------------------
source constraints/bwr_common.tcl

# --------------------------------------------------------------------------
# Port budgets
# --------------------------------------------------------------------------
# The tester drives and samples every pin on clk_shift, so the functional
# ports take the scan budget too.
source /opt/signoff/sdc.tcl

set at_shift [at_mean_arrival clk_shift]

set shift_inputs  [get_ports {adc_data[*] adc_valid cfg_sync mac_desc_data[*] mac_desc_valid
                             axi_awaddr[*] axi_awvalid axi_wdata[*] axi_wstrb[*] axi_wvalid
                             axi_bready axi_araddr[*] axi_arvalid axi_rready scan_in[*] scan_en}]
set shift_outputs [all_outputs]

set_input_delay  {*}$at_shift -max 3000.0 $shift_inputs
set_input_delay  {*}$at_shift -min 0.0    $shift_inputs
set_output_delay {*}$at_shift -max 3000.0 $shift_outputs
set_output_delay {*}$at_shift -min 0.0    $shift_outputs

# --------------------------------------------------------------------------
# Asynchronous inputs
# --------------------------------------------------------------------------
# The resets assert asynchronously and are released through two-stage
# synchronizers, so only a bound within one clk_ln period is kept. The zero
# input delay anchors that bound to clk_shift.
set_input_delay {*}$at_shift 0.0 [get_ports {rst_ln_n rst_mac_n}]
set_max_delay 964.5 -ignore_clock_latency -from [get_ports {rst_ln_n rst_mac_n}]
set_false_path -hold -from [get_ports {rst_ln_n rst_mac_n}]
