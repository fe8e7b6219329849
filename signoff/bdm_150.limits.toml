# Illinois-BDM limits, 150 MHz grade

kind = "block"
kit = "ihp-sg13g2"

# planned size for the synthesized-size check, judged at 1.5 times; the
# first synthesis at 8 lags per pass gave 57,478 logic cells against an
# early estimate of about 32,000 placed cells, mostly in multipliers
cells = 64000

[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

[limits]
ir_drop_pct = 2.5

# TopMetal2 belongs to the chip
[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# scan shift, all three clocks from the 25 MHz test clock
[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name = "clk_smp"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name = "hclk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# scan capture, all three clocks from the 25 MHz test clock
[[timing.clock]]
name = "clk_core"
modes = ["capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name = "clk_smp"
modes = ["capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name = "hclk"
modes = ["capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# functional clocks, setup uncertainty 3% of the period; clk_core at
# 150 MHz, the sample clock and hclk as in the 120 MHz grade
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 6.667
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "clk_smp"
modes = ["func"]
period_ns = 16.666
uncertainty_ns = [0.05, 0.5]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

# beam A and beam B samples on clk_smp
[[timing.port]]
name = "smp_*"
modes = ["func"]
input_ns = [0.0, 7.5]

# AHB-Lite on hclk
[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# decoder port on clk_core: 3.3 ns of 8.333 ns, the same share of 6.667 ns
[[timing.port]]
name = "dec_*"
modes = ["func"]
input_ns = [0.0, 2.64]
output_ns = [0.0, 2.64]

# core cycles per burst pair, from the workload run, as in the 120 MHz
# grade: at 150 MHz a pair then takes 37.3 us, so bursts may fill up to 45%
# of each beam's sample stream
[[goal]]
figure = "bench_cycles_per_pair"
max = 5600

# outline fixed at RTL freeze: the 2:1 die around the core that 52%
# starting utilization gives (2,827.68 x 1,413.72 um)
[[goal]]
figure = "die_area_um2"
max = 4126500
