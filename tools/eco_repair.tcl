# REPAIR OPTIONS OF THE ECO STAGES
# By default the repair also moves cells for shorter wires, places a crowded die again, rebuilds
# cones of logic and trims the clock tree. None of that may touch the cells of release 1.0, so it
# is all turned off, and hold repair pads only the ends that miss.
set eco_setup_options {-skip_cell_moves -skip_remap -skip_gate_cloning -skip_buffer_removal -skip_last_gasp
    -skip_placing_again -match_cell_footprint}
set eco_hold_options {-hold_missed_only -skip_cell_moves -skip_placing_again -match_cell_footprint}
