add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and the M5 and M6 mesh of the top's own cells, in the channels and the hub
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 2.040 -pitch 4.320 -offset 1.080
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 1.872 -pitch 4.320 -offset 1.080

# M7 pairs every 10.8 um, and M8 and M9 at their widest, every 3 um, under the bumps
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.800 -offset 2.000
add_pdn_stripe -grid core -layer M8 -width 2.000 -spacing 1.000 -pitch 6.000 -offset 1.000
add_pdn_stripe -grid core -layer M9 -width 2.000 -spacing 1.000 -pitch 6.000 -offset 1.000

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# the default via arrays from M6 up break the cut spacing of the design rules
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# partitions: M7 pairs at the core's pitch on either side of a bundle over the middle.
# The drop analysis feeds a block's current in at the middle of each supply strap, so
# the bundle takes it straight up; the side pairs feed the straps along their length.
define_pdn_grid -name partitions -macro -cells mte_channel -voltage_domains CORE
set partition_width [expr {double([[[ord::get_db] findMaster mte_channel] getWidth]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
set side_pairs 6
set side_offset 2.000
set bundle_pairs 7
set bundle_pitch 1.300
add_pdn_stripe -grid partitions -layer M7 -width 0.544 -spacing 4.856 -pitch 10.800 \
  -offset $side_offset -number_of_straps $side_pairs
add_pdn_stripe -grid partitions -layer M7 -width 0.544 -spacing 4.856 -pitch 10.800 \
  -offset [expr {$partition_width - $side_offset - ($side_pairs - 1) * 10.800 - 5.944}] -number_of_straps $side_pairs
add_pdn_stripe -grid partitions -layer M7 -width 0.544 -spacing 0.106 -pitch $bundle_pitch \
  -offset [expr {($partition_width - $bundle_pairs * $bundle_pitch) / 2.0}] -number_of_straps $bundle_pairs
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid partitions -layers {M7 M8} -cut_pitch 0.078

pdngen

# bumps: a pad on each rail every bump_pitch, wholly inside the L; the drop analysis is fed
# where the pad's M9 straps cross the M8 straps of its net, which lists every bump as the
# several points that the pad covers
proc strap_shapes {net layer} {
  set shapes {}
  foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $layer} {
        lappend shapes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $::dbu}}]
      }
    }
  }
  return $shapes
}

set bumps [open $::env(FLOW_OUT)/bumps.toml w]
set half [expr {$target(bump_pad) / 2.0}]
foreach net {VDD VSS} {
  set rows {}
  foreach shape [strap_shapes $net M8] {
    lappend rows [expr {([lindex $shape 1] + [lindex $shape 3]) / 2.0}]
  }
  set rows [lsort -real -unique $rows]
  set columns [strap_shapes $net M9]
  set points {}
  set pads 0
  lassign $target(bump_origin,$net) first_x first_y
  for {set x $first_x} {$x + $half <= $target(die_width)} {set x [expr {$x + $target(bump_pitch)}]} {
    for {set y $first_y} {$y + $half <= $target(die_height)} {set y [expr {$y + $target(bump_pitch)}]} {
      if {$x + $half > $target(notch_x) && $y + $half > $target(notch_y)} {
        continue
      }
      incr pads
      foreach column $columns {
        lassign $column left bottom right top
        if {$left < $x - $half || $right > $x + $half || $bottom > $y - $half || $top < $y + $half} {
          continue
        }
        foreach row $rows {
          if {abs($row - $y) <= $half - 1.0} {
            lappend points [format {["M9", %.3f, %.3f]} [expr {($left + $right) / 2.0}] $row]
          }
        }
      }
    }
  }
  puts $bumps "sources.$net = \[\n  [join $points ",\n  "],\n\]"
  puts [format "bumps: %s, %d pads, %d source points" $net $pads [llength $points]]
}
close $bumps
