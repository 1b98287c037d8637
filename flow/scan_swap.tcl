# SDFH has only QN, so a flop with Q gets its twin and an inverter back to
# its Q net. SI stays open until the chains are stitched after placement.

set design [ord::get_db_block]
set scan_enable [[$design findBTerm scan_en] getNet]

proc scan_twin {master} {
  if {[regexp {^DFF([HL])QNx(\d)_(ASAP7_75t_\w+)$} $master -> edge drive vt]} {
    return [list SDF${edge}x${drive}_$vt QN]
  }
  if {[regexp {^DFF([HL])Qx(\d)_(ASAP7_75t_\w+)$} $master -> edge drive vt]} {
    return [list SDF${edge}x${drive}_$vt Q]
  }
  return {}
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    return NULL
  }
  return [$iterm getNet]
}

proc attach {inst pin net} {
  if {$net ne "NULL"} {
    [$inst findITerm $pin] connect $net
  }
}

set swapped 0
set inverted 0
foreach inst [$design getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFFASR|DHL|DLL)} $master]} {
    error "scan swap: $master at [$inst getName] has no scan twin"
  }
  set twin [scan_twin $master]
  if {$twin eq ""} {
    continue
  }
  lassign $twin twin_name output
  set twin_master [[ord::get_db] findMaster $twin_name]
  if {$twin_master eq "NULL"} {
    error "scan swap: $twin_name is not in the libraries"
  }

  set name     [$inst getName]
  set clock    [pin_net $inst CLK]
  set data     [pin_net $inst D]
  set result   [pin_net $inst $output]
  set location [$inst getLocation]
  set status   [$inst getPlacementStatus]
  set orient   [$inst getOrient]
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $design $twin_master $name]
  attach $flop CLK $clock
  attach $flop D $data
  attach $flop SE $scan_enable
  if {$status ne "NONE"} {
    $flop setOrient $orient
    $flop setLocation {*}$location
    $flop setPlacementStatus $status
  }

  if {$output eq "QN"} {
    attach $flop QN $result
  } else {
    regexp {_(ASAP7_75t_\w+)$} $twin_name -> vt
    set inverter_master [[ord::get_db] findMaster INVx3_$vt]
    set inner [odb::dbNet_create $design ${name}_qn]
    attach $flop QN $inner
    set inverter [odb::dbInst_create $design $inverter_master ${name}_q]
    attach $inverter A $inner
    attach $inverter Y $result
    incr inverted
  }
  incr swapped
}

puts "scan swap: $swapped flip-flops, $inverted with an inverter to Q"
global_connect
