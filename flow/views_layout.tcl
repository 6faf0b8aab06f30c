# Abstract, parasitics and netlists of dhe for the hand-off
source [file join [file dirname [info script]] load.tcl]
read_db $::env(INPUT_DB)
set views $::env(VIEWS_DIR)

# Abstract
# Every layer in use is blocked over the die, but the keep-out must stay open below M8, because the
# accelerator places its process and thermal monitor there. Each obstruction over the whole die below
# M8 is therefore cut into four rectangles around the keep-out.
write_abstract_lef -bloat_occupied_layers $views/dhe.lef

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set blockages [[ord::get_db_block] getBlockages]
if {[llength $blockages] != 1} {
    error "views: [llength $blockages] placement blockages, expected the keep-out alone"
}
set box [[lindex $blockages 0] getBBox]
lassign [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {double($value) / $dbu} }] x0 y0 x1 y1
set die [[ord::get_db_block] getDieArea]
set width [expr {double([$die xMax]) / $dbu}]
set height [expr {double([$die yMax]) / $dbu}]
set around [list [list 0 0 $width $y0] [list 0 $y1 $width $height] [list 0 $y0 $x0 $y1] [list $x1 $y0 $width $y1]]

set file [open $views/dhe.lef]
set lines [split [read -nonewline $file] \n]
close $file
set abstract {}
set obstructions 0
set layer ""
set opened 0
foreach line $lines {
    if {$line eq "  OBS"} {
        set obstructions 1
    }
    regexp {^\s+LAYER (\S+) ;$} $line -> layer
    if {$obstructions && $layer ni {M8 M9}
            && [regexp {^\s+RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+) ;$} $line -> left bottom right top]
            && $left == 0 && $bottom == 0 && abs($right - $width) < 1e-3 && abs($top - $height) < 1e-3} {
        foreach rect $around {
            lappend abstract [format "     RECT  %.3f %.3f %.3f %.3f ;" {*}$rect]
        }
        incr opened
        continue
    }
    lappend abstract $line
}
if {!$opened} {
    error "views: the abstract has no obstruction over the whole die to open at the keep-out"
}
set file [open $views/dhe.lef w]
puts $file [join $abstract \n]
close $file

# Parasitics
# The extraction rules hold one process model, so one file serves the slow and the fast corner.
extract_routed
write_spef $views/dhe.spef

# Netlists
# The one for simulation leaves out the cells that have no function; the one for LVS keeps every cell
# that has a layout, with its supply pins.
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $views/dhe.v
write_verilog -include_pwr_gnd $views/dhe_pg.v
