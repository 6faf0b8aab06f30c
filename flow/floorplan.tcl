# Floorplan of dhe: outline, SRAMs, keep-out, pins and taps
source [file join [file dirname [info script]] load.tcl]
read_verilog $::env(NETLIST)
link_design dhe

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [expr {double([[$db getTech] getDbUnitsPerMicron])}]
set site_width 0.054
set row_height 0.27

# Outline
# The die is fixed; the core lies inside it by the margin, and takes as many whole rows and sites as fit.
lassign $::env(DIE_SIZE) die_width die_height
set margin $::env(CORE_MARGIN)
set width [expr {floor(($die_width - 2 * $margin) / $site_width + 1e-6) * $site_width}]
set height [expr {floor(($die_height - 2 * $margin) / $row_height + 1e-6) * $row_height}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set keepout $::env(KEEPOUT_SIZE)
puts [format "Outline: die %.3f x %.3f um, core %.3f x %.3f um, cells %.1f um2, SRAMs %.1f um2, %.1f%% of the core less the keep-out" \
    $die_width $die_height $width $height $cell_area $macro_area \
    [expr {100 * ($cell_area + $macro_area) / ($width * $height - $keepout * $keepout)}]]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
source $platform/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / $dbu}]
set core_y0 [expr {[$core yMin] / $dbu}]
set core_x1 [expr {[$core xMax] / $dbu}]
set core_y1 [expr {[$core yMax] / $dbu}]

# Keep-out
# The process and thermal monitor sits on the die's horizontal midline, a third of the die's width in
# from its west edge, at the same spot in every engine. Its edges follow the sites and rows.
set keepout_x0 [expr {round(($die_width / 3.0 - $keepout / 2.0) / $site_width) * $site_width}]
set keepout_y0 [expr {$core_y0 + round(($die_height / 2.0 - $keepout / 2.0 - $core_y0) / $row_height) * $row_height}]
set keepout_x1 [expr {$keepout_x0 + $keepout}]
set keepout_y1 [expr {$keepout_y0 + $keepout}]

# SRAMs
proc sram {name} {
    set inst [[ord::get_db_block] findInst $name.u_macro]
    if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} {
        error "floorplan: no SRAM $name.u_macro in the netlist"
    }
    return $inst
}

proc size {inst} {
    set master [$inst getMaster]
    set dbu [expr {double([[[ord::get_db] getTech] getDbUnitsPerMicron])}]
    return [list [expr {[$master getWidth] / $dbu}] [expr {[$master getHeight] / $dbu}]]
}

# Each macro goes down by its lower-left corner. The pins lie on the west edge in R0, on the east edge
# under MY.
# The register file's M4 obstruction leaves a strip open along its pin edge, and where an M3 track ran
# 8 nm inside that edge the router left spacing markers at every pin. So each macro moves by less than
# a track pitch, staying in the core, until the nearest M3 track lies 16 nm inside its pin edge.
proc put {inst x y orientation} {
    set block [ord::get_db_block]
    set dbu [expr {double([[[ord::get_db] getTech] getDbUnitsPerMicron])}]
    set tracks [[$block findTrackGrid [[[ord::get_db] getTech] findLayer M3]] getGridX]
    set origin [expr {[lindex $tracks 0] / $dbu}]
    set pitch [expr {([lindex $tracks 1] - [lindex $tracks 0]) / $dbu}]
    lassign [size $inst] width height
    if {$orientation eq "MY"} {
        set target [expr {$x + $width - 0.016}]
    } else {
        set target [expr {$x + 0.016}]
    }
    set x [expr {$x + $origin + round(($target - $origin) / $pitch) * $pitch - $target}]
    set core [$block getCoreArea]
    if {$x < [$core xMin] / $dbu - 1e-6} {
        set x [expr {$x + $pitch}]
    } elseif {$x + $width > [$core xMax] / $dbu + 1e-6} {
        set x [expr {$x - $pitch}]
    }
    place_macro -macro_name [$inst getName] -location [list [format %.3f $x] [format %.3f $y]] -orientation $orientation
    $inst setPlacementStatus FIRM
}

lassign [size [sram u_token_ram0]] token_width token_height
lassign [size [sram u_work_ram0]] work_width work_height
lassign [size [sram u_hist_ram0]] table_width table_height

# The SRAMs' pins lie on M4, so each macro's y stays on the M4 track grid: those on the south edge sit
# on the first grid line in the core, those on the north edge on the last one that keeps them inside.
set track [expr {[[[$db getTech] findLayer M4] getPitch] / $dbu}]
set south_y [expr {ceil($core_y0 / $track - 1e-6) * $track}]
set token_north_y [expr {floor(($core_y1 - $token_height) / $track + 1e-6) * $track}]
set table_north_y [expr {floor(($core_y1 - $table_height) / $track + 1e-6) * $track}]

# Token buffer: four macros that every word of the ring visits in turn. None can share an x range with
# another or with the keep-out. TB0 and TB1 face one channel of ingest logic west of the keep-out.
set token0_x1 [expr {$core_x0 + $token_width}]
set token1_x0 [expr {$token0_x1 + $::env(TOKEN_CHANNEL)}]
set token1_x1 [expr {$token1_x0 + $token_width}]
set keepout_gap [expr {$keepout_x0 - $token1_x1}]
if {$keepout_gap < $::env(MACRO_HALO)} {
    error "floorplan: TB1 leaves [format %.2f $keepout_gap] um to the keep-out"
}
set token2_x0 [expr {$keepout_x1 + $keepout_gap}]
set token2_x1 [expr {$token2_x0 + $token_width}]
set token3_x0 [expr {$token2_x1 + $::env(TOKEN_STAGGER)}]
put [sram u_token_ram0] $core_x0 $south_y MY
put [sram u_token_ram1] $token1_x0 $token_north_y R0
put [sram u_token_ram2] $token2_x0 $token_north_y MY
put [sram u_token_ram3] $token3_x0 $south_y MY

