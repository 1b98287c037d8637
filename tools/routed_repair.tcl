# repair on the extracted wires of the routed layout, by a command of the
# router's own: each round is routed and extracted again, and a round that
# loses is undone. Expects eco_setup_margin, eco_hold_margin and eco_top_layer.
repair_routed_timing \
  -setup_margin $eco_setup_margin \
  -hold_margin $eco_hold_margin \
  -extract_args [list -ext_model_file $extraction_rules] \
  -route_args [list -bottom_routing_layer M2 -top_routing_layer $eco_top_layer]
