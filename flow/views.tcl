# Timing model of dhe for one mode at one corner, and the mode's constraints
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] corners.tcl]
read_db $::env(INPUT_DB)
set mode $::env(MODE)
set corner $::env(CORNER)
set views $::env(VIEWS_DIR)

# A timing model takes the delays of every corner loaded in its session, so each session defines one
# scene. With slow and fast loaded together, the fast model got the slow clock-to-output.
set_mode $mode
define_scene ${mode}_$corner -mode $mode -liberty [set ::${corner}_views]
extract_routed

# The constraints are read after extraction, so that the port budgets count from the mean clock arrival
# on the routed wires. Inputs get no driver, because the model would count its delay into every arc.
set ::clock_tree_built 1
set ::dhe_views 1
read_sdc -mode $mode constraints/$mode.sdc
set model $views/dhe_${mode}_$corner.lib
write_timing_model -scene ${mode}_$corner -library_name dhe_${mode}_$corner $model

# Operating conditions
# The model's header gives 0.70 V and 25 C at either corner, so it takes those of the corner's own cells,
# which tools at the accelerator use to file a library under its corner.
set file [open [lindex [set ::${corner}_views] 0] rb]
zlib push gunzip $file
set cells [read $file]
close $file
set file [open $model]
set text [read $file]
close $file
foreach name {nom_process nom_temperature nom_voltage} {
    set pattern [format {%s : ([-0-9.]+) ?;} $name]
    if {![regexp $pattern $cells -> value($name)] || [regexp -all $pattern $text] != 1} {
        error "views: no single $name in $model or in the corner's cells"
    }
    regexp $pattern $text line
    set text [string map [list $line "$name : $value($name);"] $text]
}
set pattern {voltage_map\("VDD", [-0-9.]+\);}
if {[regexp -all $pattern $text] != 1} {
    error "views: no single supply voltage in $model"
}
regexp $pattern $text line
set text [string map [list $line "voltage_map(\"VDD\", $value(nom_voltage));"] $text]
set file [open $model w]
puts -nonewline $file $text
close $file

if {$corner eq "slow"} {
    write_sdc -mode $mode -no_timestamp $views/dhe_$mode.sdc
}
