# Scan replacement: every flop becomes its scan twin with SCE on scan_en

set db [ord::get_db]
set block [ord::get_db_block]
set scan_twin {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}
set scan_enable [$block findNet scan_en]
if {$scan_enable == "NULL"} {
  utl::error FLW 910 "scan: no scan_en net"
}

# The swap creates a new instance under the old name, because the twin has
# two more pins and dbInst swapMaster only takes a master with equal pins
set replaced 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![dict exists $scan_twin $name]} {
    if {[regexp {sg13g2_(dfrbp|dll|dlh)} $name]} {
      utl::error FLW 911 "scan: [$inst getName] ($name) has no scan twin"
    }
    continue
  }
  set twin [$db findMaster [dict get $scan_twin $name]]
  set inst_name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net != "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $inst_name]
  dict for {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SCE] connect $scan_enable
  incr replaced
}
utl::report "scan: $replaced flops replaced by scan flops"
