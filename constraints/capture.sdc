# Scan capture: stuck-at capture at 100 MHz, all three clocks timed together
set ::dhe_mode capture
source [file join [file dirname [info script]] dhe.sdc]
