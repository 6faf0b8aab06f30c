# Timing of a placed stage in one mode, at the slow corner: summary, failing endpoints by unit, worst paths
source [file join [file dirname [info script]] load.tcl]
read_db $::env(INPUT_DB)
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
estimate_parasitics -placement

set mode [file rootname [file tail $::env(SDC_FILE)]]
set report [open $::env(REPORT) w]
puts $report "Timing of $::env(INPUT_DB) in mode $mode, SS, placement parasitics"
puts $report [format "WNS %.1f ps, TNS %.1f ps" [worst_slack -max] [total_negative_slack -max]]

# Units
# A unit is the path of u_ instances above the cell, so the SRAM wrappers and the header's parts stand
# alone; ports form a unit of their own.
proc unit_of {pin} {
    set name [get_full_name $pin]
    if {[string first / $name] < 0} {
        return ports
    }
    set parts [lrange [split [lindex [split $name /] 0] .] 0 end-1]
    set units [lsearch -all -inline -glob $parts u_*]
    if {![llength $units]} {
        return top
    }
    return [join $units .]
}

# Endpoints within a tenth of the clock period of failing are listed too, so that the units whose paths
# sit close to the limit show before they fail.
set margin [expr {0.1 * [get_property [get_clocks clk] period]}]
set tight [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin]
set by_unit {}
foreach end $tight {
    set slack [expr {[get_property $end slack]}]
    set unit [unit_of [get_property $end endpoint]]
    dict update by_unit $unit entry {
        dict incr entry count
        dict set entry tns [expr {([dict exists $entry tns] ? [dict get $entry tns] : 0) + min($slack, 0)}]
        if {![dict exists $entry worst] || $slack < [dict get $entry worst]} {
            dict set entry worst $slack
            dict set entry end $end
        }
    }
}
puts $report [format "Endpoints within %.0f ps of failing: %d" $margin [llength $tight]]
puts $report ""
puts $report [format "%-36s %8s %12s %12s  %s" unit endpoints "worst (ps)" "TNS (ps)" "worst path: start -> end"]
set ranked [lsort -real -index 1 [lmap {unit entry} $by_unit { list $unit [dict get $entry worst] }]]
foreach item $ranked {
    set unit [lindex $item 0]
    set entry [dict get $by_unit $unit]
    set end [dict get $entry end]
    puts $report [format "%-36s %8d %12.1f %12.1f  %s -> %s" $unit [dict get $entry count] [dict get $entry worst] \
        [dict get $entry tns] [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
}
close $report

# Worst path of each unit in full
set paths $::env(REPORT).paths
file delete $paths
foreach item [lrange $ranked 0 19] {
    set end [dict get $by_unit [lindex $item 0] end]
    report_checks -path_delay max -to [get_property $end endpoint] -format full_clock_expanded \
        -fields {fanout capacitance slew} -digits 1 >> $paths
}
report_checks -path_delay max -group_path_count 10 -format end >> $paths
