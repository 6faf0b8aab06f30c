# Final database, DEF and netlist of dhe, then its timing on extracted parasitics in every mode at SS and FF
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] corners.tcl]
read_db $::env(INPUT_DB)
source $platform/setRC.tcl

global_connect
check_placement
foreach net {VDD VSS} {
    check_power_grid -net $net
}

# Sign-off reads these, so they are written ahead of extraction, which drops the router's patches.
write_def $::env(STAGE_DIR)/dhe.def
write_db $::env(STAGE_DIR)/dhe.odb
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(STAGE_DIR)/dhe.v

# Timing
set ::clock_tree_built 1
foreach mode {func bist shift capture} {
    read_sdc -mode $mode constraints/$mode.sdc
}
define_mode_scenes {func bist shift capture}
extract_routed

set report [open $::env(STAGE_DIR)/timing.txt w]
puts $report "Timing of $::env(STAGE_DIR)/dhe.odb on extracted parasitics, in ps"
puts $report [format "%-10s %10s %12s %10s %12s" scene setup "setup TNS" hold "hold TNS"]
foreach scene {func_ss bist_ss shift_ss capture_ss func_ff bist_ff shift_ff capture_ff} {
    puts $report [format "%-10s %10.1f %12.1f %10.1f %12.1f" $scene [worst_slack -max -scene $scene] \
        [total_negative_slack -max -scene $scene] [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
}
close $report
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
