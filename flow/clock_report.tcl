# Insertion delay and skew of each clock tree at its register clock pins, in func mode at SS and FF
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] corners.tcl]
read_db $::env(INPUT_DB)
set ::clock_tree_built 1
read_sdc -mode func constraints/func.sdc
define_mode_scenes func
source $platform/setRC.tcl
if {[info exists ::env(SPEF_FILE)]} {
    read_spef $::env(SPEF_FILE)
} else {
    estimate_parasitics -placement
}

# Latency is the arrival of the clock's rising edge at a pin, early for the smallest and late for the
# largest, each at its own corner. Only rising-edge registers count, and SRAM clock pins are listed
# apart, since their own insertion comes on top inside the macro.
proc arrivals {pin scene} {
    with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
    if {[regexp {\(\S+ \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
        return [list $early $late]
    }
    error "clock report: no rising arrival at [get_full_name $pin] in $scene"
}

set report [open $::env(REPORT) w]
puts $report "Clock trees of $::env(INPUT_DB), func mode, latency at register clock pins in ps"
puts $report [format "%-8s %-6s %-9s %7s %9s %9s %9s %9s" clock corner sinks count "min" "mean" "max" "skew"]
foreach scene {func_ss func_ff} {
    foreach clock {clk cfg_clk tck} {
        set groups {}
        foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
            set kind [expr {[get_property [get_property $pin instance] is_macro] ? "SRAMs" : "registers"}]
            dict lappend groups $kind [arrivals $pin $scene]
        }
        foreach kind {registers SRAMs} {
            if {![dict exists $groups $kind]} continue
            set times [dict get $groups $kind]
            set early [tcl::mathfunc::min {*}[lmap time $times { lindex $time 0 }]]
            set late [tcl::mathfunc::max {*}[lmap time $times { lindex $time 1 }]]
            set sum [tcl::mathop::+ {*}[lmap time $times { expr {([lindex $time 0] + [lindex $time 1]) / 2} }]]
            puts $report [format "%-8s %-6s %-9s %7d %9.1f %9.1f %9.1f %9.1f" $clock [string range $scene 5 end] $kind \
                [llength $times] $early [expr {$sum / [llength $times]}] $late [expr {$late - $early}]]
        }
    }
}
close $report
