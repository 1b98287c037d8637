# A synchronizer's first stage must feed its second stage alone, so the two
# stay together in the chain, first then second, and no chain ends on a first stage.

set design [ord::get_db_block]
set dbu [$design getDbUnitsPerMicron]
if {![info exists sync_first_stage]} {
  set sync_first_stage {*[./]meta*}
}

proc clock_root {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [[lindex $bterms 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$inst findITerm A]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_scan_flop {inst} {
  return [expr {[$inst findITerm SI] ne "NULL" && [$inst findITerm SE] ne "NULL"}]
}

# the flop that a first stage feeds, through its reset gating
proc second_stage {first} {
  set found {}
  set frontier [list [[$first findITerm QN] getNet]]
  for {set level 0} {$level < 3 && [llength $frontier] > 0} {incr level} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {$inst eq $first} {
          continue
        }
        if {[is_scan_flop $inst]} {
          if {[[$iterm getMTerm] getName] eq "D"} {
            lappend found $inst
          }
        } else {
          set output [$inst getFirstOutput]
          if {$output ne "NULL" && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set frontier $next
  }
  set found [lsort -unique $found]
  if {[llength $found] != 1} {
    error "scan stitch: first stage [$first getName] feeds [llength $found] flops"
  }
  return [lindex $found 0]
}

# flops by clock
set chain_of {}
foreach {index clock} $target(chains) {
  dict set chain_of $clock $index
  set units($index) {}
  set flops($index) 0
}
set seconds {}
foreach inst [$design getInsts] {
  if {[is_scan_flop $inst] && [string match $sync_first_stage [$inst getName]]} {
    set second [second_stage $inst]
    dict set seconds [$second getName] [$inst getName]
  }
}
foreach inst [$design getInsts] {
  if {![is_scan_flop $inst]} {
    continue
  }
  if {![$inst isPlaced]} {
    error "scan stitch: [$inst getName] is not placed"
  }
  set clock [clock_root [$inst findITerm CLK]]
  if {![dict exists $chain_of $clock]} {
    error "scan stitch: [$inst getName] is clocked by '$clock', which has no chain"
  }
  set index [dict get $chain_of $clock]
  incr flops($index)
  set name [$inst getName]
  if {[dict exists $seconds $name]} {
    continue
  }
  set members [list $inst]
  if {[string match $sync_first_stage $name] && [is_scan_flop $inst]} {
    set second [second_stage $inst]
    if {[clock_root [$second findITerm CLK]] ne $clock} {
      error "scan stitch: synchronizer $name spans two clocks"
    }
    lappend members $second
  }
  lappend units($index) [concat [center $inst] $members]
}

# serpentine over bands whose height suits the flop density
set core [$design getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
foreach {index clock} $target(chains) {
  set count [llength $units($index)]
  if {$count == 0} {
    error "scan stitch: no flops on $clock"
  }
  set band [expr {max(int(sqrt(3.0 * $core_area / $count)), 2 * $dbu)}]
  set in_port [$design findBTerm "scan_in\[$index\]"]
  set out_port [$design findBTerm "scan_out\[$index\]"]
  lassign [center $in_port] in_x in_y
  set from_top [expr {$in_y > [$core yMin] + [$core dy] / 2}]

  set keyed {}
  foreach unit $units($index) {
    lassign $unit x y
    set row [expr {($y - [$core yMin]) / $band}]
    if {$from_top} {
      set row [expr {-$row}]
    }
    set along [expr {($row % 2) ? -$x : $x}]
    lappend keyed [list $row $along $unit]
  }
  # lsort is stable, so rows keep the order along them
  set ordered [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]

  # scan_in drives the first SI; each QN drives the next SI
  set link_net [$in_port getNet]
  if {$link_net eq "NULL"} {
    set link_net [odb::dbNet_create $design "scan_in_$index"]
    $in_port connect $link_net
  }
  set length 0
  set wire 0
  lassign [center $in_port] last_x last_y
  foreach item $ordered {
    foreach inst [lrange [lindex $item 2] 2 end] {
      [$inst findITerm SI] connect $link_net
      set link_net [[$inst findITerm QN] getNet]
      lassign [center $inst] x y
      set wire [expr {$wire + abs($x - $last_x) + abs($y - $last_y)}]
      lassign [list $x $y] last_x last_y
      incr length
    }
  }

  # the tie that held scan_out low gives way to a buffer from the last QN
  set old_net [$out_port getNet]
  if {$old_net ne "NULL"} {
    $out_port disconnect
    if {[llength [$old_net getBTerms]] == 0} {
      foreach iterm [$old_net getITerms] {
        if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
          odb::dbInst_destroy [$iterm getInst]
        }
      }
      if {[llength [$old_net getITerms]] == 0} {
        odb::dbNet_destroy $old_net
      }
    }
  }
  set out_net [odb::dbNet_create $design "scan_out_chain_$index"]
  $out_port connect $out_net
  set buffer [odb::dbInst_create $design [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "scan_out_buffer_$index"]
  [$buffer findITerm A] connect $link_net
  [$buffer findITerm Y] connect $out_net
  lassign [center [lindex [lindex [lindex $ordered end] 2] end]] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED

  if {$length != $flops($index)} {
    error "scan stitch: chain $index has $length of $flops($index) flops"
  }
  puts [format "scan stitch: chain %d on %s, %d flops, bands of %.2f um, %.0f um from flop to flop" \
    $index $clock $length [expr {double($band) / $dbu}] [expr {double($wire) / $dbu}]]
}
global_connect
