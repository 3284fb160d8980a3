# Port registers of clk brought toward the mean arrival

# Port budgets count from the mean clock arrival at the registers, and sign-off
# holds the port registers within 0.5 ns of it at every corner. Run 13's tree
# clocked some PE input registers 0.53 ns early at the slow corner. Each leaf
# net's early port registers get a delay cell of their own, sized for the gap.
set port_limit 0.3
set core_ports [get_ports {pe_* mbx_* ldr_*}]
set port_pins {}
foreach pin [get_fanout -from [get_ports -filter "direction == input" $core_ports] -endpoints_only -flat] {
  foreach clock_pin [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "is_register_clock == 1"] {
    dict set port_pins [get_full_name $clock_pin] 1
  }
}
foreach pin [get_fanin -to [get_ports -filter "direction == output" $core_ports] -startpoints_only -flat] {
  foreach clock_pin [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "is_register_clock == 1"] {
    dict set port_pins [get_full_name $clock_pin] 1
  }
}

set arrivals {}
foreach pin [get_pins -of_objects [all_registers -clock clk] -filter "is_register_clock == 1"] {
  lappend arrivals [get_property $pin arrival_max_rise]
}
set clock_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]

# Early port registers by leaf net
set early {}
foreach name [dict keys $port_pins] {
  set pin [get_pins $name]
  set gap [expr {$clock_mean - [get_property $pin arrival_max_rise]}]
  if {$gap > $port_limit} {
    set net [get_full_name [get_nets -of_objects $pin]]
    dict lappend early $net [list $name $gap]
  }
}

# Delay cells by the group's smallest gap, so that none of them turns late
set delays {sg13g2_dlygate4sd1_1 0.45 sg13g2_buf_2 0.15}
set inserted 0
dict for {net members} $early {
  set gap [tcl::mathfunc::min {*}[lmap member $members {lindex $member 1}]]
  set cell ""
  foreach {master delay} $delays {
    if {$gap - $delay >= -0.05} {
      set cell $master
      break
    }
  }
  if {$cell == ""} {
    continue
  }
  insert_buffer -buffer_cell $cell -net [get_nets $net] -load_pins [get_pins [lmap member $members {lindex $member 0}]] \
    -buffer_name port_clock_delay_$inserted -net_name port_clock_net_$inserted
  incr inserted
}
utl::report [format "cts: %d port registers on %d leaf nets more than %.2f ns before the clk mean %.3f ns, %d delay cells" \
  [llength [concat {*}[dict values $early]]] [dict size $early] $port_limit $clock_mean $inserted]
detailed_placement
estimate_parasitics -placement
