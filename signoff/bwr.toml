# ==========================================================================
# bwr.toml : sign-off configuration of the bwr level
# ==========================================================================

include  = "signoff/bwr.limits.toml"
design   = "design.json"

# About 120,000 placed cells: every tool gets four times its usual time.
patience = 4

[vars]
flow  = "build/flow"
final = "6_final"

[files]
synth = "$flow/results/1_synth.v"
odb   = "$flow/results/$final.odb"
gds   = "$flow/results/$final.gds"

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
# the functional ports take the scan budget in that mode. In functional
# mode the scan ports carry the ADC and FEC budgets.

[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.385]
output_ns = [0.0, 0.385]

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

# ==========================================================================
# Crossings
# ==========================================================================

[[crossing]]
scheme = "synchroniser"
from   = ["u_mac_if.u_desc_fifo.read_pointer_gray", "u_mac_if.u_desc_fifo.write_pointer_gray",
          "u_mac_if.u_status_fifo.read_pointer_gray", "u_mac_if.u_status_fifo.write_pointer_gray"]
reason = "Gray-coded FIFO pointers, one bit changing per step"

[[crossing]]
scheme = "synchroniser"
from   = ["u_mac_if.ln_reset", "u_mac_if.mac_reset"]
reason = "each side's reset flag, held for the whole reset, clears the other side's pointers through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rst_ln_n", "rst_mac_n"]
reason = "asynchronous reset pins, asserted at once and released through two-flop reset synchronizers in each clock"

[[crossing]]
scheme = "qualified"
from   = ["u_mac_if.u_desc_fifo.storage", "u_mac_if.u_status_fifo.storage"]
reason = "a FIFO entry is read only after its write pointer has passed the synchronizer into the reading clock"

# ==========================================================================
# Structure
# ==========================================================================

[[allow]]
what   = "constant_output"
names  = ["axi_bresp[0]", "axi_rresp[0]", "mac_status_data[4]", "mac_status_data[5]",
          "mac_status_data[6]", "mac_status_data[7]"]
reason = "the responses are OKAY (0) or SLVERR (2), and status word bits 7:4 are 0"

[[allow]]
what   = "unread_input"
names  = ["axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]",
          "axi_wdata[2*]", "axi_wdata[3*]", "axi_wstrb[3]"]
reason = "address bits 1:0 are ignored, and no register has a field above bit 23, so the top byte and its strobe are not read"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "DLLx1 lockup latches where a scan chain passes from one clock tree to another; they hold the bit for the low phase of the launching clock"

# ==========================================================================
# Power sources
# ==========================================================================
# One bump row along the north core edge, 80 um apart with VDD and VSS
# alternating, each bump a point on the nearest M9 strap of its net. A copy
# stacked under a single row sees this worst case.

[power]
sources.VDD = [["M9", 39.5, 82.5], ["M9", 122.7, 82.5], ["M9", 199.5, 82.5],
               ["M9", 282.7, 82.5], ["M9", 359.5, 82.5]]
sources.VSS = [["M9", 4.3, 82.5], ["M9", 81.1, 82.5], ["M9", 157.9, 82.5],
               ["M9", 241.1, 82.5], ["M9", 317.9, 82.5], ["M9", 401.1, 82.5]]
