# Port timing of the routed dhe in one mode at one corner, for the check of its timing model
source flow/load.tcl
source flow/corners.tcl
source [file join [file dirname [info script]] ports.tcl]
read_db $::env(INPUT_DB)
set mode $::env(MODE)
set corner $::env(CORNER)

set_mode $mode
define_scene ${mode}_$corner -mode $mode -liberty [set ::${corner}_views]
extract_routed

# Port budgets count from the clock's edge at the port, here and at the model's top level, because the
# model counts from its clock pin. The block's own budgets count from the mean arrival at its registers.
set ::dhe_views 1
read_sdc -mode $mode constraints/$mode.sdc
set_propagated_clock [all_clocks]
time_resets_as_clocked
write_port_slacks $::env(REPORT).undriven

drive_ports
write_port_slacks $::env(REPORT).driven
