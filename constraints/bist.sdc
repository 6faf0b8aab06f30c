# BIST mode: March C- on the SRAMs at 850 MHz
set ::dhe_mode bist
source [file join [file dirname [info script]] dhe.sdc]
