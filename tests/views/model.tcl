# Port timing of one dhe timing model, as the only instance of a top level with the block's own ports
set_thread_count $::env(THREADS)
source [file join [file dirname [info script]] ports.tcl]
read_liberty $::env(MODEL)
read_liberty $::env(DRIVERS)
read_verilog $::env(TOP)
link_design dhe_top

# The mode's constraints name the top's ports, since they carry the block's names. Those on cells
# inside the block find nothing here, and the model holds their effect.
set ::dhe_views 1
read_sdc constraints/$::env(MODE).sdc
set_propagated_clock [all_clocks]
time_resets_as_clocked
write_port_slacks $::env(REPORT).undriven

drive_ports
write_port_slacks $::env(REPORT).driven
