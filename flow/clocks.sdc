# Illinois-BDM clocks for synthesis

# The registers are rebuilt as scan flops in the floorplan stage, which drops
# every constraint that names them, so synthesis sees the clocks alone and the
# mode's constraints are read once the scan flops exist.
create_clock -name clk_core -period 6.667 [get_ports clk_core]
create_clock -name clk_smp -period 16.666 [get_ports clk_smp]
create_clock -name hclk -period 20.0 [get_ports hclk]
