# ==========================================================================
# bwr_func.sdc : functional mode constraints (ps, fF)
# ==========================================================================

# --------------------------------------------------------------------------
# Clocks
# --------------------------------------------------------------------------
create_clock -name clk_ln -period 964.5 [get_ports clk_ln]

# The clk_cfg gate passes every second clk_ln pulse, so clk_cfg rises on
# master edges 1, 5, 9 and falls on 2, 6, 10.
create_generated_clock -name clk_cfg -source [get_ports clk_ln] -edges {1 2 5} \
    [get_pins u_clock_reset.u_gate_cfg.u_icg/GCLK]

create_clock -name clk_mac -period 3215.0 [get_ports clk_mac]

# --------------------------------------------------------------------------
# Mode
# --------------------------------------------------------------------------
# Functional mode: the root muxes pass clk_ln and clk_mac, scan muxes take
# D, and clk_shift is stopped.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports clk_shift]

# The clk_mac mux is an AND-OR cell, and the timer carries clk_ln through
# its unselected input despite the case analysis, which would clock the MAC
# side by both clocks.
set_disable_timing -from B1 -to Y [get_cells u_clock_reset.u_mac_mux.u_clock_ao]

# --------------------------------------------------------------------------
# Margins, drivers and derates
# --------------------------------------------------------------------------
source constraints/bwr_common.tcl

# --------------------------------------------------------------------------
# Port budgets
# --------------------------------------------------------------------------
source /opt/signoff/sdc.tcl

set at_ln  [at_mean_arrival clk_ln]
set at_cfg [at_mean_arrival clk_cfg]
set at_mac [at_mean_arrival clk_mac]

set adc_inputs  [get_ports {adc_data[*] adc_valid cfg_sync}]
set vga_outputs [get_ports {vga_code[*] vga_update}]
set fec_outputs [get_ports {fec_*}]
set axi_inputs  [get_ports {axi_awaddr[*] axi_awvalid axi_wdata[*] axi_wstrb[*] axi_wvalid
                            axi_bready axi_araddr[*] axi_arvalid axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bresp[*] axi_bvalid axi_arready
                            axi_rdata[*] axi_rresp[*] axi_rvalid}]
set mac_inputs  [get_ports {mac_desc_data[*] mac_desc_valid}]
set mac_outputs [get_ports {mac_desc_ready mac_status_data[*] mac_status_valid}]
set scan_inputs  [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]

set_input_delay  {*}$at_ln  -max 385.0  $adc_inputs
set_input_delay  {*}$at_ln  -min 0.0    $adc_inputs
set_output_delay {*}$at_ln  -max 435.0  $vga_outputs
set_output_delay {*}$at_ln  -min 0.0    $vga_outputs
set_output_delay {*}$at_ln  -max 385.0  $fec_outputs
set_output_delay {*}$at_ln  -min 0.0    $fec_outputs

set_input_delay  {*}$at_cfg -max 1000.0 $axi_inputs
set_input_delay  {*}$at_cfg -min 0.0    $axi_inputs
set_output_delay {*}$at_cfg -max 1000.0 $axi_outputs
set_output_delay {*}$at_cfg -min 0.0    $axi_outputs

set_input_delay  {*}$at_mac -max 1600.0 $mac_inputs
set_input_delay  {*}$at_mac -min 0.0    $mac_inputs
set_output_delay {*}$at_mac -max 1600.0 $mac_outputs
set_output_delay {*}$at_mac -min 0.0    $mac_outputs

# The scan pins carry no functional data; they take the ADC and FEC
# budgets so that no port is left unconstrained. scan_in[k] feeds only the
# SI pins of chain k's first flop and lockup, and scan_out[k] is launched by
# chain k's last flop, which the stitch stage keeps on the clk_ln tree
# (flow/scan_rules.tcl; the stage stops otherwise), so both are timed on
# the clock that launches or captures them.
set_input_delay  {*}$at_ln  -max 385.0  $scan_inputs
set_input_delay  {*}$at_ln  -min 0.0    $scan_inputs
set_output_delay {*}$at_ln  -max 385.0  $scan_outputs
set_output_delay {*}$at_ln  -min 0.0    $scan_outputs

# --------------------------------------------------------------------------
# Asynchronous inputs
# --------------------------------------------------------------------------
# The resets assert asynchronously and are released through two-stage
# synchronizers, so only a bound within one clk_ln period is kept. The zero
# input delays anchor that bound to each reset's own clock.
set_input_delay {*}$at_ln  0.0 [get_ports rst_ln_n]
set_input_delay {*}$at_mac 0.0 [get_ports rst_mac_n]
set_max_delay 964.5 -ignore_clock_latency -from [get_ports {rst_ln_n rst_mac_n}]
set_false_path -hold -from [get_ports {rst_ln_n rst_mac_n}]

# --------------------------------------------------------------------------
# clk_mac crossings
# --------------------------------------------------------------------------
# Gray-coded FIFO pointers and the reset flags of the MAC interface end on
# the first stage of a two-flop synchronizer. The bound keeps the bits of a
# pointer within one clk_ln period of each other.
set sync_inputs [get_pins -hierarchical {*_to_*.first_stage*/D}]
set_max_delay 964.5 -ignore_clock_latency -to $sync_inputs
set_false_path -hold -to $sync_inputs

# A FIFO entry is read only after its write pointer has passed the
# synchronizer, two or more cycles of the reading clock after the write, so
# the storage-to-reader paths need only the same bound.
set desc_storage   [get_cells -hierarchical {u_mac_if.u_desc_fifo.storage*}]
set status_storage [get_cells -hierarchical {u_mac_if.u_status_fifo.storage*}]
set_max_delay 964.5 -ignore_clock_latency -from $desc_storage -to [get_clocks clk_ln]
set_false_path -hold -from $desc_storage -to [get_clocks clk_ln]
set_max_delay 964.5 -ignore_clock_latency -from $status_storage -to [get_clocks clk_mac]
set_false_path -hold -from $status_storage -to [get_clocks clk_mac]

# --------------------------------------------------------------------------
# Scan lockup latches
# --------------------------------------------------------------------------
# A lockup latch launches only into the SI pin of the next flop in its
# chain, which that flop's scan mux ignores while scan_en is 0. In this mode
# these paths cross between clk_cfg, clk_mac and clk_ln, so only the
# crossing bound is kept. Shift mode times them on clk_shift in full. The
# latches exist once the chains are stitched.
set lockups [get_cells -quiet scan_lockup_*]
if {[llength $lockups]} {
    set_max_delay 964.5 -ignore_clock_latency -from $lockups
    set_false_path -hold -from $lockups
}
