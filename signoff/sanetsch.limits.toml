# Sanetsch-RDD limits

kind = "block"
kit = "ihp-sg13g2"

# twice the planned 31,000 cells
cells = 62000

# corners
[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

# memories
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

# 2% per rail at 1.25 times the workload's power is 1.6% at the workload's power
[limits]
ir_drop_pct = 1.6

# signals on Metal1 to Metal5, grid up to TopMetal2
[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

# filled chip
[decks]
density = true

# crossings and asynchronous inputs within one core period
[timing]
max_delay_ns = 8.47

# core clock
[[timing.clock]]
name = ["core_clk"]
modes = ["func", "mbist"]
period_ns = 8.47
uncertainty_ns = [0.05, 0.25]

# link clock, at the pad and after the test clock mux
[[timing.clock]]
name = ["rx_clk", "link_clk"]
modes = ["func", "mbist"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.30]

# forwarded pixel clock
[[timing.clock]]
name = ["pix_clk"]
modes = ["func", "mbist"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.30]

# scan shift, both domains from the core clock pad
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.30]

# any other clock
[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.05, 0.30]

# receive port, against the forwarded clock at the pins
[[timing.port]]
name = ["rx_valid", "rx_data*"]
modes = ["func", "mbist"]
input_ns = [1.0, 4.5]
against = "pin"

# pixel port, receiver setup 4.0 ns and hold 1.0 ns against pix_clk at the pin
[[timing.port]]
name = ["pix_valid", "pix_sot", "pix_data*"]
modes = ["func", "mbist"]
output_ns = [-1.0, 4.0]
against = "pin"

# scan ports at 25 MHz
[[timing.port]]
name = ["scan_in*", "scan_en"]
modes = ["shift"]
input_ns = [4.0, 20.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 20.0]

# every other timed port, with the board's driver and load
[[timing.port]]
name = ["*"]
input_pct = [10, 50]
output_pct = [0, 50]
driver = "sg13g2_buf_4"
load_ff = 5000

# picture tile throughput at L = 2, from the bench's throughput run
[[goal]]
figure = "bench_picture_tile_cycles"
max = 320

# square die sized once at RTL freeze from 54% core utilization (2,452 um side); it never grows
[[goal]]
figure = "die_area_um2"
max = 6012304

# core power at the bench's workload, pad cells left out: at least 10% below release 2.2's 39.2 mW
[[goal]]
figure = "core_power_mw"
value = "power_mw - pad_power_mw"
max = 35.2

# the workload run and window that gave release 2.2's figure
[power]
mode = "func"
corner = "typ_1p20V_25C"
workload = "test=workload"
from_ns = "workload_from_ns"
to_ns = "workload_to_ns"
