# Limits of the HORNERO-RANS hard macro, as the block specification states them.
kind = "block"
kit = "asap7"

# Ceiling: twice the planned 50,000 placed cells
cells = 100000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Core clock, 1.0625 GHz at SS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.010, 0.028]

# Scan shift at 100 MHz
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.028]

# Input streams: the DMA is adjacent
[[timing.port]]
name = "s_hist_*"
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "s_enc_*"
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# Output stream: write-back crosses the chip
[[timing.port]]
name = "m_out_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Reset, scan ports and clock in functional mode
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Sustained encode throughput over the bench workload, table builds included
[[goal]]
figure = "bench_symbols_per_cycle"
min = 2.5

# Outline at RTL freeze: about 1.3:1 at 54% starting utilization (1.312 and 54.1% from the first synthesis's cells and the eight macros)
[[goal]]
figure = "die_area_um2"
max = 34230
