# Final database, DEF and netlist of dhe after the ECO, its chain table, and its timing on extracted parasitics
source [file join [file dirname [info script]] common.tcl]

global_connect
check_placement
foreach net {VDD VSS} {
    check_power_grid -net $net
}

# Sign-off reads these, so they are written ahead of extraction, which drops the router's patches.
write_def $::env(STAGE_DIR)/dhe.def
write_db $::env(STAGE_DIR)/dhe.odb
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(STAGE_DIR)/dhe.v

# Chain table of the final netlist
lassign [trace_chains] chains loose
if {[llength $loose]} {
    fail "[llength $loose] flops on no chain"
}
set latches [write_chain_table $::env(STAGE_DIR)/chains.txt $chains]
set lengths [lmap chain $chains { llength $chain }]
record "Chains: [llength $chains] of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops, $latches lockup latches"

# Timing
lassign [report_scenes Final] setup hold
set report [open $::env(STAGE_DIR)/timing.txt w]
puts $report "Timing of $::env(STAGE_DIR)/dhe.odb on extracted parasitics, in ps"
puts $report [format "%-10s %10s %12s %10s %12s" scene setup "setup TNS" hold "hold TNS"]
foreach scene $scenes {
    puts $report [format "%-10s %10.1f %12.1f %10.1f %12.1f" $scene [worst_slack -max -scene $scene] \
        [total_negative_slack -max -scene $scene] [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
}
close $report
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_check_types -max_slew -max_capacitance -violators
close $::record
if {$setup < 0 || $hold < 0} {
    fail [format "setup %.1f ps, hold %.1f ps" $setup $hold]
}
