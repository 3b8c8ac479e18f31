# Uxbridge-COTDR top level (cotdr): limits from the specification
kind = "block"
kit = "ihp-sg13g2"
cells = 28000                      # ceiling: twice the top's own estimate of 14,000

# clocks, functional mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 7.352                  # 136 MHz
uncertainty_ns = [0.05, 0.221]     # hold 50 ps, setup 3% of the period

[[timing.clock]]
name = "adc_clk"
modes = ["func"]
period_ns = 10.0                   # ADC forwarded clock, 100 MHz
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 20.0                   # management CPU, 50 MHz
uncertainty_ns = [0.05, 0.6]

# clocks, scan shift mode: the 25 MHz test clock on each clock pin
[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 40.0                   # on core_clk
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name = "scan_adc_clk"
modes = ["shift"]
period_ns = 40.0                   # on adc_clk
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name = "scan_reg_clk"
modes = ["shift"]
period_ns = 40.0                   # on reg_clk
uncertainty_ns = [0.05, 1.2]

# ADC lanes: data changes 1.0 to 5.0 ns after each forwarded-clock rise at the pins
[[timing.port]]
name = ["adc_x", "adc_y"]
modes = ["func"]
input_ns = [1.0, 5.0]
against = "pin"

# register port
[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

# trace readout stream
[[timing.port]]
name = ["trace_*"]
modes = ["func"]
input_pct = [0, 45]
output_pct = [0, 45]

# probe trigger and tone index to the laser modulator
[[timing.port]]
name = ["probe_*"]
modes = ["func"]
output_pct = [0, 50]

# scan chain ports, against the clock of the flop at the chain's end
[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func", "shift"]
input_pct = [0, 40]
output_pct = [0, 40]

# every other port during scan shift, against its domain's scan clock
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

# drivers and loads at every port
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20

[routing]
top_layer = "Metal5"               # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1"     # TopMetal2 is the chip grid

[limits]
ir_drop_pct = 1.0                  # the top's share of 3%; the partition has 2%

# sustained input of 100 MS/s per port reaches every channel, with nothing lost
[[goal]]
figure = "bench_pair_rate_msps"
min = 99.5

[[goal]]
figure = "bench_pairs_lost"
max = 0

# drift correction reaches the NCO within 23 core cycles
[[goal]]
figure = "bench_drift_loop_cycles"
max = 23

# outline fixed at RTL freeze: 3,342.24 x 2,252.88 um, about 3:2
[[goal]]
figure = "die_area_um2"
max = 7529700
