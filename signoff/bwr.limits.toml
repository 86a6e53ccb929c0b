# Admiralty-BWR sign-off limits, from the specification
kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_128x64 = 1.8

[timing]
max_delay_ns = 0.9645

# Clocks: functional mode
[[timing.clock]]
name = "clk_ln"
modes = ["func"]
period_ns = 0.9645
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_cfg"
modes = ["func"]
period_ns = 1.929
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_mac"
modes = ["func"]
period_ns = 3.215
uncertainty_ns = [0.008, 0.030]

# Clocks: scan shift mode
[[timing.clock]]
name = "clk_shift"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Ports: functional mode
[[timing.port]]
name = "adc_*"
modes = ["func"]
input_ns = [0.0, 0.385]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "vga_*"
modes = ["func"]
output_ns = [0.0, 0.435]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "fec_*"
modes = ["func"]
output_ns = [0.0, 0.385]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "mac_*"
modes = ["func"]
input_ns = [0.0, 1.6]
output_ns = [0.0, 1.6]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "cfg_sync"
modes = ["func"]
input_ns = [0.0, 0.385]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Ports: scan shift mode
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Drivers and loads of every other port, clocks and resets included
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Throughput of the sustained workload
[[goal]]
figure = "bench_samples_per_cycle"
min = 48

# Outline frozen at RTL freeze: die 418.5 x 83.7 um (5:1, 54% starting utilization)
[[goal]]
figure = "die_area_um2"
max = 35028.5
