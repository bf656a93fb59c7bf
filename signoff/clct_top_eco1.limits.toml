# clct_top_eco1: the specification's limits for the top level after its functional ECO, the same as clct_top's
kind = "block"
kit = "ihp-sg13g2"
cells = 22000                       # twice the planned 11,000 cells of the top's own logic

[limits]
ir_drop_pct = 1.5                   # half of the 3% static drop, shared with the slices

[routing]
top_layer = "Metal5"                # top signals up to Metal5
top_supply_layer = "TopMetal2"      # top grid on TopMetal1 and TopMetal2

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

[[timing.clock]]
name = "pclk"
modes = ["func", "mbist", "shift"]
period_ns = 20.0                    # 50 MHz APB clock, asynchronous to clk
uncertainty_ns = [0.05, 0.25]

[[timing.port]]
name = "hit_*"
modes = ["func", "mbist"]
input_ns = [0.0, 3.3]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "prim_*"
modes = ["func", "mbist"]
output_ns = [0.0, 3.3]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "apb_*"
modes = ["func", "mbist"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

[[goal]]
figure = "bench_cycles_per_evaluation"
max = 3.0                           # one full chamber evaluation per crossing of three core cycles

[[goal]]
figure = "bench_prompt_latency_cycles"
max = 18                            # last hit word to its prompt-class primitives

[[goal]]
figure = "bench_mbist_cycles"
max = 6000                          # March C- on all 16 banks at the core clock

[[goal]]
figure = "die_area_um2"
max = 8190000                       # four slices, three 30 um channels and the south band (4,026.24 x 2,029.86 um) and one row
