# Accumulator partition kf_accum: four instances at the top level
kind = "block"
kit = "asap7"
cells = 116000                      # ceiling: twice the planned 58,000 instances

[limits]
ir_drop_pct = 1.0                   # this level's share of the 3% static drop per rail

[power]
macro_mw.fakeregfile_64x64 = 1.5    # per SRAM, for power and IR drop

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.021]     # hold, setup

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.693

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 5.0
