# Spare-cell clusters, placed after global placement so that their sites follow
# the logic. Expects spare_mix (a mix file), spare_radius and spare_radius_max
# (um), spare_clusters_max, spare_keepout (um around blocks and macros) and
# spare_cover (logic or rows).

proc read_spare_mix {path} {
  set mix {}
  set file [open $path]
  foreach line [split [read $file] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    if {[llength $line] != 3 || ![string is integer -strict [lindex $line 2]]} {
      close $file
      error "spares: unreadable line in $path: $line"
    }
    lappend mix $line
  }
  close $file
  return $mix
}

proc spare_names {cluster mix} {
  set names {}
  foreach entry $mix {
    lassign $entry kind master count
    if {$kind eq "tie"} {
      lappend names [list [format "spare_c%02d_tie" $cluster] $master]
      continue
    }
    for {set index 0} {$index < $count} {incr index} {
      lappend names [list [format "spare_c%02d_%s_%d" $cluster $kind $index] $master]
    }
  }
  return $names
}

set spare_block [ord::get_db_block]
set spare_dbu [$spare_block getDbUnitsPerMicron]
set spare_mix_entries [read_spare_mix $spare_mix]

# a cluster takes two rows, the wider cells first into the shorter one, so
# that it also fits the top's margins
set cluster_cells {}
foreach entry $spare_mix_entries {
  lassign $entry kind master_name count
  if {[[ord::get_db] findMaster $master_name] eq "NULL"} {
    error "spares: no cell $master_name"
  }
}
set row_width {0 0}
set cluster_rows {{} {}}
foreach item [lsort -integer -decreasing -index 2 [lmap item [spare_names 0 $spare_mix_entries] {
    list {*}$item [[[ord::get_db] findMaster [lindex $item 1]] getWidth]}]] {
  set lower [expr {[lindex $row_width 1] < [lindex $row_width 0]}]
  lset row_width $lower [expr {[lindex $row_width $lower] + [lindex $item 2]}]
  lset cluster_rows $lower [concat [lindex $cluster_rows $lower] [list [lindex $item 0]]]
}
set cluster_width [tcl::mathfunc::max {*}$row_width]

# logic cells in bins of 2 um; cells that global placement left over a
# block or macro are legalized elsewhere and are not counted
set keepouts {}
set margin [expr {round($spare_keepout * $spare_dbu)}]
foreach inst [$spare_block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                           [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
}
set bin 2.0
array unset logic_bin
foreach inst [$spare_block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set inside 0
  foreach keepout $keepouts {
    lassign $keepout kx0 ky0 kx1 ky1
    if {$x > $kx0 && $x < $kx1 && $y > $ky0 && $y < $ky1} {
      set inside 1
      break
    }
  }
  if {!$inside} {
    set logic_bin([expr {int($x / $spare_dbu / $bin)}],[expr {int($y / $spare_dbu / $bin)}]) 1
  }
}
# with spare_cover set to rows, every row counts as logic, for a level whose
# clusters can reach all of its rows within the budget
if {$spare_cover eq "rows"} {
  foreach row [$spare_block getRows] {
    set box [$row getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $spare_dbu}]
    for {set x [expr {[$box xMin] / double($spare_dbu)}]} {$x < [$box xMax] / double($spare_dbu)} {set x [expr {$x + 1.0}]} {
      set logic_bin([expr {int($x / $bin)}],[expr {int($y / $bin)}]) 1
    }
  }
}
set bins {}
foreach key [array names logic_bin] {
  lassign [split $key ,] bx by
  lappend bins [list [expr {($bx + 0.5) * $bin}] [expr {($by + 0.5) * $bin}]]
}
set bins [lsort -real -index 1 [lsort -real -index 0 $bins]]

