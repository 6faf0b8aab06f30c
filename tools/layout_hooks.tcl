# Settings of laypnr's own, called by the layout steps

proc before_placement {} {
    # Registers keep their names and cells their cones, so that the netlist stays provable against the RTL.
    set_opt_config -copy_registers off -keep_reset_gates 1 -keep_cones 1
    set_effort normal
}
