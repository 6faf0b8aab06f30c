# Commands of laypnr's own for the ECO stages, sourced where ECO_HOOKS names this file
source [file join [file dirname [info script]] layout_hooks.tcl]

# The patch's gates come from synthesis unsized and unbuffered, so the ECO's repair works at a
# higher effort than the release's own steps; it takes seconds on a patch of this size.
proc before_eco_repair {} {
    before_repair
    set_effort high
}

# Opens, dead ends and rings by metal alone, on the routed design
proc check_eco_wiring {} {
    check_wiring
}
