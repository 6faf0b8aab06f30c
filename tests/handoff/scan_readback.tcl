# The final DEF with the scan description's SCANCHAINS read in on top, written out again
source [file join [file dirname [info script]] .. .. flow load.tcl]
read_def $::env(FINAL_DEF)
read_def -incremental $::env(SCAN_DEF)
puts "Scan readback: [llength [[[ord::get_db_block] getDft] getScanChains]] scan chains"
write_def $::env(READBACK_DEF)
