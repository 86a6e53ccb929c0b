# ==========================================================================
# bwr.toml : sign-off configuration of the bwr level
# ==========================================================================

include = "signoff/bwr.limits.toml"
design  = "design.json"

[files]
synth = "build/flow/results/1_synth.v"
odb   = "build/flow/results/6_final.odb"
gds   = "build/flow/results/6_final.gds"

# ==========================================================================
# Modes
# ==========================================================================

[[mode]]
name = "func"
sdc  = ["constraints/bwr_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/bwr_shift.sdc"]

# ==========================================================================
# Memories
# ==========================================================================

[[macro]]
name  = "fakeregfile_128x64"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib   = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["macros/fakeregfile_128x64.v"]

# ==========================================================================
# Inserted test logic
# ==========================================================================

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after global placement; the RTL ties scan_out low"

# ==========================================================================
# Functional ports in shift mode
# ==========================================================================
# The tester drives and samples every pin on clk_shift while it shifts, so
# the functional ports take the scan budget in that mode.

[[timing.port]]
name      = "adc_*"
modes     = ["shift"]
input_ns  = [0.0, 3.0]

[[timing.port]]
name      = "cfg_sync"
modes     = ["shift"]
input_ns  = [0.0, 3.0]

[[timing.port]]
name      = "mac_*"
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name      = "axi_*"
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name      = "vga_*"
modes     = ["shift"]
output_ns = [0.0, 3.0]

[[timing.port]]
name      = "fec_*"
modes     = ["shift"]
output_ns = [0.0, 3.0]
