# synthesis
set design jewelry_cfm
# the functional period in ps that the flow closes at (1.125 GHz), read by
# the functional constraints
set func_period 888
set vt_flavors {LVT RVT SLVT}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_*}
set scan_flop_map {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
}

# floorplan
set core_utilization 0.52
set core_aspect 1.8
set lag_channel_width 30.24
set compound_gap_share 0.4
set macro_halo {2.16 1.08}
set macro_orientations {R0 MY}
set compound_stack_gap 0.048
set tap_distance 25
set pin_layer M5
set pin_order_file constraints/pin_order.txt
set in_pin_span {0.02 0.32}
set out_pin_span {0.40 0.98}
set south_pin_pitch 1.44

# power grid
set rail_pitch 0.54
set supply_pin_layer M9

# placement
set place_density 0.62
set scan_chains 8
set scan_out_gate_master AND2x2_ASAP7_75t_L
set tie_cells {TIELOx1_ASAP7_75t_L/L TIEHIx1_ASAP7_75t_L/H}
set tie_separation 1.0

# clock tree and hold repair
set clock_leaf_slew 55
set clock_late_limit 20
set clock_early_limit 8
set clock_delay_rounds 4
set clock_delay_buffer BUFx4_ASAP7_75t_L
set hold_margin 5
set route_hold_margin 10
set port_hold_margin 10
set eco_hold_margin 5

# routing layers
set signal_layers {M2 M7}
set clock_layers {M4 M7}
set supply_only_layers {M8 M9}
