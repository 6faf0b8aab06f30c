# Scan shift: one 100 MHz tester clock on all three clock pins
set ::dhe_mode shift
source [file join [file dirname [info script]] dhe.sdc]
