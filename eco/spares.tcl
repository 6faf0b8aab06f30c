# Spare cell clusters of dhe, spread evenly over the standard cell area
source [file join [file dirname [info script]] common.tcl]

report_scenes Before
set before [snapshot]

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
    if {![is_physical $inst] && ![[$inst getMaster] isBlock]} {
        incr logic_cells
    }
}
set clusters [expr {round($::env(SPARE_SHARE) * $logic_cells / $cluster_size)}]
record "Logic cells: $logic_cells; spare share $::env(SPARE_SHARE) gives $clusters clusters of $cluster_size cells"

# Room for clusters
# A cluster centre keeps CLEARANCE um from the keep-out and from each SRAM's halo, and from the core
# edge, so that its cells land in rows of their own area.
set clearance $::env(SPARE_CLEARANCE)
set core [$block getCoreArea]
set core_box [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] { expr {$value / $dbu} }]
set blocked {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blocked [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / $dbu} }] \
        [expr {$clearance}]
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
        fail "no grid holds $clusters clusters"
    }
}
record [format "Grid pitch %.1f um: %d spots for %d clusters" $pitch [llength $spots] $clusters]

# Clock leaves and scan enable nets
# The leaves behind the header's clock gate count too: most flops of the header sit on them, and a
# spare flop there would serve logic of that gated clock.
set clock_root [[$block findBTerm clk] getNet]
set leaves [clock_leaves $clock_root 1]
if {![llength $leaves]} {
    fail "no leaf of the clk tree"
}
set scan_flops {}
foreach inst [$block getInsts] {
    if {[is_scan_flop $inst]} {
        lappend scan_flops $inst
    }
}
set enable_sites [scan_enable_sites $scan_flops]

# Clusters
# Where the grid holds more spots than clusters, every spot past the count is skipped at an even
# step, so that the clusters stay spread over the whole area.
remove_fillers
set spares {}
set touched {}
set step [expr {double([llength $spots]) / $clusters}]
for {set index 0} {$index < $clusters} {incr index} {
    lassign [lindex $spots [expr {int(floor(($index + 0.5) * $step))}]] x y
    set low [odb::dbNet_create $block spare_${index}_low]
    set high [odb::dbNet_create $block spare_${index}_high]
    set offset 0.0
    foreach {kind cell tie} $kinds {
        set master [$db findMaster ${cell}_ASAP7_75t_R]
        if {$master eq "NULL"} {
            fail "no master ${cell}_ASAP7_75t_R"
        }
        set inst [odb::dbInst_create $block $master spare_${index}_$kind]
        dict set spares [$inst getName] $cell
        place_near $inst [expr {$x + $offset}] $y
        set offset [expr {$offset + [$master getWidth] / $dbu}]
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} || ![$iterm isInputSignal]} continue
            if {$tie eq "low"} {
                $iterm connect $low
            } elseif {$tie eq "high"} {
                $iterm connect $high
            }
        }
    }
    [[$block findInst spare_${index}_tie_low] findITerm L] connect $low
    [[$block findInst spare_${index}_tie_high] findITerm H] connect $high
    foreach {kind cell tie} $kinds {
        if {$kind ne "flop"} {
            [$block findInst spare_${index}_$kind] setDoNotTouch 1
        }
    }
}
place_new $spares
global_connect

# No spare may end up in the keep-out or in an SRAM's halo after legalizing.
foreach name [dict keys $spares] {
    set box [[$block findInst $name] getBBox]
    set cell_box [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / $dbu} }]
    foreach {area margin} $blocked {
        set halo [expr {$margin - $clearance}]
        lassign $area x0 y0 x1 y1
        lassign $cell_box cx0 cy0 cx1 cy1
        if {$cx0 < $x1 + $halo && $cx1 > $x0 - $halo && $cy0 < $y1 + $halo && $cy1 > $y0 - $halo} {
            fail "$name lies in the keep-out or an SRAM halo"
        }
    }
}

# Spare flops
# Each flop takes D low, SE from the nearest stitched flop and CLK from the nearest leaf of the clk
# tree, which takes flops up to four over the tree builder's cluster size as in the clock stage. The
# flops keep no dont_touch, which would stop the tree tools on their clock nets.
set gaps {}
set taken {}
set limit [expr {$::env(CTS_CLUSTER_SIZE) + 4}]
for {set index 0} {$index < $clusters} {incr index} {
    set flop [$block findInst spare_${index}_flop]
    [$flop findITerm D] connect [$block findNet spare_${index}_low]
    set output [odb::dbNet_create $block spare_${index}_q]
    [$flop findITerm QN] connect $output
    [$flop findITerm SI] connect $output
    set enable [nearest_scan_enable $enable_sites [centre $flop]]
    [$flop findITerm SE] connect $enable
    lassign [nearest_leaf $leaves [centre $flop] $taken $limit] leaf gap buffer_gap sinks
    [$flop findITerm CLK] connect $leaf
    dict incr taken [$leaf getName]
    record [format "Spare flop %s: CLK on %s (%d flops), %.1f um from its nearest flop and %.1f um from its buffer" \
        [$flop getName] [$leaf getName] $sinks $gap $buffer_gap]
    lappend gaps $gap
    dict set touched [$enable getName] 1
    dict set touched [$leaf getName] 1
}
set unwired [unwire [lmap name [dict keys $touched] { $block findNet $name }]]

# Counts
set counts {}
dict for {name cell} $spares {
    dict incr counts $cell
}
record "Spare cells: [dict size $spares] in $clusters clusters ([join [lmap {cell count} $counts { string cat $count " " $cell }] {, }])"
set gaps [lsort -real $gaps]
record [format "Spare flops: %d, nearest flop of their leaf %.1f um away at the median and %.1f um at most; %d clock and scan enable nets lose their wires" \
    $clusters [lindex $gaps [expr {[llength $gaps] / 2}]] [lindex $gaps end] $unwired]
check_old_cells $before

report_scenes After
report_markers
write_stage
