# Power of the routed dhe at the slow corner over one window of a simulation dump
source [file join [file dirname [info script]] load.tcl]
read_db $::env(INPUT_DB)
source $platform/setRC.tcl

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
extract_routed

# Activity
# Only the netlist's own nets are dumped, so every pin takes the activity of its net.
read_vcd -scope $::env(VCD_SCOPE) -begin_time $::env(VCD_BEGIN) -end_time $::env(VCD_END) -nets $::env(VCD)

set report $::env(REPORT)
set stream [open $report w]
puts $stream "Power of $::env(INPUT_DB) with $::env(SDC_FILE),\
    from $::env(VCD) between $::env(VCD_BEGIN) and $::env(VCD_END) ps"
close $stream
report_power -digits 4 >> $report
report_activity_annotation >> $report
