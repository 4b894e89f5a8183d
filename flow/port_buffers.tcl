# Timing-driven placement can leave a data input that drives logic straight from its pin.
# The sign-off asks for a buffer between every port and the logic, so each such input gets
# its buffer back here.
set block [ord::get_db_block]
set added 0
set buffered_inputs {cor_* cfg_* cir_ready fp_ready}
if {[info exists ::env(PORT_BUFFER_INPUTS)]} {
  set buffered_inputs $::env(PORT_BUFFER_INPUTS)
}
foreach port [get_ports $buffered_inputs] {
  if {[get_property $port direction] ne "input"} {
    continue
  }
  set net [[$block findBTerm [get_name $port]] getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 0} {
    continue
  }
  set master [[[lindex $loads 0] getInst] getMaster]
  if {[llength $loads] == 1 && [string match BUF* [$master getName]]} {
    continue
  }
  insert_buffer -buffer_cell BUFx3_ASAP7_75t_SL -net [get_nets [$net getName]] -buffer_name port_input
  incr added
}
puts "port buffers added: $added"
