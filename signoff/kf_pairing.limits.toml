# Pairing partition kf_pairing
kind = "block"
kit = "asap7"
cells = 110000                      # ceiling: twice the planned 55,000 instances

[limits]
ir_drop_pct = 1.0                   # this level's share of the 3% static drop per rail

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
