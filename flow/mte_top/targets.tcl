# partition abstract that the outline is derived from, in doc/floorplan_top.rst
set target(partition_size) {157.248 138.240}

# edge margins, channels and hub, in um on the site and row grid
set target(margin_x)    5.994
set target(margin_y)    5.940
set target(channel_x)   11.988
set target(channel_y)   11.880
set target(hub_width)   36.072
set target(core_inset)  0.540

# partitions by column and row of the L, with orientation
set target(partitions) {
  u_channel_0 0 0 MY
  u_channel_1 1 0 MY
  u_channel_2 2 0 R0
  u_channel_3 3 0 R0
  u_channel_4 0 1 R0
  u_channel_5 1 1 R0
  u_channel_6 0 2 R180
  u_channel_7 1 2 R180
}

# derived outline
lassign $target(partition_size) partition_width partition_height
set target(columns) [list \
  $target(margin_x) \
  [expr {$target(margin_x) + $partition_width + $target(channel_x)}] \
  [expr {$target(margin_x) + 2 * $partition_width + $target(channel_x) + $target(hub_width)}] \
  [expr {$target(margin_x) + 3 * $partition_width + 2 * $target(channel_x) + $target(hub_width)}]]
set target(rows) [list \
  $target(margin_y) \
  [expr {$target(margin_y) + $partition_height + $target(channel_y)}] \
  [expr {$target(margin_y) + 2 * $partition_height + 2 * $target(channel_y)}]]
set target(die_width)  [expr {[lindex $target(columns) 3] + $partition_width + $target(margin_x)}]
set target(die_height) [expr {[lindex $target(rows) 2] + $partition_height + $target(margin_y)}]
set target(notch_x)    [expr {[lindex $target(columns) 1] + $partition_width + $target(channel_x)}]
set target(notch_y)    [lindex $target(rows) 1]
# pins stand this far off the notch edges, the spacing to wide metal
set target(notch_setback) 0.072
set target(outline) [list \
  0 0 $target(die_width) 0 $target(die_width) $target(notch_y) \
  $target(notch_x) $target(notch_y) $target(notch_x) $target(die_height) 0 $target(die_height)]

# macros and keep-outs
set target(macro_count)   {mte_channel 8}
set target(macro_orients) {R0 MX MY R180}
set target(halo)          0.540

# placement density
set target(density) 0.40

# utilization of cells, taps and partitions over the core polygon, in percent
set target(utilization)     84.0
set target(utilization_min) 82.0
set target(utilization_max) 88.0

# pin sides; the notch edges are the inner edges of the L
proc replay_ports {channels} {
  set names {}
  foreach k $channels {
    lappend names "replay_valid\[$k\]" "replay_first\[$k\]" "replay_last\[$k\]" "replay_ready\[$k\]"
    for {set bit [expr {20 * $k}]} {$bit < 20 * $k + 20} {incr bit} {
      lappend names "replay_data\[$bit\]"
    }
  }
  return $names
}
set target(pins,notch_south) [concat clk [replay_ports {0 1 2 3}]]
set target(pins,notch_west)  [replay_ports {4 5 6 7}]
set target(pins,south) {
  ring_clk core_rst_n ring_rst_n ring_req_* ring_rsp_* trig_hit* trig_fail scan_en scan_in* scan_out*
}
set target(pin_step)       0.384
set target(south_pin_step) 0.768

# layers
set target(signal_layers) {M1 M7}
set target(clock_layers)  {M6 M7}
set target(supply_layer)  M9

# bumps on each rail, 40 um apart, a 16 um pad each
set target(bump_pitch) 40.0
set target(bump_pad)   16.0
set target(bump_origin,VDD) {20.0 20.0}
set target(bump_origin,VSS) {40.0 40.0}

# the top's own chains; the partitions' chains pass straight through
set target(chains) {16 clk 17 ring_clk}

# spare clusters: reach from any logic cell and the budget of clusters, which
# 2% of the top's cell area bounds
set target(spare_reach)        30.0
set target(spare_radius)       26.0
set target(spare_clusters_max) 39
set target(spare_cover)        logic
