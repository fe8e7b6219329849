# Illinois-BDM scan shift mode

# Test clock
# The chip drives clk_core, clk_smp and hclk from the one 25 MHz test clock, so
# the three clocks share one waveform and are timed as one synchronous clock.
create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_clock -name clk_smp -period 40.0 [get_ports clk_smp]
create_clock -name hclk -period 40.0 [get_ports hclk]
set_clock_uncertainty -setup 1.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Shift mode: the scan muxes select SCD and the clock gates are forced open
set_case_analysis 1 [get_ports scan_en]
# Shift mode: reset synchronizers bypassed, macros disabled
set_case_analysis 1 [get_ports test_mode]

# Port drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_inputs]
set_load 0.010 [all_outputs]

# Skew schedule
set sram_cells [get_cells -hierarchical u_buffer_?.u_sram_*.u_macro]
set sram_read_clocks [get_pins -of_objects $sram_cells -filter "name == B_CLK"]
set sram_write_clocks [get_pins -of_objects $sram_cells -filter "name == A_CLK"]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  # Drop the planned offsets, which a propagated clock would otherwise keep
  unset_clock_latency [concat $sram_read_clocks $sram_write_clocks]
  set_propagated_clock [all_clocks]
} else {
  # Planned offset of the sram_read group at the slow corner, until the tree exists
  set_clock_latency -0.30 $sram_read_clocks
  # Planned offset of the sram_write group at the slow corner, until the tree exists
  set_clock_latency -0.60 $sram_write_clocks
}

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

# Scan ports
set scan_inputs [get_ports {scan_in* scan_en test_mode}]
set_input_delay {*}[at_mean_arrival clk_core] -min 0.0 $scan_inputs
set_input_delay {*}[at_mean_arrival clk_core] -max 4.0 $scan_inputs
set_output_delay {*}[at_mean_arrival clk_core] -min 0.0 [get_ports scan_out*]
set_output_delay {*}[at_mean_arrival clk_core] -max 4.0 [get_ports scan_out*]

# Resets, which reach the registers directly in test mode
set_input_delay {*}[at_mean_arrival clk_core] -min 0.0 [get_ports rst_core_n]
set_input_delay {*}[at_mean_arrival clk_core] -max 4.0 [get_ports rst_core_n]
set_input_delay {*}[at_mean_arrival clk_smp] -min 0.0 [get_ports rst_smp_n]
set_input_delay {*}[at_mean_arrival clk_smp] -max 4.0 [get_ports rst_smp_n]
set_input_delay {*}[at_mean_arrival hclk] -min 0.0 [get_ports hresetn]
set_input_delay {*}[at_mean_arrival hclk] -max 4.0 [get_ports hresetn]

# Reset first stages beside their pins
set pin_first_stages [get_pins -of_objects [get_cells {u_sync_core_from_hclk.stage*0* u_sync_core_from_smp.stage*0*}] -filter "name == D"]
# scan_en selects the scan input of every flop while the chains shift, so these
# stages do not load hresetn or rst_smp_n on D, and their nets are kept out of
# hold repair so that the functional bound into clk_core holds (see
# flow/place_first_stages.tcl). No hold check on D in this mode.
set_false_path -hold -from [get_ports {hresetn rst_smp_n}] -to $pin_first_stages

# Functional ports keep their budgets
set sample_inputs [get_ports {smp_a_* smp_b_*}]
set_input_delay {*}[at_mean_arrival clk_smp] -min 0.0 $sample_inputs
set_input_delay {*}[at_mean_arrival clk_smp] -max 7.5 $sample_inputs
set ahb_inputs [get_ports ahb_* -filter "direction == input"]
set ahb_outputs [get_ports ahb_* -filter "direction == output"]
set_input_delay {*}[at_mean_arrival hclk] -min 0.0 $ahb_inputs
set_input_delay {*}[at_mean_arrival hclk] -max 10.0 $ahb_inputs
set_output_delay {*}[at_mean_arrival hclk] -min 0.0 $ahb_outputs
set_output_delay {*}[at_mean_arrival hclk] -max 10.0 $ahb_outputs
set decoder_outputs [get_ports dec_* -filter "direction == output"]
set_input_delay {*}[at_mean_arrival clk_core] -min 0.0 [get_ports dec_ready]
set_input_delay {*}[at_mean_arrival clk_core] -max 3.3 [get_ports dec_ready]
set_output_delay {*}[at_mean_arrival clk_core] -min 0.0 $decoder_outputs
set_output_delay {*}[at_mean_arrival clk_core] -max 3.3 $decoder_outputs
