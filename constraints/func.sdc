# Functional mode: the encoder at 850 MHz with the BIST select held off
set ::dhe_mode func
source [file join [file dirname [info script]] dhe.sdc]
