# Global routing of dhe, repair on its parasitics, and the fillers ahead of detailed routing
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] corners.tcl]
read_db $::env(INPUT_DB)
set ::clock_tree_built 1
foreach mode {func bist shift capture} {
    read_sdc -mode $mode constraints/$mode.sdc
}
define_mode_scenes {func bist shift capture}
source $platform/setRC.tcl

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4* DHL* DLL*}
if {[info exists ::env(LAYOUT_HOOKS)]} {
    source $::env(LAYOUT_HOOKS)
    before_repair
}

# Signals and clocks stay on M2 to M7, under the M8 and M9 supply mesh.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

proc report_scenes {title} {
    foreach scene {func_ss bist_ss shift_ss capture_ss func_ff bist_ff shift_ff capture_ff} {
        puts [format "%s %-10s setup %8.1f ps  TNS %10.1f ps  hold %8.1f ps" $title $scene \
            [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] [worst_slack -min -scene $scene]]
    }
}

# Global route
global_route -congestion_report_file $::env(STAGE_DIR)/congestion.rpt -verbose
estimate_parasitics -global_routing
report_scenes "Global route"

# Repair on global routes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
# The timing repairs leave a few small drivers on wide fanouts, and extraction reads slower edges
# than the estimate, so the limits are met once more with a margin.
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
detailed_placement
global_route -end_incremental -congestion_report_file $::env(STAGE_DIR)/congestion_repaired.rpt
estimate_parasitics -global_routing
report_scenes "Repaired"

# Fillers
# Decaps and fillers go in before detailed routing, so that no wire has to make room for them later.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_guides $::env(STAGE_DIR)/dhe.guide
write_def $::env(STAGE_DIR)/dhe.def
write_db $::env(STAGE_DIR)/dhe.odb
