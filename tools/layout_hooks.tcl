# Commands of the layout tool that OpenROAD lacks, under the names that the
# flow scripts use

# Extraction rules for every later extract_parasitics
proc use_extraction_rules {rules} {
  set_extraction_rules_file $rules
}

# Setup, hold and design-rule repair on the routed wires, with incremental
# routing of what it changes
proc repair_on_routed_wires {args} {
  repair_routed_timing {*}$args
}

# Layers (and lengths) that the router must keep each given net to
proc keep_nets_on_layers {args} {
  set_net_routing {*}$args
}

# Detailed route with the given nets routed first, giving way last
proc detailed_route_nets_first {nets args} {
  detailed_route {*}$args -first_nets $nets
}

# Hold repair that pads only the ends under the margin: the router's repair
# otherwise also keeps slack in hand past the margin at ends that meet it
proc repair_hold_at_margin {margin} {
  repair_timing -hold -hold_margin $margin -hold_missed_only
}

# Repair on the routed wires, with hold padded only at ends under the margin
proc repair_on_routed_wires_at_margin {args} {
  repair_routed_timing {*}$args -hold_args {-hold_missed_only}
}

# Setup margin on the paths that start at the given cells or pins, in the
# layout's own timing only
proc setup_margin_from {objects margin} {
  set_path_margin -setup -from $objects $margin
}
