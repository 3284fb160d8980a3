# Bad clock tree for scripts/check_clock: one SRAM's clock pins leave their own
# buffer for the leaf net of its bank-port registers, so the macro loses its lead
# Usage: IN_ODB=... OUT_ODB=... [SRAM=g_dbank[3].u_bank_port] openroad -exit -no_init sram_clock_late.tcl

set prefix g_dbank\[3\].u_bank_port
if {[info exists ::env(SRAM)]} {
  set prefix $::env(SRAM)
}
read_db $::env(IN_ODB)
set block [ord::get_db_block]

set sram ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string map {\\ {}} [$inst getName]] == "$prefix.u_ram.u_macro"} {
    set sram $inst
  }
}
if {$sram == ""} {
  error "no SRAM $prefix.u_ram.u_macro"
}

# Leaf net of the first bank-port register by name
set registers {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[string first $prefix. $name] == 0 && [$inst findITerm SCD] != "NULL"} {
    lappend registers [list $name $inst]
  }
}
if {![llength $registers]} {
  error "no registers under $prefix"
}
set register [lindex [lsort -index 0 $registers] 0 1]
set leaf [[$register findITerm CLK] getNet]

foreach iterm [$sram getITerms] {
  if {[string match *CLK [[$iterm getMTerm] getName]]} {
    utl::report "[$sram getName]/[[$iterm getMTerm] getName]: [[$iterm getNet] getName] -> [$leaf getName]"
    $iterm disconnect
    $iterm connect $leaf
  }
}

write_db $::env(OUT_ODB)
