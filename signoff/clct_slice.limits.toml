# clct_slice: the specification's limits for the slice partition
kind = "block"
kit = "ihp-sg13g2"
cells = 34000                       # twice the planned 17,000 cells of one slice

[limits]
ir_drop_pct = 1.5                   # half of the 3% static drop, shared with the top

[routing]
top_layer = "Metal5"                # slice signals on Metal1 to Metal5
top_supply_layer = "TopMetal1"      # slice grid on Metal5 and TopMetal1

[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 8.3166                  # 120.24 MHz core clock
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 20.0                    # 50 MHz scan shift
uncertainty_ns = [0.05, 0.25]

[[goal]]
figure = "die_area_um2"
max = 1731000                       # slice outline at the 54% starting utilization (980.16 x 1,761.48 um) and one row
