# Scan chains in the order of the clock tree's leaves, once the tree is built.
#
# The chains are first stitched by location, before the tree exists, so
# neighbours in a chain often hang on different leaf buffers. A QN to SI link
# between two leaves then meets the skew between them, and the early and late
# derates of every tree level below their common buffer, with only the
# clock-to-output delay of the flop; hold repair padded several hundred such
# links. Here each chain keeps its flops, its ports and its first and last
# flops, which stand next to the ports, and is stitched again leaf by leaf:
# the flops of one leaf follow each other, so that all links but one a leaf
# share their clock net up to the leaf buffer. Leaves follow each other, and
# the flops within a leaf, in the bands of the first stitch. A synchronizer's
# two stages stay together, first then second, and no chain ends on a first
# stage.
# Expects target(chains), and sync_first_stage as in scan_stitch.tcl.

set design [ord::get_db_block]
set dbu [$design getDbUnitsPerMicron]
if {![info exists sync_first_stage]} {
  set sync_first_stage {*[./]meta*}
}

proc leaf_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc leaf_is_scan_flop {inst} {
  return [expr {[$inst findITerm SI] ne "NULL" && [$inst findITerm SE] ne "NULL"}]
}

# the flops of a chain from its scan input port, in their present order. A
# link may pass buffers or inverters that repair put in; those next to the SI
# that drive nothing but the link are listed, to be removed with it
proc si_path {net depth {end ""}} {
  # breadth first through the net's tree of buffers and inverters: the cells
  # from net to the next SI, and that flop
  set frontier [list [list $net {}]]
  for {set level 0} {$level <= $depth && [llength $frontier]} {incr level} {
    set next_frontier {}
    foreach item $frontier {
      lassign $item at cells
      if {$end ne "" && [lsearch -exact [$at getBTerms] $end] >= 0} {
        return [list $cells $end]
      }
      foreach iterm [$at getITerms] {
        if {$end eq "" && [$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI" && [leaf_is_scan_flop [$iterm getInst]]} {
          return [list $cells [$iterm getInst]]
        }

      }
      foreach iterm [$at getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]] || [leaf_is_scan_flop $inst]} {
          continue
        }
        set output [$inst getFirstOutput]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend next_frontier [list [$output getNet] [concat $cells [list $inst]]]
        }
      }
    }
    set frontier $next_frontier
  }
  return ""
}

proc chain_flops {design index} {
  set net [[$design findBTerm "scan_in\[$index\]"] getNet]
  set flops {}
  set link_buffers {}
  set head_net ""
  set seen {}
  while {1} {
    set found [si_path $net 12]
    if {$found eq ""} {
      break
    }
    lassign $found buffers next
    if {[dict exists $seen [$next getName]]} {
      error "scan order: chain $index loops at [$next getName]"
    }
    dict set seen [$next getName] 1
    if {$head_net eq ""} {
      set head_net [[$next findITerm SI] getNet]
    } else {
      # the cells next to the SI that drive nothing else go with the link
      foreach buffer [lreverse $buffers] {
        set loads 0
        foreach iterm [[[$buffer getFirstOutput] getNet] getITerms] {
          if {[$iterm isInputSignal]} {
            incr loads
          }
        }
        if {$loads != 1} {
          break
        }
        lappend link_buffers $buffer
      }
    }
    lappend flops $next
    set net [[$next findITerm QN] getNet]
  }
  # the end: the scan output port, behind its buffer and any that repair added
  set out_port [$design findBTerm "scan_out\[$index\]"]
  set found [si_path $net 12 $out_port]
  if {$found eq ""} {
    error "scan order: chain $index does not end at its output port"
  }
  set end_cells [lindex $found 0]
  if {[llength $end_cells] == 0} {
    error "scan order: chain $index drives its output port with no buffer"
  }
  set tail_pin ""
  foreach iterm [[lindex $end_cells 0] getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq $net} {
      set tail_pin $iterm
    }
  }
  return [list $flops $link_buffers $head_net $tail_pin]
}

proc leaf_net {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    error "scan order: [$inst getName] has no clock net"
  }
  return $net
}

# the band and the place along it of a point, as in the first stitch
proc band_key {core band from_top x y} {
  set row [expr {($y - [$core yMin]) / $band}]
  if {$from_top} {
    set row [expr {-$row}]
  }
  return [list $row [expr {($row % 2) ? -$x : $x}]]
}

