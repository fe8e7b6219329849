# Illinois-BDM functional mode

# clk_core, 150 MHz; setup uncertainty 3% of the period
create_clock -name clk_core -period 6.667 [get_ports clk_core]
set_clock_uncertainty -setup 0.2 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# clk_smp
create_clock -name clk_smp -period 16.666 [get_ports clk_smp]
set_clock_uncertainty -setup 0.5 [get_clocks clk_smp]
set_clock_uncertainty -hold 0.05 [get_clocks clk_smp]

# hclk
create_clock -name hclk -period 20.0 [get_ports hclk]
set_clock_uncertainty -setup 0.6 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks hclk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Functional mode: the scan muxes select D
set_case_analysis 0 [get_ports scan_en]
# Functional mode: reset synchronizers in circuit, macros enabled
set_case_analysis 0 [get_ports test_mode]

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

# Two-cycle SRAM read
# Each macro's word is captured on exactly the second clk_core edge after its
# read edge, as the sample buffer proof (make proof) shows and the extra bench
# asserts, so the path to the macro's own capture registers has two cycles.
# Synthesis flattens read_capture_q[m][bit] to read_capture_q[(3 - m) * 32 +
# bit], with m = 0 to 3 for macros p0_even, p0_odd, p1_even and p1_odd.
foreach read_clock $sram_read_clocks {
  regexp {(u_buffer_[ab])\.u_sram_p([01])_(even|odd)\.} [get_full_name $read_clock] -> buffer pair parity
  set first [expr {(3 - 2 * $pair - ($parity eq "odd")) * 32}]
  set capture_cells {}
  foreach cell [get_cells $buffer.read_capture_q*] {
    regexp {read_capture_q\[([0-9]+)\]} [get_full_name $cell] -> index
    if {$index >= $first && $index < $first + 32} {
      lappend capture_cells $cell
    }
  }
  # Setup on the second edge after the read edge
  set_multicycle_path -setup 2 -from $read_clock -to $capture_cells
  # Hold against the read edge itself
  set_multicycle_path -hold 1 -from $read_clock -to $capture_cells
}

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

# Beam A and beam B samples
set sample_inputs [get_ports {smp_a_* smp_b_*}]
set_input_delay {*}[at_mean_arrival clk_smp] -min 0.0 $sample_inputs
set_input_delay {*}[at_mean_arrival clk_smp] -max 7.5 $sample_inputs

# AHB-Lite slave
set ahb_inputs [get_ports ahb_* -filter "direction == input"]
set ahb_outputs [get_ports ahb_* -filter "direction == output"]
set_input_delay {*}[at_mean_arrival hclk] -min 0.0 $ahb_inputs
set_input_delay {*}[at_mean_arrival hclk] -max 10.0 $ahb_inputs
set_output_delay {*}[at_mean_arrival hclk] -min 0.0 $ahb_outputs
set_output_delay {*}[at_mean_arrival hclk] -max 10.0 $ahb_outputs

# Decoder port
# 3.3 ns of 8.333 ns in release 2.0, the same share of 6.667 ns
set decoder_outputs [get_ports dec_* -filter "direction == output"]
set_input_delay {*}[at_mean_arrival clk_core] -min 0.0 [get_ports dec_ready]
set_input_delay {*}[at_mean_arrival clk_core] -max 2.64 [get_ports dec_ready]
set_output_delay {*}[at_mean_arrival clk_core] -min 0.0 $decoder_outputs
set_output_delay {*}[at_mean_arrival clk_core] -max 2.64 $decoder_outputs

# Resets, each on its own clock
# A reset is asserted asynchronously and only its release is timed. Its
# source outside the block is a register of the same clock, given a fifth of
# the period, which leaves the other domains' synchronizers their bound.
# hresetn also releases the AHB response registers directly, so its budget
# is their recovery and removal path as well.
set_input_delay {*}[at_mean_arrival clk_core] -min 0.0 [get_ports rst_core_n]
set_input_delay {*}[at_mean_arrival clk_core] -max 1.333 [get_ports rst_core_n]
set_input_delay {*}[at_mean_arrival clk_smp] -min 0.0 [get_ports rst_smp_n]
set_input_delay {*}[at_mean_arrival clk_smp] -max 3.333 [get_ports rst_smp_n]
set_input_delay {*}[at_mean_arrival hclk] -min 0.0 [get_ports hresetn]
set_input_delay {*}[at_mean_arrival hclk] -max 4.0 [get_ports hresetn]

# Scan ports
# Every chain starts and ends on a clk_core register, so these follow clk_core.
set_input_delay {*}[at_mean_arrival clk_core] -min 0.0 [get_ports {scan_in* scan_en test_mode}]
set_input_delay {*}[at_mean_arrival clk_core] -max 4.0 [get_ports {scan_in* scan_en test_mode}]
set_output_delay {*}[at_mean_arrival clk_core] -min 0.0 [get_ports scan_out*]
set_output_delay {*}[at_mean_arrival clk_core] -max 4.0 [get_ports scan_out*]