# Workspaces: back to back on the south edge below TB2, under the sorter and tree builder
put [sram u_work_ram0] $token2_x0 $south_y R0
put [sram u_work_ram1] [expr {$token2_x0 + $work_width}] $south_y MY

# Histograms: on the north edge beside the ingest, pins facing each other across the histogram logic
set histogram_x0 [expr {$core_x0 + ($token1_x0 - $core_x0 - 2 * $table_width - $::env(HISTOGRAM_CHANNEL)) / 2.0}]
put [sram u_hist_ram0] $histogram_x0 $table_north_y MY
put [sram u_hist_ram1] [expr {$histogram_x0 + $table_width + $::env(HISTOGRAM_CHANNEL)}] $table_north_y R0

# Code tables: in the east corners beside the packer, one for each lane
put [sram u_code_ram0] [expr {$core_x1 - $table_width}] $table_north_y R0
put [sram u_code_ram1] [expr {$core_x1 - $table_width}] $south_y R0

# Keep-out blockages
# Rows within a halo of the keep-out are cut, so that neither cells nor rails enter it and no cell
# leans on a rail that the blockage removes.
set halo $::env(MACRO_HALO)
foreach row [$block getRows] {
    set box [$row getBBox]
    set y0 [expr {[$box yMin] / $dbu}]
    set y1 [expr {[$box yMax] / $dbu}]
    if {$y1 < $keepout_y0 - $halo || $y0 > $keepout_y1 + $halo} continue
    set row_x0 [expr {[$box xMin] / $dbu}]
    set row_x1 [expr {[$box xMax] / $dbu}]
    set site [$row getSite]
    set name [$row getName]
    set orientation [$row getOrient]
    set spacing [$row getSpacing]
    set y [lindex [$row getOrigin] 1]
    set direction [$row getDirection]
    odb::dbRow_destroy $row
    set west_sites [expr {int(floor(($keepout_x0 - $halo - $row_x0) / $site_width + 1e-6))}]
    set east_x0 [expr {$row_x0 + ceil(($keepout_x1 + $halo - $row_x0) / $site_width - 1e-6) * $site_width}]
    set east_sites [expr {round(($row_x1 - $east_x0) / $site_width)}]
    odb::dbRow_create $block ${name}_west $site [$box xMin] $y $orientation $direction $west_sites $spacing
    odb::dbRow_create $block ${name}_east $site [expr {round($east_x0 * $dbu)}] $y $orientation $direction $east_sites $spacing
}
set keepout_box [lmap value [list $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1] { expr {round($value * $dbu)} }]
odb::dbBlockage_create $block {*}$keepout_box
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    odb::dbObstruction_create $block [[$db getTech] findLayer $layer] {*}$keepout_box
}

# Taps and row halos
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

# Pins
# Tokens enter on the west edge above TB0, the output stream leaves on the east edge between the code
# tables, and every other port goes to the south edge between the macros there, west to east: register
# port, clocks with resets and TAP, scan.
set token0_y1 [expr {$core_y0 + $token_height}]
set_io_pin_constraint -pin_names [get_ports {s_axis_*}] \
    -region left:[format %.3f-%.3f [expr {$token0_y1 + $halo}] [expr {$core_y1 - $halo}]]
set_io_pin_constraint -pin_names [get_ports {m_axis_*}] \
    -region right:[format %.3f-%.3f [expr {$core_y0 + $table_height + $halo}] [expr {$core_y1 - $table_height - $halo}]]

set south_macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box yMin] / $dbu <= $core_y0 + 0.001} {
        lappend south_macros [list [expr {[$box xMin] / $dbu}] [expr {[$box xMax] / $dbu}]]
    }
}
set south_gaps {}
set x $core_x0
foreach span [lsort -real -index 0 $south_macros] {
    lassign $span x0 x1
    if {$x0 - $x > 4 * $halo} {
        lappend south_gaps [list [expr {$x + $halo}] [expr {$x0 - $halo}]]
    }
    set x [expr {max($x, $x1)}]
}
if {$core_x1 - $x > 4 * $halo} {
    lappend south_gaps [list [expr {$x + $halo}] [expr {$core_x1 - $halo}]]
}
set south_groups [list \
    [get_ports {cfg_*}] \
    [get_ports {clk rst_n tck trst_n tms tdi tdo tdo_en}] \
    [get_ports {test_mode scan_en scan_in* scan_out*}]]
if {[llength $south_gaps] < [llength $south_groups]} {
    error "floorplan: the south edge has [llength $south_gaps] gaps between macros for [llength $south_groups] pin groups"
}
foreach ports $south_groups gap [lrange $south_gaps 0 [llength $south_groups]-1] {
    set_io_pin_constraint -pin_names $ports -region bottom:[format %.3f-%.3f {*}$gap]
}
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance [expr {2 * $margin}]

write_db $::env(STAGE_DIR)/dhe.odb
write_def $::env(STAGE_DIR)/dhe.def
