# clock trunks keep to their layers in detailed routing too; without a layer
# range of their own the router joins close buffers on M4 and M5. A trunk is a
# clock net that reaches only buffers and the clock pins of clock gates, the
# nets above the leaf buffers. Expects trunk_layers as LOW-HIGH.
set trunk_nets {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set sinks 0
  set tree_pins 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[string match BUF* [$master getName]]} {
      incr tree_pins
    } elseif {[$master findMTerm GCLK] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK"} {
      incr tree_pins
    } else {
      incr sinks
    }
  }
  if {!$sinks && $tree_pins} {
    lappend trunk_nets [$net getName]
  }
}
set_net_routing -layers $trunk_layers [get_nets $trunk_nets]
puts "clock trunks on $trunk_layers: [llength $trunk_nets] nets"
