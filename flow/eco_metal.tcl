# Metal-only ECO on a level's final database: spare cells take the place of
# new logic, so only connections change, and only the touched nets are routed
# again. The change list holds one command a line:
#   net  NAME             a new net
#   cut  INST PIN         the pin leaves its net
#   make INST PIN NET     the pin joins the net
set block_name $::env(FLOW_BLOCK)
set root [file normalize $::env(FLOW_ROOT)]
set out [file normalize $::env(FLOW_OUT)]
set start [file normalize $::env(ECO_START)]
set changes [file normalize $::env(ECO_CHANGES)]
set name [file tail $out]
set_thread_count $::env(FLOW_THREADS)
file mkdir $out

# kit, design and constraints
source $root/flow/$block_name/setup.tcl
define_corners {*}$corners
foreach corner $corners {
  foreach file $libraries($corner) {
    read_liberty -corner $corner $file
  }
}
read_db $start
source $rc_file
source $routing_file
set ::clock_tree_built 1
read_sdc $root/constraints/$block_name.func.sdc
set_propagated_clock [all_clocks]
source $root/flow/$block_name/targets.tcl
source $root/flow/routing.tcl
source $root/flow/wires.tcl
set block [ord::get_db_block]

proc report_corners {label nets} {
  foreach corner $::corners {
    puts [format "eco: %s, %s, setup %.1f ps, hold %.1f ps" $label $corner \
      [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
    foreach net_name $nets {
      foreach delay {max min} {
        puts "eco: $label, $corner, $delay paths through $net_name"
        report_checks -through [get_nets $net_name] -path_delay $delay -corner $corner -format end
      }
    }
  }
}

# nets of the change list that stand before it, whose paths are reported
set traced {}
set list_file [open $changes]
foreach line [split [read $list_file] "\n"] {
  set words [regexp -all -inline {\S+} $line]
  if {[lindex $words 0] eq "make" && [llength $words] == 4 && [$block findNet [lindex $words 3]] ne "NULL"
      && ![string match spare_c* [lindex $words 3]]} {
    lappend traced [lindex $words 3]
  }
}
close $list_file
set traced [lsort -unique $traced]

# timing before the change
extract_parasitics -ext_model_file $extraction_rules
write_spef $out/start.spef
read_spef $out/start.spef
report_corners before $traced

# the change list; no cell is added, moved or resized. The spares and their
# tie nets are dont_touch, which also bars new connections, so the hold is
# lifted for the change and set again on every cell and net that had it
set held_insts {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend held_insts $inst
    $inst setDoNotTouch 0
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    lappend held_nets $net
    $net setDoNotTouch 0
  }
}
global_route -start_incremental
set touched {}
set cells_before [llength [$block getInsts]]
set list_file [open $changes]
set line_number 0
foreach line [split [read $list_file] "\n"] {
  incr line_number
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    net {
      if {[llength $words] != 2 || [$block findNet [lindex $words 1]] ne "NULL"} {
        error "eco: line $line_number: $line"
      }
      lappend touched [odb::dbNet_create $block [lindex $words 1]]
    }
    cut {
      lassign $words - inst_name pin_name
      set inst [$block findInst $inst_name]
      if {[llength $words] != 3 || $inst eq "NULL" || [$inst findITerm $pin_name] eq "NULL"} {
        error "eco: line $line_number: $line"
      }
      set iterm [$inst findITerm $pin_name]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        error "eco: line $line_number: $inst_name/$pin_name is on no net"
      }
      lappend touched $net
      $iterm disconnect
    }
    make {
      lassign $words - inst_name pin_name net_name
      set inst [$block findInst $inst_name]
      set net [$block findNet $net_name]
      if {[llength $words] != 4 || $inst eq "NULL" || $net eq "NULL" || [$inst findITerm $pin_name] eq "NULL"} {
        error "eco: line $line_number: $line"
      }
      set iterm [$inst findITerm $pin_name]
      if {[$iterm getNet] ne "NULL"} {
        error "eco: line $line_number: $inst_name/$pin_name is still on [[$iterm getNet] getName]"
      }
      $iterm connect $net
      lappend touched $net
    }
    default {
      error "eco: line $line_number: $line"
    }
  }
}
close $list_file
if {[llength [$block getInsts]] != $cells_before} {
  error "eco: the change list added or removed cells"
}
foreach inst $held_insts {
  $inst setDoNotTouch 1
}
foreach net $held_nets {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 0} {
    $net setDoNotTouch 1
  }
}

# nets that the change left with no pin go; the others lose their wires
set rerouted {}
foreach net [lsort -unique $touched] {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend rerouted [$net getName]
}
puts "eco: [llength $rerouted] nets to route: [join $rerouted { }]"
global_route -end_incremental
detailed_route_checked $out -bottom_routing_layer M2 -top_routing_layer [lindex $target(signal_layers) end] -verbose 1

# fill again, with nothing moved; the checks of the final stage follow
filler_placement [concat $fill_cells [string map {_ASAP7_75t_L _ASAP7_75t_SL} $fill_cells]]
check_placement
global_connect
check_trunk_layers $target(clock_layers) 5
drt::check_drc -output_file $out/${name}_drc.rpt
set violations [markers $out/${name}_drc.rpt]
if {$violations} {
  error "eco: $violations routing violations, see $out/${name}_drc.rpt"
}

# timing after the change
extract_parasitics -ext_model_file $extraction_rules
write_spef $out/$name.spef
read_spef $out/$name.spef
report_corners after $rerouted
foreach net_name $rerouted {
  report_net -digits 1 $net_name
}

write_db $out/$name.odb
write_def $out/$name.def
write_verilog $out/$name.v
