# Routing of the ECO's nets in dhe, clean-up of the markers, fillers and the checks of the wiring
source [file join [file dirname [info script]] common.tcl]

report_scenes Before
set before [snapshot]

global_connect
route_unwired

# Timing on the routed wires
# Where routing lost slack that the estimates promised, the repair runs once more on the extracted
# wires and its changes are routed, up to ECO_REPAIR_ROUNDS times.
for {set round 1} {1} {incr round} {
    lassign [report_scenes "Routed $round"] setup hold
    if {$setup >= 0 && $hold >= 0} break
    if {$round > $::env(ECO_REPAIR_ROUNDS)} {
        fail [format "setup %.1f ps and hold %.1f ps after %d rounds of repair" $setup $hold $::env(ECO_REPAIR_ROUNDS)]
    }
    repair_round $before
    global_connect
    route_unwired
}

# Markers
# A marker that the clean-up leaves is routed away by taking up the wires of its nets and routing
# them again, up to three times.
for {set round 1} {1} {incr round} {
    drt::check_drc -output_file $::env(STAGE_DIR)/markers.rpt
    set marked {}
    set report [open $::env(STAGE_DIR)/markers.rpt]
    foreach name [regexp -all -inline {net:(\S+)} [read $report]] {
        if {[string match net:* $name]} continue
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set marked $name $net
        }
    }
    close $report
    if {![dict size $marked]} break
    if {$round > 3} {
        fail "markers left on [join [dict keys $marked] {, }]"
    }
    record "Marker round $round routes [dict size $marked] nets again: [join [dict keys $marked] {, }]"
    unwire [dict values $marked]
    route_unwired
}

# Fillers and checks
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
set markers [report_markers]
if {$markers} {
    fail "$markers markers after the fillers"
}

set antennas [check_antennas -report_file $::env(STAGE_DIR)/antennas.rpt]
record "Nets over the antenna ratio: $antennas"
if {$antennas} {
    fail "$antennas nets break the antenna rule"
}
if {[info exists ::env(ECO_HOOKS)]} {
    set faults [check_eco_wiring]
    record "Wiring faults: $faults"
    if {$faults} {
        fail "$faults wiring faults"
    }
} else {
    record "Wiring faults: not checked, since ECO_HOOKS names no hook file"
}

set unrouted {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend unrouted [$net getName]
    }
}
record "Nets with pins and no wire: [llength $unrouted]"
if {[llength $unrouted]} {
    fail "nets left without wires: [join [lrange $unrouted 0 9] {, }]"
}
check_old_cells $before

report_scenes After
report_check_types -max_slew -max_capacitance -violators
write_stage
