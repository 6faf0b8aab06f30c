# Global placement of dhe, timed in functional mode
source [file join [file dirname [info script]] load.tcl]
read_db $::env(INPUT_DB)
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4* DHL* DLL*}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
if {[info exists ::env(LAYOUT_HOOKS)]} {
    source $::env(LAYOUT_HOOKS)
    before_placement
}

# Constraints
# Every endpoint must be timed before the placement is worth timing.
check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock -loops

global_placement -timing_driven -density $::env(PLACE_DENSITY)
detailed_placement
check_placement

# Supplies of the cells that placement added
global_connect
foreach net {VDD VSS} {
    check_power_grid -net $net
}

estimate_parasitics -placement
report_wns
report_tns

write_def $::env(STAGE_DIR)/dhe.def
write_db $::env(STAGE_DIR)/dhe.odb
write_verilog -remove_cells {TAPCELL*} $::env(STAGE_DIR)/dhe.v
