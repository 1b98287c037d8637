# outline, derived in doc/floorplan.rst
set target(die_width)   157.248
set target(die_height)  138.240
set target(core_margin) 2.160

# utilization of cells, taps and macros over the core, in percent
set target(utilization)     53.0
set target(utilization_min) 50.0
set target(utilization_max) 56.0

# macros
set target(macro_count)    {fakeram_256x128 4 fakeregfile_64x64 4}
set target(macro_orients)  {R0 MX MY R180}
set target(halo)           2.160
set target(counter_column) 19.440
set target(count_ram_gap)  8.640

# pin sides in R0
set target(pins,north) {clk core_rst_n replay_* hit_* scan_en scan_in[0] scan_out[0]}
set target(pins,west)  {ring_clk ring_rst_n ring_in_* scan_in[1]}
set target(pins,east)  {ring_out_* scan_out[1]}

# layers
set target(signal_layers) {M1 M6}
set target(clock_layers)  {M5 M6}
set target(supply_layer)  M6

# scan chains: port index and clock
set target(chains) {0 clk 1 ring_clk}

# spare clusters: reach from any logic cell, the budget of clusters, and the
# planned cover of every row
set target(spare_reach)        20.0
set target(spare_radius)       16.5
set target(spare_clusters_max) 49
set target(spare_cover)        rows
