# Hand-off views of dhe, one corner a session: abstract, timing model, parasitics, netlist and constraints
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] corners.tcl]
read_db $::env(INPUT_DB)
set corner $::env(CORNER)
set views $::env(VIEWS_DIR)
set ::clock_tree_built 1

# With several corners loaded, a timing model's fast arcs took the slow clock-to-output, so each
# corner is written in a session of its own.
set ::dhe_views 1
foreach mode {func bist shift capture} {
    read_sdc -mode $mode constraints/$mode.sdc
}
foreach mode {func bist shift capture} {
    define_scene ${mode}_$corner -mode $mode -liberty [set ::${corner}_views]
}
extract_routed
write_timing_model -scene func_$corner -library_name dhe_$corner $views/dhe_$corner.lib

# Views that do not depend on the corner
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/dhe.lef
    write_spef $views/dhe.spef
    write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $views/dhe.v
    foreach mode {func bist shift capture} {
        write_sdc -mode $mode -no_timestamp $views/dhe_$mode.sdc
    }
}