# candidate sites: every eighth row, every 40th site, where a cluster fits
# in that row and the one above, clear of every keep-out and tap; the
# clusters stand firm there, so that legalization moves the logic instead
array unset segments
foreach row [$spare_block getRows] {
  set box [$row getBBox]
  lappend segments([$box yMin]) [list [$box xMin] [$box xMax] [$row getOrient] [$box yMax] [[$row getSite] getWidth]]
}
proc spare_segment {y x0 x1} {
  if {![info exists ::segments($y)]} {
    return {}
  }
  foreach segment $::segments($y) {
    if {[lindex $segment 0] <= $x0 && $x1 <= [lindex $segment 1]} {
      return $segment
    }
  }
  return {}
}
array unset fixed
foreach inst [$spare_block getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}} {
    set box [$inst getBBox]
    lappend fixed([$box yMin]) [list [$box xMin] [$box xMax]]
  }
}
proc spare_row_clear {y x0 x1} {
  if {[info exists ::fixed($y)]} {
    foreach span $::fixed($y) {
      if {$x0 < [lindex $span 1] && $x1 > [lindex $span 0]} {
        return 0
      }
    }
  }
  return 1
}
set candidates {}
foreach row_y [lsort -integer [array names segments]] {
  set first [lindex $segments($row_y) 0]
  set height [expr {[lindex $first 3] - $row_y}]
  if {[expr {round(double($row_y) / $height)} % 8] != 4} {
    continue
  }
  foreach segment [lsort -integer -index 0 $segments($row_y)] {
    lassign $segment x_min x_max orient - site_width
    set step [expr {40 * $site_width}]
    for {set x [expr {$x_min + $step / 2 / $site_width * $site_width}]} {$x + $cluster_width <= $x_max} {incr x $step} {
      set upper [spare_segment [expr {$row_y + $height}] $x [expr {$x + $cluster_width}]]
      if {$upper eq {} || ![spare_row_clear $row_y $x [expr {$x + $cluster_width}]]
          || ![spare_row_clear [expr {$row_y + $height}] $x [expr {$x + $cluster_width}]]} {
        continue
      }
      set clear 1
      foreach keepout $keepouts {
        lassign $keepout kx0 ky0 kx1 ky1
        if {$x < $kx1 && $x + $cluster_width > $kx0 && $row_y < $ky1 && $row_y + 2 * $height > $ky0} {
          set clear 0
          break
        }
      }
      if {$clear} {
        lappend candidates [list $x $row_y [list $orient [lindex $upper 2]] \
          [expr {($x + $cluster_width / 2.0) / $spare_dbu}] [expr {($row_y + $height) / double($spare_dbu)}] $height]
      }
    }
  }
}
puts [format "spares: %d logic bins, %d candidate sites, cluster %.3f um wide" \
  [llength $bins] [llength $candidates] [expr {double($cluster_width) / $spare_dbu}]]
if {![llength $candidates] || ![llength $bins]} {
  error "spares: no candidate site or no logic"
}

# bins near each site, with their distances
set near {}
foreach candidate $candidates {
  lassign $candidate - - - cx cy
  set reached {}
  set index 0
  foreach point $bins {
    lassign $point bx by
    set distance [expr {abs($bx - $cx) + abs($by - $cy)}]
    if {$distance <= $spare_radius_max} {
      lappend reached $index $distance
    }
    incr index
  }
  lappend near $reached
}

# greedy cover at the planned radius; where the budget of clusters can't
# reach every bin, the radius grows by 0.5 um until it can
set radius $spare_radius
while 1 {
  set cover {}
  foreach reached $near {
    set within {}
    foreach {bin_index distance} $reached {
      if {$distance <= $radius} {
        lappend within $bin_index
      }
    }
    lappend cover $within
  }
  set uncovered [lrepeat [llength $bins] 1]
  set left [llength $bins]
  set chosen {}
  while {$left > 0 && [llength $chosen] < $spare_clusters_max} {
    set best -1
    set best_gain 0
    set index 0
    foreach within $cover {
      set gain 0
      foreach bin_index $within {
        incr gain [lindex $uncovered $bin_index]
      }
      if {$gain > $best_gain} {
        set best $index
        set best_gain $gain
      }
      incr index
    }
    if {$best < 0} {
      break
    }
    foreach bin_index [lindex $cover $best] {
      lset uncovered $bin_index 0
    }
    incr left -$best_gain
    lappend chosen [lindex $candidates $best]
  }
  puts [format "spares: %d clusters reach all but %d of %d logic bins within %.1f um" \
    [llength $chosen] $left [llength $bins] $radius]
  if {$left == 0} {
    break
  }
  if {[llength $chosen] < $spare_clusters_max} {
    set index 0
    foreach point $bins {
      if {[lindex $uncovered $index]} {
        puts [format "spares: no site within %.1f um of the logic at (%.1f, %.1f)" $radius {*}$point]
      }
      incr index
    }
    break
  }
  set radius [expr {$radius + 0.5}]
  if {$radius > $spare_radius_max} {
    error "spares: $spare_clusters_max clusters reach no further than $spare_radius_max um"
  }
}