set core [$design getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
foreach {index clock} $target(chains) {
  lassign [chain_flops $design $index] flops link_buffers head_net tail_pin
  set count [llength $flops]

  # units: single flops, or a synchronizer's two stages
  set units {}
  set skip {}
  for {set i 0} {$i < $count} {incr i} {
    set inst [lindex $flops $i]
    if {[dict exists $skip [$inst getName]]} {
      continue
    }
    if {[string match $sync_first_stage [$inst getName]]} {
      set second [lindex $flops [expr {$i + 1}]]
      if {$second eq "" || [string match $sync_first_stage [$second getName]]} {
        error "scan order: first stage [$inst getName] of chain $index has no second stage after it"
      }
      dict set skip [$second getName] 1
      lappend units [list $inst $second]
    } else {
      lappend units [list $inst]
    }
  }

  # leaves in bands across the core, from the scan input's side
  set band [expr {max(int(sqrt(3.0 * $core_area / $count)), 2 * $dbu)}]
  set in_port [$design findBTerm "scan_in\[$index\]"]
  lassign [leaf_center $in_port] in_x in_y
  set from_top [expr {$in_y > [$core yMin] + [$core dy] / 2}]
  set groups {}
  foreach unit $units {
    dict lappend groups [[leaf_net [lindex $unit 0]] getName] $unit
  }
  # the chain keeps its first and last unit, next to its ports: their
  # leaves go first and last, and they lead and end them
  set head_unit [lindex $units 0]
  set tail_unit [lindex $units end]
  set head_leaf [[leaf_net [lindex $head_unit 0]] getName]
  set tail_leaf [[leaf_net [lindex $tail_unit 0]] getName]
  set keyed_groups {}
  dict for {leaf group} $groups {
    set sx 0
    set sy 0
    foreach unit $group {
      lassign [leaf_center [lindex $unit 0]] x y
      incr sx $x
      incr sy $y
    }
    set n [llength $group]
    set keyed_units {}
    foreach unit $group {
      lassign [leaf_center [lindex $unit 0]] x y
      lappend keyed_units [concat [band_key $core $band $from_top $x $y] [list $unit]]
    }
    set ordered_units [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed_units]] { lindex $item 2 }]
    if {$leaf eq $head_leaf} {
      set ordered_units [concat [list $head_unit] [lsearch -all -inline -not -exact $ordered_units $head_unit]]
    }
    if {$leaf eq $tail_leaf} {
      set ordered_units [concat [lsearch -all -inline -not -exact $ordered_units $tail_unit] [list $tail_unit]]
    }
    set key [band_key $core $band $from_top [expr {$sx / $n}] [expr {$sy / $n}]]
    if {$leaf eq $head_leaf} {
      set key {-1000000000 0}
    } elseif {$leaf eq $tail_leaf} {
      set key {1000000000 0}
    }
    lappend keyed_groups [concat $key [list $ordered_units]]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed_groups]] {
    foreach unit [lindex $item 2] {
      lappend ordered {*}$unit
    }
  }
  if {[lindex $ordered 0] ne [lindex $head_unit 0] || [lindex $ordered end] ne [lindex $tail_unit end]} {
    error "scan order: chain $index does not keep its first and last flops"
  }
  # no chain ends on a first stage: the pair order keeps it so
  if {[llength $ordered] != $count} {
    error "scan order: chain $index has [llength $ordered] of $count flops after ordering"
  }

  # rewire: the old links and their buffers go, the new ones tap each QN
  foreach inst $flops {
    [$inst findITerm SI] disconnect
  }
  set old_nets {}
  foreach buffer $link_buffers {
    lappend old_nets [[$buffer getFirstOutput] getNet]
    odb::dbInst_destroy $buffer
  }
  set link_net $head_net
  set links_in_leaf 0
  set previous_leaf ""
  foreach inst $ordered {
    [$inst findITerm SI] connect $link_net
    set leaf [[leaf_net $inst] getName]
    if {$leaf eq $previous_leaf} {
      incr links_in_leaf
    }
    set previous_leaf $leaf
    set link_net [[$inst findITerm QN] getNet]
  }
  $tail_pin disconnect
  $tail_pin connect $link_net
  foreach net [lsort -unique $old_nets] {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
  puts [format "scan order: chain %d on %s, %d flops on %d leaves, %d of %d links within a leaf, %d link buffers removed" \
    $index $clock $count [dict size $groups] $links_in_leaf [expr {$count - 1}] [llength $link_buffers]]
}
