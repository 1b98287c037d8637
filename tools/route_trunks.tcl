# clock trunks keep to their layers in detailed routing too; without a layer
# range of their own the router joins close buffers on M4 and M5. Expects
# trunk_layers as LOW-HIGH.
set trunk_nets {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set sinks 0
  set buffers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      incr buffers
    } else {
      incr sinks
    }
  }
  if {!$sinks && $buffers} {
    lappend trunk_nets [$net getName]
  }
}
set_net_routing -layers $trunk_layers [get_nets $trunk_nets]
puts "clock trunks on $trunk_layers: [llength $trunk_nets] nets"
