# Top level ankaa_kf: four kf_accum and one kf_pairing as hardened blocks
kind = "block"
kit = "asap7"
cells = 50000                       # ceiling: twice the planned 25,000 instances of the top's own logic

[limits]
ir_drop_pct = 2.0                   # this level's share of the 3% static drop per rail

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Clocks
[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.021]     # hold, setup

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.693

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 10.0

[[timing.clock]]
name = ["clk", "pclk"]
modes = ["shift"]
period_ns = 5.0

# Ports: the boundary driver, then budgets by interface
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["stub_*"]
modes = ["func"]
input_ns = [0.0, 0.277]

[[timing.port]]
name = ["cand_*"]
modes = ["func"]
output_ns = [0.0, 0.312]
load_ff = 10.0

[[timing.port]]
name = ["daq_*"]
modes = ["func"]
input_ns = [0.0, 0.347]
output_ns = [0.0, 0.347]
load_ff = 20.0

[[timing.port]]
name = ["psel", "penable", "pwrite", "paddr*", "pwdata*", "prdata*", "pready", "pslverr"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
load_ff = 10.0

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
load_ff = 10.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
load_ff = 10.0

# Throughput and latency, from the testbench's FIGURE lines
[[goal]]
figure = "bench_event_cycles"       # cycles between consecutive cand_last in the sustained workload
max = 648

[[goal]]
figure = "bench_max_latency_cycles" # later last marker to first candidate, without contention
max = 90

# Outline frozen at RTL freeze: 394.146 x 218.970 um, sized from the final
# revision's synthesis at 62% (accumulator) and 60% (pairing) starting utilization
[[goal]]
figure = "die_area_um2"
max = 86310
