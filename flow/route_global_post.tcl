# After global routing

# Remove the repair's hold uncertainty
# The class margins of the repair are not constraints of the design, so the
# clock pins go back to their clocks' uncertainty before the SDC is written.
dict for {uncertainty pins} $::hold_margin_pins {
  unset_clock_uncertainty -hold $pins
}
utl::info FLW 9603 "Hold uncertainty of the repair removed"
