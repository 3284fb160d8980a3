# Metal fill of the filled GDS put back into the database, for extraction
# (flow/fill_shapes.py writes the rectangles)

# KIND is how the extractor is to see the fill:
#   ground       special wires of a ground net FILL (fill tied to ground)
#   fill         the database's own fill shapes (dbFill)
#   obstruction  routing obstructions of the block
proc lmem_add_fill {file kind} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  if {$kind eq "ground"} {
    set net [odb::dbNet_create $block FILL]
    $net setSpecial
    $net setSigType GROUND
    set wire [odb::dbSWire_create $net ROUTED]
  }

  set count 0
  set shapes [open $file]
  while {[gets $shapes line] >= 0} {
    lassign $line name x0 y0 x1 y1
    if {![info exists layers($name)]} {
      set layers($name) [$tech findLayer $name]
    }
    switch $kind {
      ground {
        odb::dbSBox_create $wire $layers($name) $x0 $y0 $x1 $y1 FILLWIRE
      }
      fill {
        odb::dbFill_create $block 0 0 $layers($name) $x0 $y0 $x1 $y1
      }
      obstruction {
        odb::dbObstruction_create $block $layers($name) $x0 $y0 $x1 $y1
      }
      default {
        error "unknown fill kind $kind"
      }
    }
    incr count
  }
  close $shapes
  if {$count == 0} {
    error "no fill rectangles in $file"
  }
  utl::report "fill: $count rectangles added as $kind"
}
