# Settings of laypnr's own, called by the layout steps

proc before_placement {} {
    # Registers keep their names and cells their cones, so that the netlist stays provable against the RTL.
    set_opt_config -copy_registers off -keep_reset_gates 1 -keep_cones 1
    set_effort normal
}

proc before_repair {} {
    set_opt_config -copy_registers off -keep_reset_gates 1 -keep_cones 1
    set_effort normal
}

# The router's own clean-up of the markers that detailed routing leaves
proc after_detailed_route {} {
    set left [finish_route]
    puts "Markers left after the clean-up: $left"
}
