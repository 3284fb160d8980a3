# lmem_tile func mode for the timing models

# The mode's files as sign-off reads them (views_sdc from sources.tcl), less
# their boundary driver. write_timing_model counts a driving cell into every
# arc of the model (0.2 ns on clk at the slow corner), and the top times the
# tile with its own drivers.
rename ::set_driving_cell ::lmem_set_driving_cell
proc ::set_driving_cell {args} {}
foreach file $::views_sdc(func) {
  source $file
}
rename ::set_driving_cell {}
rename ::lmem_set_driving_cell ::set_driving_cell
