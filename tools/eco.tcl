# ECO hooks of the layout tool

# Repair setup and hold on extracted wires, routing and extracting after each round.
# Hold repair pads only the ends that miss the hold margin, and aims them hold_target
# past it, so that ends which already meet it keep their cells.
proc repair_on_routes_missed_hold {setup_margin hold_margin hold_target extract_args route_args design_args} {
  repair_routed_timing \
    -setup_margin $setup_margin \
    -hold_margin $hold_margin \
    -extract_args $extract_args \
    -design_args $design_args \
    -route_args $route_args \
    -hold_args [list -hold_beyond $hold_target]
}
