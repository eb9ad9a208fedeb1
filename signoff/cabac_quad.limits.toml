# Tabouret-CABAC, four-engine derivative: the specification's targets for the flat block

kind = "block"
kit = "asap7"
cells = 280000                     # ceiling: twice the planned 140,000 cells of four engines

[limits]
ir_drop_pct = 3                    # static drop on each rail, as a share of the supply

[routing]
top_layer = "M7"                   # signals on M1 to M7
top_supply_layer = "M9"            # M8 and M9 carry power

[power]
corner = "SS"                      # every target holds at SS, 0.63 V, 100 C
macro_mw.fakeram_256x64 = 1.5      # per-macro power at 850 MHz
macro_mw.fakeregfile_64x64 = 1.0
macro_mw.fakeregfile_128x64 = 1.0
macro_mw.fakeram7_256x32 = 0.5

[timing]
max_slew_ns = 0.070                # every net, clock and data (the revision B limit)
max_delay_ns = 1.176               # longest bound on a crossing or an asynchronous input

# Clocks: functional mode
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.1765                 # 850 MHz
uncertainty_ns = [0.010, 0.035]    # hold (the revision B figure), setup

[[timing.clock]]
name = "clk_recon"
modes = ["func"]
period_ns = 1.4286                 # 700 MHz, asynchronous to clk_core
uncertainty_ns = [0.010, 0.035]

# Clocks: scan shift mode
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                   # 100 MHz
uncertainty_ns = [0.010, 0.035]

# Syntax-engine links, west edge, on clk_core
[[timing.port]]
name = "se_*"
modes = ["func"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# Coefficient links, east edge, on clk_recon
[[timing.port]]
name = "iq_*"
modes = ["func"]
input_ns = [0.0, 0.700]
output_ns = [0.0, 0.700]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# Other ports in functional mode (scan data, scan enable held by case analysis)
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# Every port in scan shift mode
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# Sustained throughput: at least one bin per cycle per engine at 850 MHz
[[goal]]
figure = "bench_engine_mbin_per_s"
min = 850

# Sustained throughput of the block, all four engines decoding at once
[[goal]]
figure = "bench_block_mbin_per_s"
min = 3400

# Outline: 54% starting utilization at 1.3:1 for four thirds of the
# three-engine cell area (die about 201.5 x 261.4 um)
[[goal]]
figure = "die_area_um2"
max = 52700
