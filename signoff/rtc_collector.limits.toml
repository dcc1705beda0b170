# rtc_collector: ray-termination and miss-shader collector, one per ray-tracing core.
# The specification's limits for sign-off. ASAP7, default corners SS (0.63 V, 100 C), TT, FF.
# The SDC is in ps and fF; every figure here is in ns, fF and mW.

kind = "block"
kit = "asap7"
cells = 310000                 # ceiling: twice the planned size, corrected at trial synthesis to about
                               # 155,000 cells (N_BINS 16 gave 150,336; the first plan of 50,000 was too low)

[limits]
ir_drop_pct = 3                # static drop on each rail, as a share of the supply

[routing]
top_layer = "M7"               # signal and clock routing on M1 to M7
top_supply_layer = "M9"        # M8 and M9 carry the supply mesh

[power.macro_mw]               # SRAM power while active, for the drop analysis
fakeram_256x128 = 3.0
fakeram_256x64 = 1.5
fakeregfile_128x64 = 1.0

[timing]
max_delay_ns = 0.943           # bound on a clock-domain crossing or an asynchronous input

# Clocks. Functional mode: core 1.06 GHz, fabric 500 MHz, asynchronous to each other.
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "fab_clk"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.028]

# Scan shift mode: both clock pins shift at 100 MHz.
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# Port budgets, functional mode. Near neighbours: traversal cluster (north), shader wave launcher (south).
[[timing.port]]
name = "ing*"                  # two terminated-ray ingress ports, north edge
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "cmpl_*"                # miss-shader completions in, south edge
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "disp_*"                # 256-bit wave dispatch, south edge
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "sb_*"                  # scatter-back tokens out, south edge
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "tex_*"                 # texture requests, east edge, far neighbour
modes = ["func"]
input_ns = [0.0, 0.510]
output_ns = [0.0, 0.510]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "ahb_*"                 # AHB-Lite slave on the fabric clock, west edge
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "*"                     # every other port in functional mode (scan pins, resets, clocks)
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "*"                     # every port in scan shift mode: tester timing at 100 MHz
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# Sustained rate: 2 rays per cycle in and out with 8 active bins (the workload run's steady-state window).
[[goal]]
figure = "bench_ingress_rays_per_cycle"
min = 2.0

[[goal]]
figure = "bench_dispatch_rays_per_cycle"
min = 2.0

# Bank read: wave-builder request to record registered at the dispatch port, at most 6 cycles,
# the same for every bank.
[[goal]]
figure = "bench_max_bank_read_cycles_max"
max = 6

[[goal]]
figure = "bank_read_cycles_spread"
value = "bench_max_bank_read_cycles_max - bench_min_bank_read_cycles_min"
max = 0

# Outline, set at RTL freeze: the placed cells and macros of the frozen RTL at the starting
# utilization of 48%, as a strip of about 4:1 (die 636 x 162 um).
[[goal]]
figure = "die_area_um2"
max = 103032
