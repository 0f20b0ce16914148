# Fermoy-MDET 1.2 GHz grade: limits of the specification
kind = "block"
kit  = "asap7"
cells = 100000                      # ceiling: twice the 50,000-instance estimate

[limits]
ir_drop_pct = 3                     # static drop per rail

[routing]
top_layer        = "M7"             # signals on M1 to M7
top_supply_layer = "M9"             # M8 and M9 carry power

[power]
macro_mw.fakeram7_128x64    = 1.7   # 1.5 mW at 1.06 GHz, scaled to 1.2 GHz; every SRAM active
macro_mw.fakeregfile_128x64 = 1.7

# Clocks: shift mode first, so that the functional entries tighten it
[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.833
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name           = "cfg_clk"
modes          = ["func"]
period_ns      = 5.0
uncertainty_ns = [0.008, 0.028]

# Ports: drivers and loads everywhere, then budgets by mode
[[timing.port]]
name    = "*"
driver  = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name      = "in_*"
modes     = ["func"]
input_ns  = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name      = "out_*"
modes     = ["func"]
input_ns  = [0.0, 0.420]
output_ns = [0.0, 0.420]

[[timing.port]]
name      = "reg_*"
modes     = ["func"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Scan shift: the tester drives and strobes every used pin 3 ns from its edge
[[timing.port]]
name      = "scan_in*"
modes     = ["shift"]
input_ns  = [0.0, 3.0]

[[timing.port]]
name      = "scan_out*"
modes     = ["shift"]
output_ns = [0.0, 3.0]

[[timing.port]]
name      = "in_*"
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name      = "out_*"
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name      = "reg_*"
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]

# Targets the sign-off run measures
[[goal]]
figure = "bench_cycles_per_subcarrier"   # FIGURE cycles_per_subcarrier, sustained workload
max    = 32

[[goal]]
figure = "bench_latency_cycles"          # FIGURE latency_cycles, first buffer read to LLR beat
max    = 130

# Outline of release 1.1, unchanged for the grade: die 242.352 x 151.470 um, core 238.032 x 147.150 um
[[goal]]
figure = "die_area_um2"
min    = 36700
max    = 36710
