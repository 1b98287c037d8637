set root [file normalize $::env(FLOW_ROOT)]
set block $::env(FLOW_BLOCK)
set layout [file normalize $::env(TARGET_LAYOUT)]
source $root/flow/$block/setup.tcl
source $root/flow/$block/targets.tcl

read_lef $tech_lef
foreach file [concat $cell_lefs $macro_lefs] {
    read_lef $file
}
read_def $layout
set design [ord::get_db_block]
set dbu [$design getDbUnitsPerMicron]
puts "targets of $block on $layout"

set failures 0
proc verdict {ok text} {
    if {$ok} {
        puts "PASS  $text"
    } else {
        puts "FAIL  $text"
        incr ::failures
    }
}

# instances by kind; fill and decap are left out of every figure
set logic 0
set slvt 0
set taps 0
set cell_area 0.0
set macro_area 0.0
set spare_area 0.0
foreach inst [$design getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[regexp {^(FILLER|DECAP)} $name]} {
        continue
    }
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[string match spare_c* [$inst getName]]} {
        set spare_area [expr {$spare_area + $area}]
    }
    if {[regexp {^TAPCELL} $name]} {
        incr taps
    } else {
        incr logic
        if {[string match *_SL $name]} {
            incr slvt
        }
    }
}

# placed cells against the limit, which is twice the estimate; taps,
# fill and decap carry no logic and are left out, as in the estimate
set limits [open $root/signoff/$block.limits.toml]
regexp -line {^cells\s*=\s*(\d+)} [read $limits] -> cells_limit
close $limits
set estimate [expr {$cells_limit / 2}]
verdict [expr {$logic <= $cells_limit}] [format "placed cells %d, limit %d" $logic $cells_limit]
puts [format "NOTE  placed cells %d are %.0f%% of the estimate %d, beside %d taps" $logic [expr {100.0 * $logic / $estimate}] $estimate $taps]

# threshold mix of the logic cells
set share [expr {$logic > 0 ? 100.0 * $slvt / $logic : 100.0}]
verdict [expr {$logic > 0 && $share <= 32.0}] [format "SLVT on %d of %d cells, %.1f%%, at most 32%%" $slvt $logic $share]

# utilization of a partition, on its routed layout only
if {$block eq "mte_channel"} {
    set routed 0
    foreach net [$design getNets] {
        if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
            set routed 1
            break
        }
    }
    set core [$design getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    set utilization [expr {100.0 * ($cell_area - $spare_area + $macro_area) / $core_area}]
    verdict [expr {$routed && $utilization <= 53.0}] \
        [format "utilization %.1f%% without spares (cells and taps %.0f, macros %.0f, core %.0f um2), at most 53%%%s" \
            $utilization [expr {$cell_area - $spare_area}] $macro_area $core_area [expr {$routed ? "" : ", but the layout is not routed"}]]
    set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
    verdict [expr {$routed && $utilization <= 54.0}] \
        [format "utilization %.1f%% with %.1f um2 of spares, at most 54%%%s" \
            $utilization $spare_area [expr {$routed ? "" : ", but the layout is not routed"}]]
}

# plain channels between neighbouring partitions; the hub is the one wider gap of the grid
if {$block eq "mte_top"} {
    lassign $target(partition_size) width height
    set grid {}
    foreach {name column row orient} $target(partitions) {
        set inst [$design findInst $name]
        if {$inst eq "NULL"} {
            verdict 0 "partition $name is missing"
            continue
        }
        dict set grid $column,$row $inst
    }
    dict for {key inst} $grid {
        lassign [split $key ,] column row
        foreach {next_column next_row axis} [list [expr {$column + 1}] $row x $column [expr {$row + 1}] y] {
            if {![dict exists $grid $next_column,$next_row]} {
                continue
            }
            if {$axis eq "x"} {
                set planned [expr {[lindex $target(columns) $next_column] - [lindex $target(columns) $column] - $width}]
                set gap [expr {double([[[dict get $grid $next_column,$next_row] getBBox] xMin] - [[$inst getBBox] xMax]) / $dbu}]
            } else {
                set planned [expr {[lindex $target(rows) $next_row] - [lindex $target(rows) $row] - $height}]
                set gap [expr {double([[[dict get $grid $next_column,$next_row] getBBox] yMin] - [[$inst getBBox] yMax]) / $dbu}]
            }
            set pair "[$inst getName] and [[dict get $grid $next_column,$next_row] getName]"
            if {$planned > $target(hub_width) - 0.001} {
                puts [format "NOTE  hub between %s, %.3f um, not a channel" $pair $gap]
                continue
            }
            verdict [expr {$gap > 0 && $gap <= 12.0}] [format "channel between %s, %.3f um, at most 12 um" $pair $gap]
        }
    }
}

if {$failures > 0} {
    puts "targets: $failures failed"
    exit 1
}
puts "targets: passed"
