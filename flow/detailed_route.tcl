# Detailed routing of dhe and the antenna check
source [file join [file dirname [info script]] load.tcl]
read_db $::env(INPUT_DB)
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
read_guides $::env(GUIDES)

detailed_route -output_drc $::env(STAGE_DIR)/violations.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
if {[info exists ::env(LAYOUT_HOOKS)]} {
    source $::env(LAYOUT_HOOKS)
    after_detailed_route
}
drt::check_drc -output_file $::env(STAGE_DIR)/markers.rpt
check_antennas -report_file $::env(STAGE_DIR)/antennas.rpt

write_def $::env(STAGE_DIR)/dhe.def
write_db $::env(STAGE_DIR)/dhe.odb
