# Reset first stages beside their pins

# hresetn and rst_smp_n keep their own clocks' budgets (4.0 and 3.333 ns), and
# their input delay counts from the mean arrival of those clocks, so little
# of the 6.667 ns bound into clk_core is left for the route. Each port gets a
# buffer of its own for the clk_core first stage, and both are placed at the
# pin. The port's net and the new one are kept out of repair, since a hold
# cell on the port's net (for the other domain's removal paths) would delay
# the stage too.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]

# Match the name without the escapes that the netlist gives to its brackets
proc first_stage_instance {block pattern} {
  foreach inst [$block getInsts] {
    if {[string match $pattern [string map {\\ ""} [$inst getName]]]} {
      return $inst
    }
  }
  utl::error FLW 9301 "no instance matches $pattern"
}

foreach {port pattern} {
  hresetn   {u_sync_core_from_hclk.stage\[0\]*}
  rst_smp_n {u_sync_core_from_smp.stage\[0\]*}
} {
  set bterm [$block findBTerm $port]
  set port_net [$bterm getNet]
  set stage [first_stage_instance $block $pattern]
  set d_pin [$stage findITerm D]

  # Drive the stage from a buffer on the port's own net
  set buffer [odb::dbInst_create $block $buffer_master ${port}_first_stage_buffer]
  set stage_net [odb::dbNet_create $block ${port}_first_stage]
  [$buffer findITerm A] connect $port_net
  $d_pin disconnect
  $d_pin connect $stage_net
  [$buffer findITerm X] connect $stage_net
  foreach net [list $port_net $stage_net] {
    set_dont_touch [get_nets [$net getName]]
  }

  # Place both at the pin, on the lowest rows
  set pin_box [$bterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  $buffer setLocation [expr {$pin_x - [$buffer_master getWidth]}] [$core yMin]
  $buffer setPlacementStatus PLACED
  $stage setLocation $pin_x [expr {[$core yMin] + $row_height}]
  $stage setPlacementStatus PLACED
  utl::info FLW 9304 [format "%s: %s and %s placed at x = %.2f um" $port [$buffer getName] [$stage getName] \
    [expr {$pin_x / double($dbu)}]]
}

# Connect the supplies of the new buffers
global_connect
