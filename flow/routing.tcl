# markers in a report of the router; a report that the router writes on every
# run must exist, and the congestion report, written only for overflow, may not
proc markers {file {required 1}} {
  set count 0
  if {![file exists $file]} {
    if {$required} {
      error "no report $file"
    }
    return 0
  }
  set report [open $file]
  foreach line [split [read $report] "\n"] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr count
    }
  }
  close $report
  return $count
}

# detailed route and antenna check; any violation left stops the stage
proc detailed_route_checked {out args} {
  file delete $out/route_drc.rpt
  detailed_route -output_drc $out/route_drc.rpt {*}$args
  check_antennas -report_file $out/antenna.rpt
  set violations [markers $out/route_drc.rpt]
  puts "route: $violations violations left"
  if {$violations} {
    error "detailed route left $violations violations, see $out/route_drc.rpt"
  }
}
