source $::env(FLOW_ROOT)/flow/mte_top/targets.tcl

set design [ord::get_db_block]
set dbu [$design getDbUnitsPerMicron]

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

# the outline was derived for one partition size; a new abstract needs a new derivation
set partition [[ord::get_db] findMaster mte_channel]
set partition_width [microns [$partition getWidth]]
set partition_height [microns [$partition getHeight]]
lassign $target(partition_size) planned_width planned_height
if {abs($partition_width - $planned_width) > 0.0005 || abs($partition_height - $planned_height) > 0.0005} {
  error "floorplan: mte_channel is $partition_width x $partition_height um, the outline is derived for $planned_width x $planned_height"
}

# polygon die, with the core inset so that the rails along the notch stay inside
set inset $target(core_inset)
set die_width $target(die_width)
set die_height $target(die_height)
set notch_x $target(notch_x)
set notch_y $target(notch_y)
set core_outline [list \
  $inset $inset [expr {$die_width - $inset}] $inset \
  [expr {$die_width - $inset}] [expr {$notch_y - $inset}] \
  [expr {$notch_x - $inset}] [expr {$notch_y - $inset}] \
  [expr {$notch_x - $inset}] [expr {$die_height - $inset}] \
  $inset [expr {$die_height - $inset}]]
initialize_floorplan -site $site -die_area $target(outline) -core_area $core_outline
source $tracks_file

# partitions; place_macro snaps each copy, mirrored ones too, onto the tracks of its pins
foreach {name column row orient} $target(partitions) {
  place_macro -macro_name $name -orientation $orient \
    -location [list [lindex $target(columns) $column] [lindex $target(rows) $row]]
}

# keep-outs around the partitions, for the rows and for the placer
set halo $target(halo)
foreach inst [$design getInsts] {
  if {[[$inst getMaster] getName] ne "mte_channel"} {
    continue
  }
  set box [$inst getBBox]
  create_blockage -region [list \
    [expr {max([microns [$box xMin]] - $halo, 0)}] \
    [expr {max([microns [$box yMin]] - $halo, 0)}] \
    [expr {min([microns [$box xMax]] + $halo, $die_width)}] \
    [expr {min([microns [$box yMax]] + $halo, $die_height)}]]
}
tapcell -distance 25 \
  -tapcell_master $tap_cell \
  -endcap_master $tap_cell \
  -halo_width_x $halo -halo_width_y $halo

# pins on the notch edges, each the least M4 or M5 shape, standing off the edge.
# The router takes the notch for an obstruction, and a pin that touches it is a short
# and an end-of-line spacing fault that no wire mends; 0.072 um is the spacing to wide
# metal, which the notch counts as.
set pin_length 0.084
set notch_setback $target(notch_setback)
proc pin_on_notch {name edge along} {
  set middle [expr {$::notch_setback + $::pin_length / 2}]
  if {$edge eq "notch_south"} {
    place_pin -pin_name $name -layer M5 -pin_size [list 0.024 $::pin_length] \
      -location [list $along [expr {$::notch_y - $middle}]]
  } else {
    place_pin -pin_name $name -layer M4 -pin_size [list $::pin_length 0.024] \
      -location [list [expr {$::notch_x - $middle}] $along]
  }
}

proc channel_pin {channel name} {
  regsub {\[\d+\]$} $name {} port
  if {$port eq "replay_data"} {
    regexp {\[(\d+)\]$} $name -> bit
    return "replay_data\[[expr {$bit - 20 * $channel}]\]"
  }
  return $port
}

proc pin_center {inst pin} {
  set box [[[[ord::get_db_block] findInst $inst] findITerm $pin] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# nearest M5 track, as the kit's tracks file lays them
proc on_track {x} {
  return [expr {0.012 + 0.048 * round(($x - 0.012) / 0.048)}]
}

# clock at the inner corner
pin_on_notch clk notch_south [on_track [expr {$notch_x + 1.0}]]

# channels 2 and 3 sit under the south edge of the notch, so each replay pin
# stands straight above the partition pin that it feeds
foreach channel {2 3} {
  foreach name [replay_ports $channel] {
    lassign [pin_center u_channel_$channel [channel_pin $channel $name]] x
    pin_on_notch $name notch_south $x
  }
}

# channels 0 and 1 arrive along the channel under the west leg, so their pins
# stand next to the corner, east of the clock
set along [on_track [expr {$notch_x + 2.0}]]
foreach channel {0 1} {
  set along [on_track [expr {$along + 4 * $target(pin_step)}]]
  foreach name [replay_ports $channel] {
    pin_on_notch $name notch_south $along
    set along [expr {$along + $target(pin_step)}]
  }
}

# channels 4 to 7 meet the west edge of the notch at the mouth of the channel
# between the upper rows: 4 and 5 below its middle, 7 and 6 above
set mouth [expr {([lindex $target(rows) 1] + $partition_height + [lindex $target(rows) 2]) / 2.0}]
set group [expr {24 * $target(pin_step)}]
set gap [expr {4 * $target(pin_step)}]
set m4_pitch 0.048
foreach channel {4 5 7 6} first [list \
    [expr {$mouth - 2 * $group - 1.5 * $gap}] \
    [expr {$mouth - $group - 0.5 * $gap}] \
    [expr {$mouth + 0.5 * $gap}] \
    [expr {$mouth + $group + 1.5 * $gap}]] {
  set along [expr {0.012 + $m4_pitch * round(($first - 0.012) / $m4_pitch)}]
  foreach name [replay_ports $channel] {
    pin_on_notch $name notch_west $along
    set along [expr {$along + $target(pin_step)}]
  }
}

# ring, trigger, reset and scan pins on the south edge, centred under the hub
set hub_middle [expr {[lindex $target(columns) 1] + $partition_width + $target(hub_width) / 2.0}]
set south_pins {}
foreach pattern $target(pins,south) {
  foreach port [get_ports $pattern] {
    lappend south_pins [get_full_name $port]
  }
}
set half_span [expr {[llength $south_pins] * $target(south_pin_step) / 2.0}]
set_io_pin_constraint -pin_names $south_pins \
  -region bottom:[format %.3f [expr {$hub_middle - $half_span}]]-[format %.3f [expr {$hub_middle + $half_span}]]
place_pins -hor_layers M4 -ver_layers M5 -min_distance $target(pin_step)

source $::env(FLOW_ROOT)/flow/mte_top/pdn.tcl
source $::env(FLOW_ROOT)/flow/scan_swap.tcl

# areas
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
foreach inst [$design getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getName] eq $tap_cell} {
    set tap_area [expr {$tap_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($die_width - 2 * $inset) * ($die_height - 2 * $inset) - ($die_width - $notch_x) * ($die_height - $notch_y)}]
puts [format "floorplan: die %.3f x %.3f um, notch from (%.3f, %.3f), core %.1f um2" $die_width $die_height $notch_x $notch_y $core_area]
puts [format "floorplan: cells %.1f um2, taps %.1f um2, partitions %.1f um2, utilization %.1f%%" \
  $cell_area $tap_area $macro_area [expr {100 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