# each cluster then moves, within 12 um, to the site that brings its
# farthest bin nearest; a bin keeps the nearest cluster
proc spare_farthest {bins chosen} {
  set worst 0.0
  set owner {}
  foreach point $bins {
    lassign $point bx by
    set nearest 1e9
    set index 0
    set best 0
    foreach site $chosen {
      set distance [expr {abs($bx - [lindex $site 3]) + abs($by - [lindex $site 4])}]
      if {$distance < $nearest} {
        set nearest $distance
        set best $index
      }
      incr index
    }
    lappend owner $best
    set worst [expr {max($worst, $nearest)}]
  }
  return [list $worst $owner]
}
for {set round 0} {$round < 3} {incr round} {
  lassign [spare_farthest $bins $chosen] worst owner
  puts [format "spares: round %d, farthest logic bin %.1f um from its cluster" $round $worst]
  set moved 0
  for {set cluster 0} {$cluster < [llength $chosen]} {incr cluster} {
    set own {}
    foreach point $bins bin_owner $owner {
      if {$bin_owner == $cluster} {
        lappend own $point
      }
    }
    set site [lindex $chosen $cluster]
    set best_site $site
    set best_reach 1e9
    foreach candidate [concat [list $site] $candidates] {
      if {abs([lindex $candidate 3] - [lindex $site 3]) + abs([lindex $candidate 4] - [lindex $site 4]) > 12.0} {
        continue
      }
      set reach 0.0
      foreach point $own {
        set reach [expr {max($reach, abs([lindex $point 0] - [lindex $candidate 3]) + abs([lindex $point 1] - [lindex $candidate 4]))}]
        if {$reach >= $best_reach} {
          break
        }
      }
      if {$reach < $best_reach} {
        set best_reach $reach
        set best_site $candidate
      }
    }
    if {$best_site ne $site && [lsearch -exact $chosen $best_site] < 0} {
      lset chosen $cluster $best_site
      incr moved
    }
  }
  if {!$moved} {
    break
  }
}
puts [format "spares: %d clusters, farthest logic bin %.1f um from its cluster" \
  [llength $chosen] [lindex [spare_farthest $bins $chosen] 0]]

# clusters in order of their sites, tied low, outputs open
set chosen [lsort -real -index 4 [lsort -real -index 3 $chosen]]
set cluster 0
foreach site $chosen {
  lassign $site x0 y0 orients - - height
  set tie_net [odb::dbNet_create $spare_block [format "spare_c%02d_lo" $cluster]]
  set names [spare_names $cluster $spare_mix_entries]
  set insts {}
  foreach row_names $cluster_rows row {0 1} {
    set x $x0
    set y [expr {$y0 + $row * $height}]
    foreach template $row_names {
      set name [string map [list spare_c00_ [format "spare_c%02d_" $cluster]] $template]
      set master [[ord::get_db] findMaster [lindex [lsearch -inline -index 0 $names $name] 1]]
      set inst [odb::dbInst_create $spare_block $master $name]
      $inst setOrient [lindex $orients $row]
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      incr x [$master getWidth]
      lappend insts $inst
    }
  }
  # a cluster inside a placement region joins its group, since the legalizer
  # keeps every other cell out of the region
  foreach group [$spare_block getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} {
      continue
    }
    foreach box [$region getBoundaries] {
      if {[$box xMin] <= $x0 && $x0 + $cluster_width <= [$box xMax] && [$box yMin] <= $y0 && $y0 + 2 * $height <= [$box yMax]} {
        foreach inst $insts {
          $group addInst $inst
        }
        puts [format "spares: cluster %02d joins group %s" $cluster [$group getName]]
        break
      }
    }
  }
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$mterm getIoType] eq "INPUT"} {
        $iterm connect $tie_net
      } elseif {[string match *_tie [$inst getName]] && [$mterm getIoType] eq "OUTPUT"} {
        $iterm connect $tie_net
      }
    }
    # the tree builder stops at a flop that it may not touch, so the spare
    # flops are held only once the tree is built
    if {![string match *_dff_* [$inst getName]]} {
      $inst setDoNotTouch 1
    }
  }
  $tie_net setDoNotTouch 1
  incr cluster
}
global_connect
