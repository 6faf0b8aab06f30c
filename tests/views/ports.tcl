# Worst setup and hold slack of every port, for the check of dhe's timing models

# One line a port and check: direction, port, setup or hold, slack in ps or "none" where no path is timed
proc write_port_slacks {file} {
    set out [open $file w]
    foreach {direction ports option} [list in [all_inputs] -from out [all_outputs] -to] {
        foreach port [lsort [lmap port $ports { get_full_name $port }]] {
            foreach {check delay} {setup max hold min} {
                set ends [find_timing_paths $option [get_ports $port] -path_delay $delay -group_path_count 1 \
                    -endpoint_path_count 1]
                set slack none
                if {[llength $ends]} {
                    set slack [format %.2f [get_property [lindex $ends 0] slack]]
                }
                puts $out "$direction $port $check $slack"
            }
        }
    }
    close $out
}

# The resets as the clocked inputs that the model makes of them
# The constraints bound each reset to one period with the clock latency ignored, and a Liberty check
# cannot say that: the model counts the tree inside the block into the reset's check like into any other.
# Both sides of the comparison therefore time the resets against their clocks.
proc time_resets_as_clocked {} {
    unset_path_exceptions -setup -from [get_ports {rst_n cfg_rst_n trst_n}]
}

# The block's own drivers at its ports, as the constraints give them when the block is timed alone
proc drive_ports {} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk cfg_clk tck}]
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
}
