# repair on the extracted wires of the routed layout, by a command of the
# router's own: each round is routed and extracted again, and a round that
# loses is undone. Expects eco_setup_margin, eco_hold_margin and eco_top_layer.
# Hold repair pads only the ends under the margin: by default it pads ends that
# meet it narrowly too, 759 buffers in the partition for two ends under it.
repair_routed_timing \
  -setup_margin $eco_setup_margin \
  -hold_margin $eco_hold_margin \
  -hold_args [list -hold_missed_only] \
  -extract_args [list -ext_model_file $extraction_rules] \
  -route_args [list -bottom_routing_layer M2 -top_routing_layer $eco_top_layer]
