# Venosa-HDR: the specification's limits for the 1.2 GHz grade, venosa_hdr_1200mhz
kind = "block"
kit = "asap7"
cells = 100000                         # ceiling: twice the planned 50,000

[limits]
ir_drop_pct = 2.5                      # static drop on each rail

[routing]
top_layer = "M7"                       # signals on M1 to M7
top_supply_layer = "M9"                # M8 and M9 carry power

[power]
macro_mw.fakeram_256x128 = 1.31        # each SRAM at full access rate: 1.2 mW x 1.2 / 1.1 GHz

# Clocks: SS 0.63 V 100 C for setup, SS and FF for hold
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.833                      # 1,408 cycles in a 1,173 ns line
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk_reg"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk_shift"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# Port budgets
[[timing.port]]
name = "pix_*"                         # west edge
modes = ["func"]
input_ns = [0.0, 0.364]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "win_*"                         # east edge
modes = ["func"]
output_ns = [0.0, 0.409]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "reg_*"                         # south edge, on clk_reg
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "scan_*"                        # south edge, on clk_shift
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "*"                             # clocks, resets and ports in other modes
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# Throughput: the most cycles the corrector spent on one row, stalls included
[[goal]]
figure = "bench_row_cycles"
max = 1408

# Fixed latency: centre row's short-row start to the binned line's first beat
[[goal]]
figure = "bench_latency_cycles"
min = 2880
max = 2880

# The outline of release 1.2: the grade drops into the same slot (296.35 x 151.2 um die)
[[goal]]
figure = "die_area_um2"
max = 44810

# Workload power at the typical corner, SRAM figures included, from release 3.0 (67.8 mW in release 2.1)
[[goal]]
figure = "power_mw"
max = 48.0
