# tone-channel partition (tone_channel): limits from the specification
kind = "block"
kit = "ihp-sg13g2"
cells = 34000                      # ceiling: twice the partition's estimate of 17,000

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 7.352                  # 136 MHz
uncertainty_ns = [0.05, 0.221]     # hold 50 ps, setup 3% of the period

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 40.0                   # 25 MHz on core_clk
uncertainty_ns = [0.05, 1.2]

[routing]
top_layer = "Metal5"               # signals on Metal1 to Metal5

[limits]
ir_drop_pct = 2.0                  # the partition's share of 3%; the top has 1%

# outline fixed at RTL freeze: 1,585.92 x 963.90 um, 53% utilization
[[goal]]
figure = "die_area_um2"
max = 1528700
