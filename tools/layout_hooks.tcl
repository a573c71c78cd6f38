# Layout tool hooks

# Count opens, shorts and dangling wires with the place-and-route tool's own wiring check
proc wiring_faults {} {
    return [check_wiring]
}

# Repair hold only at the ends that miss the margin
# The tool's hold repair otherwise also pads every end that meets hold narrowly, against crosstalk, which
# sign-off does not model. On the routed block that took 880 buffers for ends that already kept 9 ps.
proc repair_hold_missed {margin} {
    repair_timing -hold -hold_margin $margin -hold_missed_only
}

# Repair setup without moving any cell that is there already
# The tool's setup repair also moves cells along late paths and retunes the clock tree for small misses, which
# an ECO on a released layout must not do.
proc repair_setup_in_place {margin} {
    repair_timing -setup -setup_margin $margin -skip_cell_moves -skip_last_gasp -skip_placing_again
}

# Time each input of a gate on its own
# The tool times inputs of one gate that carry the same signal as switching together, which sign-off does not.
# Where one input port reaches several pins of a gate, that made its setup and hold in the timing views up to
# 13 ps wider than sign-off's.
proc time_inputs_alone {} {
    set_joint_inputs 0
}

# Repair setup to a margin and give the slack beyond it to power and area
# The tool's setup repair then also sizes cells down on paths with slack, and up where that costs less elsewhere,
# keeping each cell's Vt. The setting is stored in the design, so it is taken off again at once.
proc repair_setup_for_power {margin} {
    set_opt_config -spend_slack 1
    repair_timing -setup -setup_margin $margin -skip_vt_swap
    set_opt_config -spend_slack 0
}

# Read a dump of the design's nets alone, and give each net's signal to every pin on it
# The dump leaves out the cells' own scopes, so the pins take their activity from the net they sit on.
proc read_net_dump {scope dump} {
    read_vcd -scope $scope -nets $dump
}
