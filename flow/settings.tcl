# floorplan
set utilization 0.52
# outline fixed at RTL freeze (die width and height in um); the floorplan stage still derives the
# outline from the netlist and prints it beside the frozen one
set frozen_die {90.45 135.54}
set aspect_ratio 1.5
set macro_halo 2.0
set stripe_gap 6.0
set tap_distance 20
set column_step 12.288

# power grid
set strap_pitch 6.144
set strap_width 0.544

# routing
set signal_layers M2-M7
set reserved_track_period 3

# scan
set scan_chains 8
