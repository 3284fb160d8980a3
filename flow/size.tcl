# Scan replacement and the outline at the start utilization

source $::env(LMEM_FLOW)/checks.tcl
lmem_check_constraints

# Netlist clean-up ahead of the floorplan command, so that the area is final
eliminate_dead_logic

# Tie cells. Synthesis leaves one tie of each kind for the whole block, and
# repair_tie_fanout would give each of its 8,400 loads a cell of its own.
# Flop resets and macro pins share a tie in groups of up to eight instead,
# which is the fanout limit: flops in name order, so that the bits of one
# register share, and a macro's pins in order along its edge. Other loads
# (port buffers among them) keep a tie each, because remove_buffers may join
# the tie net to a port.
proc share_ties {cell port} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  set ties {}
  foreach inst [$block getInsts] {
    if {[$inst getMaster] == $master} {
      lappend ties $inst
    }
  }
  set shared {}
  set single {}
  foreach tie $ties {
    set net [[$tie findITerm $port] getNet]
    if {$net == "NULL" || [llength [$net getBTerms]]} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [$iterm getMTerm]
      if {[[$inst getMaster] isBlock]} {
        lappend shared [list [$inst getName] [[$pin getBBox] xMin] $iterm]
      } elseif {[$pin getName] == "RESET_B"} {
        lappend shared [list flops [$inst getName] $iterm]
      } else {
        lappend single $iterm
      }
      $iterm disconnect
    }
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }

  # A tie's net never takes the cell's name: a Verilog module can't hold a
  # wire and an instance of one name
  set count 0
  set group ""
  set loads 0
  foreach load [lsort -dictionary -index 0 [lsort -dictionary -index 1 $shared]] {
    lassign $load name position iterm
    if {$name != $group || $loads == 8} {
      incr count
      set tie [odb::dbInst_create $block $master ${cell}_shared_$count]
      set net [odb::dbNet_create $block ${cell}_shared_net_$count]
      [$tie findITerm $port] connect $net
      set group $name
      set loads 0
    }
    $iterm connect $net
    incr loads
  }
  foreach iterm $single {
    incr count
    set tie [odb::dbInst_create $block $master ${cell}_single_$count]
    set net [odb::dbNet_create $block ${cell}_single_net_$count]
    [$tie findITerm $port] connect $net
    $iterm connect $net
  }
  utl::report "ties: [llength $shared] shared and [llength $single] single loads on $count $cell cells"
}

foreach tie [list $::env(TIELO_CELL_AND_PORT) $::env(TIEHI_CELL_AND_PORT)] {
  share_ties {*}$tie
}
remove_buffers

source $::env(LMEM_FLOW)/scan_replace.tcl

# Cell and macro area
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Core: the west band and the two macro columns set the least width, the
# utilization sets the area, and the keep-out does not count as core
set utilization [expr {$::env(LMEM_UTILIZATION) / 100.0}]
set keepout_area [expr {$::env(LMEM_KEEPOUT) ** 2}]
set core_area [expr {($cell_area + $macro_area) / $utilization + $keepout_area}]
set data_master [[ord::get_db] findMaster RM_IHPSG13_2P_512x32_c2_bm_bist]
set data_width [ord::dbu_to_microns [$data_master getWidth]]
set min_width [expr {$::env(LMEM_WEST_BAND) + 2 * $data_width + $::env(LMEM_COLUMN_GAP)}]
set site_width 0.48
set row_height 3.78
set width [expr {max($min_width, sqrt($core_area))}]
set width [expr {ceil($width / $site_width) * $site_width}]
set height [expr {round($core_area / $width / $row_height) * $row_height}]

# Margins on the site and row grid, so that the core keeps its size
set margin_x [expr {ceil($::env(CORE_MARGIN) / $site_width) * $site_width}]
set margin_y [expr {ceil($::env(CORE_MARGIN) / $row_height) * $row_height}]
set die_width [expr {$width + 2 * $margin_x}]
set die_height [expr {$height + 2 * $margin_y}]
set ::env(DIE_AREA) [format "0 0 %.2f %.2f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $margin_x $margin_y [expr {$margin_x + $width}] [expr {$margin_y + $height}]]

set start_utilization [expr {100.0 * ($cell_area + $macro_area) / ($width * $height - $keepout_area)}]
utl::report [format "lmem outline: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, aspect %.3f, start utilization %.2f%%" \
  $cell_area $macro_area $width $height [expr {max($width, $height) / min($width, $height)}] $start_utilization]
if {max($width, $height) / min($width, $height) > 1.2} {
  utl::error FLW 901 "lmem outline: aspect ratio above 1.2"
}
