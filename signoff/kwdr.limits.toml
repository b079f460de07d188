# Kampenwand-WDR tone-mapping engine on IHP SG13G2: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 64000

[timing]
max_delay_ns = 8.474

# Core clock 118 MHz, input-stream bus clock 100 MHz, scan shift 50 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.474
uncertainty_ns = [0.05, 0.255]

[[timing.clock]]
name = "s_axis_aclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.30]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.60]

# DMA read buffer across the die, color stage abutting
[[timing.port]]
name = "*"
modes = ["func", "shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 3.4]
driver = "sg13g2_buf_4"
load_ff = 20

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Sustained workload, one tile per 2,176 core cycles
[[goal]]
figure = "bench_cycles_per_tile"
max = 2176

# Outline: the 1.5:1 rectangle around the L, at 46% starting utilization of the free area
# that the SRAMs, halos and notch leave inside the core, for the netlist with the power clock gates
[[goal]]
figure = "die_area_um2"
max = 5900000
