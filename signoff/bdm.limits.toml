# Illinois-BDM limits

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

# scan capture, all three clocks from the 25 MHz test clock; binds only
# where a configuration has this mode
[[timing.clock]]
name = "clk_core"
modes = ["capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]
optional = true

[[timing.clock]]
name = "clk_smp"
modes = ["capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]
optional = true

[[timing.clock]]
name = "hclk"
modes = ["capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]
optional = true

# functional clocks, setup uncertainty 3% of the period
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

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

# decoder port on clk_core
[[timing.port]]
name = "dec_*"
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]

# core cycles per burst pair, from the workload run: about 5,400 planned
# at 8 lags per pass, and pairs arrive every 6,144 cycles when bursts fill
# a third of each beam's sample stream
[[goal]]
figure = "bench_cycles_per_pair"
max = 5600

# outline fixed at RTL freeze: the 2:1 die around the core that 52%
# starting utilization gives (2,827.68 x 1,413.72 um)
[[goal]]
figure = "die_area_um2"
max = 4126500
