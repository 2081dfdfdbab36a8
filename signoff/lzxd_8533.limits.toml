# Tuncurry-LZXD: the specification's limits for the LPDDR5X-8533 grade of the flat block lzxd
# The same block, outline and ports as the 1.0 GHz grade, with clk_core at the 8533 command
# clock (1066.7 MHz) and both dividers following it. Delays outside the ports and the
# uncertainties stay in absolute time.
kind = "block"
kit = "asap7"

# planned size is about 50,000 cells; the bound is twice that
cells = 100000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"

# the specification's macro power, 5 mW and 1 mW at 1.0 GHz, scaled to 1066.7 MHz
[power]
macro_mw.fakeram_256x128 = 5.34
macro_mw.fakeram7_128x64 = 1.07
macro_mw.fakeregfile_128x64 = 1.07
macro_mw.fakeregfile_64x64 = 1.07

# clocks of mode func
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.9375
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "clk_dec"
modes = ["func"]
period_ns = 1.875
uncertainty_ns = [0.010, 0.060]

[[timing.clock]]
name = "clk_in"
modes = ["func"]
period_ns = 3.75
uncertainty_ns = [0.010, 0.120]

# clock of mode shift
[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.100]

# drivers and loads, every mode
[[timing.port]]
name = ["clk_core", "scan_clk"]
driver = "BUFx8_ASAP7_75t_R"

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# port budgets of mode func
[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 1.6]

[[timing.port]]
name = "s_axil_*"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = ["m_axis_*", "irq"]
modes = ["func"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "div_sync"
modes = ["func"]
input_ns = [0.0, 0.5]

# port budgets of mode shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# peak output rate over long matches, printed by the workload run
[[goal]]
figure = "bench_peak_bytes_per_cycle"
min = 16.0

# the 1.0 GHz grade's outline, so that the SoC's floorplan takes either grade
[[goal]]
figure = "die_area_um2"
min = 40400.0
max = 40800.0
