# Nets that the metal fill keeps its distance from, with their routed shapes
#
# A net is kept when it lies on the worst path to an endpoint whose setup
# slack at the slow corner, without fill, is below FILL_NETS_SLACK ns in mode
# FILL_NETS_MODE. The slack bar is the fill margin of runs/fill_timing.rst:
# grounded fill costs the worst setup paths up to about 0.3 ns. The clock
# network is not kept: it is not on the data path, and the fill loads the
# launch and capture branches alike.
#
# Usage (flow/flow.mk, target fill-nets):
#   FILL_NETS_VIEWS=dir of make views-spef FILL_NETS_ODB=6_final.odb
#   FILL_NETS_MODE=func|bist FILL_NETS_SLACK=0.3 FILL_NETS_OUT=file
#   openroad -exit -no_init -threads 1 flow/fill_nets.tcl
# The output has a line "units N" (database units per um), a line per kept
# net, "net NAME SLACK", and a line per wire shape, LAYER x0 y0 x1 y1 NET in
# database units.

set views $::env(FILL_NETS_VIEWS)
set mode $::env(FILL_NETS_MODE)
set limit $::env(FILL_NETS_SLACK)
source $views/sources.tcl
foreach lib $views_libs(slow) {
  read_liberty $lib
}
read_db $::env(FILL_NETS_ODB)

# As sign-off reads them: parasitics first, then the mode's constraints
set spef $views/lmem_tile_slow.spef
if {![file exists $spef]} {
  error "fill_nets: no $spef"
}
read_spef $spef
set ::clock_tree_built 1
foreach sdc $views_sdc($mode) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
             -slack_max $limit -sort_by_slack]
set endpoints [llength $paths]
set kept [dict create]
foreach path $paths {
  set slack [get_property $path slack]
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    set db_net [sta::sta_to_db_net $net]
    if {$db_net eq "NULL" || [$db_net getSigType] eq "CLOCK"} {
      continue
    }
    set name [$db_net getName]
    if {![dict exists $kept $name] || [dict get $kept $name] > $slack} {
      dict set kept $name $slack
    }
  }
}

# Routed shapes of each kept net; vias are left out, since the wires about
# them reach as far
set out [open $::env(FILL_NETS_OUT) w]
puts $out "units [$block getDefUnits]"
set shapes 0
set unrouted 0
dict for {name slack} $kept {
  puts $out [format "net %s %.3f" $name $slack]
}
dict for {name slack} $kept {
  set wire [[$block findNet $name] getWire]
  if {$wire eq "NULL"} {
    incr unrouted
    continue
  }
  set it [odb::new_dbWirePathItr]
  $it begin $wire
  set wire_path [odb::new_dbWirePath]
  set wire_shape [odb::new_dbWirePathShape]
  while {[$it getNextPath $wire_path]} {
    while {[$it getNextShape $wire_shape]} {
      set shape [$wire_shape cget -shape]
      if {[$shape isVia]} {
        continue
      }
      puts $out "[[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] $name"
      incr shapes
    }
  }
}
close $out
utl::report [format "fill_nets: %s, %d endpoints below %.3f ns setup slack (worst %.3f ns), %d nets, %d wire shapes, %d nets without a routed wire" \
               $mode $endpoints $limit [sta::worst_slack -max] [dict size $kept] $shapes $unrouted]
if {$unrouted > 0} {
  error "fill_nets: $unrouted kept nets have no routed wire"
}
