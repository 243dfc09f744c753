# ------------------------------------------------------------------------------
# pomelo_psa_1500.limits.toml : limits of the 1.5 GHz speed grade
# ------------------------------------------------------------------------------

kind = "block"
kit  = "asap7"

# Synthesis ceiling: twice the planned 90,000 cells
cells = 180000

[limits]
ir_drop_pct = 3.0

# Macro power for static IR drop, per instance
[power]
macro_mw.fakeram7_256x32 = 3.0
macro_mw.fakeram_256x128 = 6.0

# Signals on M1 to M7, power on M8 and M9
[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

# Speed grade: core clock at 1.5 GHz
[[timing.clock]]
name           = ["core_clk"]
modes          = ["func"]
period_ns      = 0.666
uncertainty_ns = [0.008, 0.021]

# Scan shift at 100 MHz on the core clock port
[[timing.clock]]
name           = ["core_clk"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name           = ["apb_clk"]
modes          = ["func", "shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.300]

# ------------------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------------------

# Clock ports
[[timing.port]]
name   = ["clk_i", "apb_pclk_i"]
driver = "BUFx4_ASAP7_75t_R"

# Digitizer, 65% of the core clock, at the port registers' clock
[[timing.port]]
name      = ["dig_*"]
modes     = ["func"]
input_ns  = [0.0, 0.433]
output_ns = [0.0, 0.433]

# Results stream, 45% of the core clock
[[timing.port]]
name      = ["res_*"]
modes     = ["func"]
input_ns  = [0.0, 0.300]
output_ns = [0.0, 0.300]

[[timing.port]]
name      = ["apb_*"]
modes     = ["func"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Scan ports outside shift, half of the shift period
[[timing.port]]
name      = ["scan_*"]
modes     = ["func"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Every port in shift, half of the shift period
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name    = ["*"]
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# ------------------------------------------------------------------------------
# Goals
# ------------------------------------------------------------------------------

# Sustained points per cycle, lowest over the paths
[[goal]]
figure = "bench_points_per_cycle"
min    = 1.0

# Outline fixed at RTL freeze: die 302.40 x 153.36 um around a 298.08 x 149.04 um
# core at 62% starting utilization
[[goal]]
figure = "die_area_um2"
min    = 46376.0
max    = 46376.2
