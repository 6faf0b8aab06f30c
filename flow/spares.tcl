# Spare cell clusters of dhe, spread evenly over the standard cell area
source [file join [file dirname [info script]] load.tcl]
read_db $::env(INPUT_DB)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [expr {double([[$db getTech] getDbUnitsPerMicron])}]

# Cluster contents
# AO22 with one of the inverters stands in for a multiplexer, which the kit lacks. Logic inputs are
# tied so that no input floats: the inverters, buffer, NAND, NOR and the flop's D low, the AOI, OAI
# and AO22 high, which splits the load between the two tie cells.
set kinds {
    inverter0 INVx1 low      inverter1 INVx1 low     buffer BUFx2 low      nand NAND2x1 low
    nor NOR2x1 low           aoi AOI21x1 high        oai OAI21x1 high      mux AO22x1 high
    flop SDFHx1 {}           tie_low TIELOx1 {}      tie_high TIEHIx1 {}
}
set cluster_size [expr {[llength $kinds] / 3}]

set logic_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        incr logic_cells
    }
}
set clusters [expr {round($::env(SPARE_SHARE) * $logic_cells / $cluster_size)}]
puts "Spares: $logic_cells logic cells, share $::env(SPARE_SHARE), $clusters clusters of $cluster_size cells"

# Room for clusters
# A cluster centre keeps SPARE_CLEARANCE um from the keep-out, from each SRAM's halo and from the core
# edge, so that its cells land in rows of their own area.
set clearance $::env(SPARE_CLEARANCE)
set core [$block getCoreArea]
set core_box [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] { expr {$value / $dbu} }]
set blocked {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blocked [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / $dbu} }] \
        $clearance
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend blocked [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / $dbu} }] \
        [expr {$::env(MACRO_HALO) + $clearance}]
}

proc open_spot {x y} {
    lassign $::core_box x0 y0 x1 y1
    if {$x < $x0 + $::clearance || $x > $x1 - $::clearance || $y < $y0 + $::clearance || $y > $y1 - $::clearance} {
        return 0
    }
    foreach {box margin} $::blocked {
        lassign $box bx0 by0 bx1 by1
        if {$x > $bx0 - $margin && $x < $bx1 + $margin && $y > $by0 - $margin && $y < $by1 + $margin} {
            return 0
        }
    }
    return 1
}

# A square grid centred on the core, with the widest pitch that still holds the clusters
proc grid_spots {pitch} {
    lassign $::core_box x0 y0 x1 y1
    set columns [expr {int(floor(($x1 - $x0) / $pitch))}]
    set rows [expr {int(floor(($y1 - $y0) / $pitch))}]
    set first_x [expr {($x0 + $x1 - ($columns - 1) * $pitch) / 2.0}]
    set first_y [expr {($y0 + $y1 - ($rows - 1) * $pitch) / 2.0}]
    set spots {}
    for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            set x [expr {$first_x + $column * $pitch}]
            set y [expr {$first_y + $row * $pitch}]
            if {[open_spot $x $y]} {
                lappend spots [list $x $y]
            }
        }
    }
    return $spots
}

set pitch [expr {min([lindex $core_box 2] - [lindex $core_box 0], [lindex $core_box 3] - [lindex $core_box 1])}]
while {[llength [set spots [grid_spots $pitch]]] < $clusters} {
    set pitch [expr {$pitch - 0.1}]
    if {$pitch < 2} {
        error "spares: no grid holds $clusters clusters"
    }
}
puts [format "Spares: grid pitch %.1f um, %d spots for %d clusters" $pitch [llength $spots] $clusters]

# Clusters
# Where the grid holds more spots than clusters, spots are skipped at an even step, so that the
# clusters cover the whole area. The flop's clock is clk itself until the tree is built, and its scan
# pins are left to the stitching. Every spare but the flop is dont_touch; a dont_touch flop would stop
# the tree builder on its clock net.
set clock [[$block findBTerm clk] getNet]
set scan_enable [$block findNet scan_en]
set step [expr {double([llength $spots]) / $clusters}]
set created {}
for {set index 0} {$index < $clusters} {incr index} {
    lassign [lindex $spots [expr {int(floor(($index + 0.5) * $step))}]] x y
    set low [odb::dbNet_create $block spare_${index}_low]
    set high [odb::dbNet_create $block spare_${index}_high]
    set offset 0.0
    foreach {kind cell tie} $kinds {
        set master [$db findMaster ${cell}_ASAP7_75t_R]
        if {$master eq "NULL"} {
            error "spares: no master ${cell}_ASAP7_75t_R"
        }
        set inst [odb::dbInst_create $block $master spare_${index}_$kind]
        set left [expr {round(($x + $offset) * $dbu)}]
        set bottom [expr {round($y * $dbu - [$master getHeight] / 2.0)}]
        $inst setLocation $left $bottom
        $inst setPlacementStatus PLACED
        set offset [expr {$offset + [$master getWidth] / $dbu}]
        lappend created $inst
        if {$kind eq "flop"} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} || ![$iterm isInputSignal]} continue
            $iterm connect [expr {$tie eq "high" ? $high : $low}]
        }
    }
    [[$block findInst spare_${index}_tie_low] findITerm L] connect $low
    [[$block findInst spare_${index}_tie_high] findITerm H] connect $high

    set flop [$block findInst spare_${index}_flop]
    [$flop findITerm D] connect $low
    [$flop findITerm CLK] connect $clock
    [$flop findITerm SE] connect $scan_enable
    [$flop findITerm QN] connect [odb::dbNet_create $block spare_${index}_q]
    foreach inst $created {
        if {[$inst getName] ne [$flop getName]} {
            $inst setDoNotTouch 1
        }
    }
    set created {}
}

# Legalize
global_connect
detailed_placement
check_placement

# No spare may end up in the keep-out or in an SRAM's halo after legalizing.
set spares 0
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    incr spares
    set box [$inst getBBox]
    lassign [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / $dbu} }] cx0 cy0 cx1 cy1
    foreach {area margin} $blocked {
        set halo [expr {$margin - $clearance}]
        lassign $area x0 y0 x1 y1
        if {$cx0 < $x1 + $halo && $cx1 > $x0 - $halo && $cy0 < $y1 + $halo && $cy1 > $y0 - $halo} {
            error "spares: [$inst getName] lies in the keep-out or an SRAM halo"
        }
    }
}
if {$spares != $clusters * $cluster_size} {
    error "spares: $spares spare cells, expected [expr {$clusters * $cluster_size}]"
}
puts "Spares: $spares cells in $clusters clusters"

write_def $::env(STAGE_DIR)/dhe.def
write_db $::env(STAGE_DIR)/dhe.odb
write_verilog -remove_cells {TAPCELL*} $::env(STAGE_DIR)/dhe.v
