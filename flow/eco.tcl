# Repair of dhe on its extracted parasitics, as an ECO on the routed database
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] corners.tcl]
read_db $::env(INPUT_DB)
set ::clock_tree_built 1
foreach mode {func bist shift capture} {
    read_sdc -mode $mode constraints/$mode.sdc
}
define_mode_scenes {func bist shift capture}
source $platform/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4* DHL* DLL*}
if {[info exists ::env(LAYOUT_HOOKS)]} {
    source $::env(LAYOUT_HOOKS)
    before_repair
}

proc report_state {title} {
    foreach scene {func_ss bist_ss shift_ss capture_ss func_ff bist_ff shift_ff capture_ff} {
        puts [format "%s %-10s setup %8.1f ps  hold %8.1f ps" $title $scene \
            [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
    }
    report_check_types -max_slew -max_capacitance -violators
}

# Extraction
# The estimates of global routing read faster edges than the routed wires give, so slew and hold are
# repaired once more on the wires themselves.
extract_routed
report_state "Routed"

# Cells as they stand, so that the nets of new, moved and resized cells can be found afterwards
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers
global_route -start_incremental
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

# Nets held constant
# Sign-off holds every net to the slew limit, also those that a mode's case analysis holds constant
# (the test_mode and scan_en trees and the BIST select), which the repair passes over. Once hold is
# repaired, the case analysis is lifted in every mode and the limits are met once more.
set held [concat [get_ports {test_mode scan_en}] \
    [get_pins -of_objects [get_cells u_bist.bist_select*] -filter "direction == output"]]
foreach mode {func bist shift capture} {
    set_mode $mode
    unset_case_analysis $held
}
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)

# Only new and resized cells may move, so that few routed nets are touched.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
        && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
        continue
    }
    foreach pin [$inst getITerms] {
        set net [$pin getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set changed [$net getName] $net
        }
    }
}
foreach net [dict values $changed] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "ECO: [dict size $changed] nets to route again"
global_route -end_incremental -congestion_report_file $::env(STAGE_DIR)/congestion.rpt

detailed_route -output_drc $::env(STAGE_DIR)/violations.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
if {[info exists ::env(LAYOUT_HOOKS)]} {
    after_detailed_route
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
        error "ECO: markers left on [join [dict keys $marked] {, }]"
    }
    puts "ECO: round $round routes [dict size $marked] marked nets again: [join [dict keys $marked] {, }]"
    global_route -start_incremental
    foreach net [dict values $marked] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $::env(STAGE_DIR)/violations.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
drt::check_drc -output_file $::env(STAGE_DIR)/markers.rpt
set report [open $::env(STAGE_DIR)/markers.rpt]
set markers [regexp -all {violation type} [read $report]]
close $report
if {$markers} {
    error "ECO: $markers markers after the fillers"
}
check_antennas -report_file $::env(STAGE_DIR)/antennas.rpt

# Timing is reported by the final stage, which reads the constraints afresh.
extract_routed
report_check_types -max_slew -max_capacitance -violators

write_def $::env(STAGE_DIR)/dhe.def
write_db $::env(STAGE_DIR)/dhe.odb
