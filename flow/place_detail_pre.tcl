# Detailed placement set-up

# Skip mirroring
# optimize_mirroring visits cells in an order that follows their heap
# addresses, so two runs whose environments differ in size mirror different
# cells. The flow must rebuild the same layout from the same inputs.
rename ::optimize_mirroring ::optimize_mirroring_skipped
proc ::optimize_mirroring {args} {
  utl::info FLW 900 "Mirroring skipped, since its result depends on memory layout."
}

# Move the reset first stages to their pins
source [file join [file dirname [info script]] place_first_stages.tcl]
