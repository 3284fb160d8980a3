# Parasitics of lmem_tile, fitted to the sign-off extraction (run 12a)

# Cut resistance, the kit's values in kOhm. The platform's setRC.tcl has a
# tenth of these. OpenRCX takes its via resistance from the via definitions,
# so only the estimates see this.
set_layer_rc -via Via1 -resistance 20.0e-3
set_layer_rc -via Via2 -resistance 20.0e-3
set_layer_rc -via Via3 -resistance 20.0e-3
set_layer_rc -via Via4 -resistance 20.0e-3
set_layer_rc -via TopVia1 -resistance 4.0e-3
set_layer_rc -via TopVia2 -resistance 2.2e-3

# Wires at nominal capacitance, kOhm/um and pF/um. Capacitance per layer is
# fitted to the sign-off extraction's total (ground and coupling) over the
# routed length of each signal net of run 12a. Resistance is the kit's.
set ::lmem_layer_rc {
  Metal1 6.875e-04 1.80e-04
  Metal2 4.40e-04 1.80e-04
  Metal3 4.40e-04 1.87e-04
  Metal4 4.40e-04 1.98e-04
  Metal5 4.40e-04 1.97e-04
}

# The placement estimate has neither vias nor detours, so its resistance
# carries the vias and its capacitance a 4% detour. On run 12a the median net
# then matches the extraction, and the longest nets still come out short.
set ::lmem_signal_rc {1.50e-03 2.00e-04}
set ::lmem_clock_rc {2.03e-03 1.94e-04}

# Slow takes the maximum capacitance and fast the minimum, 12% from nominal
# as in the sign-off extraction. Resistance is the same at every corner. ORFS
# sources this file inside a proc, hence the global names.
set ::lmem_corner_scale {slow 1.12 fast 0.88 typ 1.0}

dict for {rc_corner rc_scale} $::lmem_corner_scale {
  if {[sta::find_scene $rc_corner] eq "NULL"} {
    continue
  }
  foreach {layer resistance capacitance} $::lmem_layer_rc {
    set_layer_rc -corner $rc_corner -layer $layer -resistance $resistance \
      -capacitance [expr {$capacitance * $rc_scale}]
  }
  lassign $::lmem_signal_rc resistance capacitance
  set_wire_rc -corner $rc_corner -signal -resistance $resistance -capacitance [expr {$capacitance * $rc_scale}]
  lassign $::lmem_clock_rc resistance capacitance
  set_wire_rc -corner $rc_corner -clock -resistance $resistance -capacitance [expr {$capacitance * $rc_scale}]
}

# OpenRCX of the routed database into one SPEF per corner, PREFIX.CORNER.spef.
# RCX_RULES holds the kit's rules at the slow corner's capacitance
# (flow/rcx_rules.py), so the flow's final report, which extracts once, times
# the slow corner as sign-off does.
proc lmem_extract {prefix} {
  set slow [dict get $::lmem_corner_scale slow]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $prefix.slow.spef

  set factor [expr {[dict get $::lmem_corner_scale fast] / $slow}]
  adjust_rc -cc_factor $factor -gndc_factor $factor
  write_spef $prefix.fast.spef
}
