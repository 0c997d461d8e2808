# Embothrium-PLT palette search engine: limits from the specification
kind = "block"
kit = "asap7"

# ceiling: twice the planned 50,000 placed cells
cells = 100000

[limits]
# 21 mV (3% of 0.70 V) at 1.25 times the workload's power; static drop is linear in current, so 3% / 1.25
ir_drop_pct = 2.4

[routing]
# signals on M1 to M7; M8 and M9 carry power only
top_layer = "M7"

[power]
# macro estimates of the specification (1.8 mW for a 256x128, 1.0 for a 128x64, 0.6 for a 256x32 or 64x64, at 900 MHz),
# scaled by frequency to the 1.0 GHz speed grade (x 1.111); an over-estimate for any slower part
macro_mw.fakeram_256x128 = 2.000
macro_mw.fakeram7_128x64 = 1.111
macro_mw.fakeregfile_128x64 = 1.111
macro_mw.fakeram7_256x32 = 0.667
macro_mw.fakeregfile_64x64 = 0.667

[timing]
# longest bound on a clock-domain crossing or an asynchronous input
max_delay_ns = 1.0

# core clock 1.0 GHz (the speed grade of release 1.3 on; the specification's 900 MHz part is release 1.2)
# and ring clock 100 MHz, in functional and memory BIST modes
[[timing.clock]]
name = "core_clk"
modes = ["func", "mbist"]
period_ns = 1.000
uncertainty_ns = [0.010, 0.033]

[[timing.clock]]
name = "ring_clk"
modes = ["func", "mbist"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.033]

# scan shift at 100 MHz on both clock ports
[[timing.clock]]
name = "*"
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.033]

# side information, north edge
[[timing.port]]
name = "side_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.445]

# result ready takes the larger of the two stated input budgets
[[timing.port]]
name = "res_ready"
modes = ["func", "mbist"]
input_ns = [0.0, 0.555]

# register ring, 4 ns each way against ring_clk
[[timing.port]]
name = "ring_*"
modes = ["func", "mbist"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# samples and every other port at the core clock
[[timing.port]]
name = "*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.445]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# scan shift: every port against the 10 ns shift clock
[[timing.port]]
name = "*"
modes = ["scan_shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# sustained throughput at mapper width 32
[[goal]]
figure = "bench_cu32_interval_cycles"
max = 2300

[[goal]]
figure = "bench_cu16_interval_cycles"
max = 650

# every 32x32 unit, the all-escape one too
[[goal]]
figure = "bench_escape32_interval_cycles"
max = 2300

# compact outline: 3:2, long side east-west, 52% placed utilization, with at least 10% less placed standard-cell
# area than release 1.3 (about 14,150 um2 with spares, 10,286 um2 of macros): about 260.4 x 173.6 um, 45,204 um2
# (release 1.3: 267 x 178 um, 47,526 um2)
[[goal]]
figure = "die_area_um2"
max = 45250

# area recovery of the compact outline: at least 10% less standard-cell area than release 1.3 (14,652.4 um2 at sign-off)
[[goal]]
figure = "cell_area_um2"
max = 13187

# power recovery: at least 10% less standard-cell power at the peak workload than release 2.0 (34.86 mW, of which
# 17.36 mW are the macros' stated estimates, so about 17.5 mW of standard cells): 34.86 - 1.75 mW
[[goal]]
figure = "power_mw"
max = 33.1
