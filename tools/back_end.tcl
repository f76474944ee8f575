# Back-end hooks of the layout tool

# Bound the skew of the tree, which the tree builder otherwise spends on timing, and
# which would move the mean that the skew schedule counts from. Build it of buffers.
set clock_tree_options {-max_skew 50 -no_inverters}

# Keep the parasitics of nets that still carry router markers, which extraction
# otherwise refuses, so that timing and views come out while the layout is mended.
set extract_options {-allow_connection_faults}

# Keep nets on a range of routing layers
proc keep_nets_on_layers {nets layers} {
  set_net_routing -layers $layers $nets
}

proc report_kept_layers {} {
  report_net_routing -violators
}

# Repair setup and hold on extracted wires, routing and extracting after each round
proc repair_on_routes {setup_margin hold_margin extract_args route_args {design_args {}}} {
  repair_routed_timing \
    -setup_margin $setup_margin \
    -hold_margin $hold_margin \
    -extract_args $extract_args \
    -design_args $design_args \
    -route_args $route_args
}