# Synchronizer first stages, by receiving clock
proc first_stage_inputs {clock} {
  set inputs {}
  foreach cell [get_cells -hierarchical *u_sync_*.stage*] {
    set clock_pin [get_pins -of_objects $cell -filter "name == CLK"]
    foreach clock_object [get_property $clock_pin clocks] {
      if {[get_name $clock_object] eq $clock} {
        lappend inputs [get_pins -of_objects $cell -filter "name == D"]
      }
    }
  }
  return $inputs
}
set core_first_stages [first_stage_inputs clk_core]
set smp_first_stages [first_stage_inputs clk_smp]
set hclk_first_stages [first_stage_inputs hclk]

# Queue words, read through the mux of the reading clock
set event_words [get_cells -hierarchical u_event_fifo.g_word*.word_q*]
set descriptor_words [get_cells -hierarchical u_ahb_regs.u_desc_fifo.g_word*.word_q*]
set result_words [get_cells -hierarchical u_ahb_regs.u_result_fifo.g_word*.word_q*]

# clk_smp to clk_core: rst_smp_n and the event queue's write pointer enter
# bdm_sync stages, bounded to one clk_core period so that a Gray step lands in
# one cycle. Hold is meaningless across unrelated clocks.
set_max_delay 6.667 -ignore_clock_latency -from [get_clocks clk_smp] -to $core_first_stages
# No hold check between unrelated clocks
set_false_path -hold -from [get_clocks clk_smp] -to $core_first_stages
# clk_smp to clk_core: an event word is written a full write-pointer
# synchronization before clk_core reads it, and is bounded to one clk_core period.
set_max_delay 6.667 -ignore_clock_latency -from $event_words -to [get_clocks clk_core]
# No hold check between unrelated clocks
set_false_path -hold -from $event_words -to [get_clocks clk_core]

# hclk to clk_core: hresetn, the descriptor queue's write pointer and the
# result queue's read pointer enter bdm_sync stages within one clk_core period.
set_max_delay 6.667 -ignore_clock_latency -from [get_clocks hclk] -to $core_first_stages
# No hold check between unrelated clocks
set_false_path -hold -from [get_clocks hclk] -to $core_first_stages
# hclk to clk_core: a descriptor word is stable from its write until the
# synchronized write pointer shows it to clk_core.
set_max_delay 6.667 -ignore_clock_latency -from $descriptor_words -to [get_clocks clk_core]
# No hold check between unrelated clocks
set_false_path -hold -from $descriptor_words -to [get_clocks clk_core]

# clk_core to clk_smp: rst_core_n, the release toggles and the event queue's
# read pointer enter bdm_sync stages within one clk_core period.
set_max_delay 6.667 -ignore_clock_latency -from [get_clocks clk_core] -to $smp_first_stages
# No hold check between unrelated clocks
set_false_path -hold -from [get_clocks clk_core] -to $smp_first_stages

# hclk to clk_smp: hresetn and the quasi-static CONTROL.ENABLE enter bdm_sync
# stages within one clk_smp period.
set_max_delay 16.666 -ignore_clock_latency -from [get_clocks hclk] -to $smp_first_stages
# No hold check between unrelated clocks
set_false_path -hold -from [get_clocks hclk] -to $smp_first_stages

# clk_core to hclk: rst_core_n, the result queue's write pointer and the
# descriptor queue's read pointer enter bdm_sync stages within one clk_core period.
set_max_delay 6.667 -ignore_clock_latency -from [get_clocks clk_core] -to $hclk_first_stages
# No hold check between unrelated clocks
set_false_path -hold -from [get_clocks clk_core] -to $hclk_first_stages
# clk_core to hclk: a result word is stable from its write until the
# synchronized write pointer shows it to hclk.
set_max_delay 6.667 -ignore_clock_latency -from $result_words -to [get_clocks hclk]
# No hold check between unrelated clocks
set_false_path -hold -from $result_words -to [get_clocks hclk]

# clk_smp to hclk: rst_smp_n enters bdm_sync stages within one clk_smp period.
set_max_delay 16.666 -ignore_clock_latency -from [get_clocks clk_smp] -to $hclk_first_stages
# No hold check between unrelated clocks
set_false_path -hold -from [get_clocks clk_smp] -to $hclk_first_stages

# The sample buffers need no crossing exception: the macro's Liberty has no
# arc between its A (clk_smp) and B (clk_core) ports, so the SRAM is a crossing
# without a timed path, and ownership of a bank pair keeps reads and writes apart.

# Lockup latches, once the chains are stitched
# A chain passes from one clock to another only through a latch named
# scan_lockup_LAUNCH_to_CAPTURE_*. Such a path carries shift data alone, which
# this mode never captures.
foreach {launch capture bound} {
  clk_core hclk 6.667  clk_core clk_smp 6.667  clk_smp clk_core 6.667
  clk_smp hclk 16.666  hclk clk_core 6.667  hclk clk_smp 16.666
} {
  set lockup_latches [get_cells -quiet scan_lockup_${launch}_to_${capture}_*]
  if {[llength $lockup_latches]} {
    # Shift data between unrelated clocks, bounded to the smaller period
    set_max_delay $bound -ignore_clock_latency -from $lockup_latches -to [get_clocks $capture]
    # No hold check between unrelated clocks
    set_false_path -hold -from $lockup_latches -to [get_clocks $capture]
  }
}
