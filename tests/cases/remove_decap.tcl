# Bad layout for scripts/check_layout: every decap cell removed, as if the
# decap step had not run
# Usage: IN_ODB=... OUT_ODB=... openroad -exit -no_init remove_decap.tcl

read_db $::env(IN_ODB)
set block [ord::get_db_block]

set removed 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_decap_* [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
if {$removed == 0} {
  error "remove_decap: no decap cell in $::env(IN_ODB)"
}
puts "removed $removed decap cells"

write_db $::env(OUT_ODB)
