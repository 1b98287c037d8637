source $::env(FLOW_ROOT)/flow/mte_channel/targets.tcl

proc instances_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc master_size {master} {
  set cell [[ord::get_db] findMaster $master]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$cell getWidth]) / $dbu}] [expr {double([$cell getHeight]) / $dbu}]]
}

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return [lsort -dictionary $names]
}

# die and core
set width  $target(die_width)
set height $target(die_height)
set margin $target(core_margin)
initialize_floorplan -site $site \
  -die_area [list 0 0 $width $height] \
  -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
source $tracks_file

# mask rams: two mirrored pairs on the south edge, pins facing the bank columns
set core_left   $margin
set core_right  [expr {$width - $margin}]
set core_bottom $margin
set middle      [expr {round($width / 2.0 / 0.054) * 0.054}]  ;# on the site grid
set mask_rams   [instances_of fakeram_256x128]
lassign [master_size fakeram_256x128] mask_width mask_height
set mask_x [list $core_left \
                 [expr {$middle - $mask_width}] \
                 $middle \
                 [expr {$core_right - $mask_width}]]
foreach ram $mask_rams x $mask_x orient {MY R0 MY R0} {
  place_macro -macro_name $ram -location [list $x $core_bottom] -orientation $orient -exact
}

# count rams: the same pattern above the spine, around the two counter columns
set count_rams   [instances_of fakeregfile_64x64]
lassign [master_size fakeregfile_64x64] count_width
set column       $target(counter_column)
set count_bottom [expr {$core_bottom + $mask_height + $target(count_ram_gap)}]
set count_x [list [expr {$middle - 2 * $count_width - $column}] \
                  [expr {$middle - $count_width}] \
                  $middle \
                  [expr {$middle + $count_width + $column}]]
foreach ram $count_rams x $count_x orient {MY R0 MY R0} {
  place_macro -macro_name $ram -location [list $x $count_bottom] -orientation $orient -exact
}

# keep-outs: no rows within the halo, and a placement blockage over it for the placer
set halo $target(halo)
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach ram [concat $mask_rams $count_rams] {
  set inst [[ord::get_db_block] findInst $ram]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  create_blockage -region [list \
    [expr {max(double([$box xMin]) / $dbu - $halo, 0)}] \
    [expr {max(double([$box yMin]) / $dbu - $halo, 0)}] \
    [expr {min(double([$box xMax]) / $dbu + $halo, $width)}] \
    [expr {min(double([$box yMax]) / $dbu + $halo, $height)}]]
}
tapcell -distance 25 \
  -tapcell_master $tap_cell \
  -endcap_master $tap_cell \
  -halo_width_x $halo -halo_width_y $halo

# size against the target: cells grow by a fifth through scan, repair and the tree
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getName] eq $tap_cell} {
    set tap_area [expr {$tap_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($width - 2 * $margin) * ($height - 2 * $margin)}]
puts [format "floorplan: cells %.1f um2, taps %.1f um2, macros %.1f um2, core %.1f um2, expected utilization %.1f%%" \
  $cell_area $tap_area $macro_area $core_area [expr {100 * (1.2 * $cell_area + $tap_area + $macro_area) / $core_area}]]

# pins on tracks, eight tracks apart, in bus order
proc place_row {names layer edge first step} {
  set position $first
  foreach name $names {
    switch $edge {
      north { place_pin -pin_name $name -layer $layer -location [list $position $::height] -force_to_die_boundary }
      west  { place_pin -pin_name $name -layer $layer -location [list 0 $position] -force_to_die_boundary }
      east  { place_pin -pin_name $name -layer $layer -location [list $::width $position] -force_to_die_boundary }
    }
    set position [expr {$position + $step}]
  }
  return $position
}
set pin_step 0.384

# interface on the north edge around the clock, replay west of it and hits east
set replay [concat [port_names {replay_data*}] [port_names {replay_first replay_last replay_valid replay_ready}]]
set hits   [concat [port_names {hit_valid}] [port_names {hit_mask*}]]
set clock_x [expr {$middle + 0.012}]
place_row {clk} M5 north $clock_x $pin_step
place_row [port_names {core_rst_n scan_en}] M5 north [expr {$clock_x - 2 * $pin_step}] $pin_step
place_row [port_names {scan_in[0] scan_out[0]}] M5 north [expr {$clock_x + $pin_step}] $pin_step
place_row $replay M5 north [expr {$clock_x - (4 + [llength $replay]) * $pin_step}] $pin_step
place_row $hits M5 north [expr {$clock_x + 4 * $pin_step}] $pin_step

# ring flits straight across, so that a flit crosses between partitions on one track
set ring_base [expr {$count_bottom + 2.16 + 0.012}]
set ring_top [place_row [port_names {ring_in_*}] M4 west $ring_base $pin_step]
place_row [port_names {ring_out_*}] M4 east $ring_base $pin_step
place_row [port_names {ring_clk ring_rst_n scan_in[1]}] M4 west [expr {$ring_top + 4 * $pin_step}] $pin_step
place_row [port_names {scan_out[1]}] M4 east [expr {$ring_top + 6 * $pin_step}] $pin_step

source $::env(FLOW_ROOT)/flow/mte_channel/pdn.tcl
source $::env(FLOW_ROOT)/flow/scan_swap.tcl
