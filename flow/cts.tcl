# Clock trees of dhe, then setup repair in func and bist at SS and hold repair in every mode at SS and FF
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] corners.tcl]
read_db $::env(INPUT_DB)
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
# Clock wires are routed on the upper layers, which the platform's single value prices too high.
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4* DHL* DLL*}
if {[info exists ::env(LAYOUT_HOOKS)]} {
    source $::env(LAYOUT_HOOKS)
    before_repair
}

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [expr {double([[$db getTech] getDbUnitsPerMicron])}]

# Limits before the tree
estimate_parasitics -placement
repair_design
detailed_placement

# SRAM clock pins
# The tree builder would give the SRAMs a tree of their own, clocked well before the flops, so their
# clock pins leave the clock net here and join a leaf of the register tree once it is built.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm isOutputSignal]} continue
        if {[[$iterm getMTerm] getName] ni {clk wclk rclk}} continue
        lappend macro_clocks [list $iterm [$net getName]]
        $iterm disconnect
    }
}
puts "Clock trees: [llength $macro_clocks] SRAM clock pins held back"

# Trees
clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -max_skew $::env(CTS_MAX_SKEW) -max_slew $::env(CTS_MAX_SLEW) \
    -max_sink_slew $::env(CTS_MAX_SINK_SLEW) -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER)

# Each SRAM gets a buffer of its own beside its clock pins, fed from the net above the nearest leaf
# buffer that drives flops of its clock ahead of any clock gate. The SRAM is then clocked about when
# the flops of that leaf are, with an edge as sharp as theirs.
proc tree_root {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return [$net getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            return ""
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return ""
}

proc middle {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set leaves {}
foreach net [$block getNets] {
    set driver ""
    set flops 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
            incr flops
        }
    }
    if {$driver eq "" || !$flops || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    set feed [[[$driver getInst] findITerm A] getNet]
    lassign [middle [[$driver getInst] getBBox]] x y
    lappend leaves [list $feed $x $y [tree_root $net]]
}

set sram_clocks {}
foreach item $macro_clocks {
    lassign $item iterm root
    dict lappend sram_clocks [list [$iterm getInst] $root] $iterm
}
set clock_buffer [$db findMaster $::env(SRAM_CLOCK_BUFFER)]

# M5 straps of each net, as their centre x and y span
set ::m5_straps {}
foreach net {VDD VSS} {
    dict set ::m5_straps $net {}
    foreach wire [[$block findNet $net] getSWires] {
        foreach strap [$wire getWires] {
            if {![$strap isVia] && [[$strap getTechLayer] getName] eq "M5"} {
                dict lappend ::m5_straps $net [list [expr {([$strap xMin] + [$strap xMax]) / 2}] [$strap yMin] [$strap yMax]]
            }
        }
    }
}

# A buffer's current flows along its rails to the nearest strap of each net. Candidates lie 2 to 8 um
# out from the macro's edge and up to four rows above or below the pins; the best has the shortest
# rail to its farther strap, and no other SRAM clock buffer within 10 um on its row.
proc strong_spot {edge_x outward pin_y width placed} {
    set dbu [expr {[[[ord::get_db] getTech] getDbUnitsPerMicron]}]
    set row_height [expr {round(0.27 * $dbu)}]
    set step [expr {round(0.216 * $dbu)}]
    set core [[ord::get_db_block] getCoreArea]
    set base_y [expr {[$core yMin] + ($pin_y - [$core yMin]) / $row_height * $row_height}]
    set best ""
    set best_score 1e18
    for {set row -4} {$row <= 4} {incr row} {
        set y [expr {$base_y + $row * $row_height}]
        if {$y < [$core yMin] || $y + $row_height > [$core yMax]} continue
        for {set offset [expr {2 * $dbu}]} {$offset <= 8 * $dbu} {incr offset $step} {
            set x [expr {$outward > 0 ? $edge_x + $offset : $edge_x - $offset - $width}]
            set centre [expr {$x + $width / 2}]
            set rail 0
            foreach net {VDD VSS} {
                set nearest 1e18
                foreach strap [dict get $::m5_straps $net] {
                    lassign $strap strap_x strap_y0 strap_y1
                    if {$strap_y0 <= $y + $row_height && $strap_y1 >= $y} {
                        set nearest [expr {min($nearest, abs($strap_x - $centre))}]
                    }
                }
                set rail [expr {max($rail, $nearest)}]
            }
            set crowded 0
            foreach other $placed {
                lassign $other other_x other_y
                if {$other_y == $y && abs($other_x - $x) < 10 * $dbu} {
                    set crowded 1
                }
            }
            set score [expr {$rail + 1e9 * $crowded + abs($row) * $step}]
            if {$score < $best_score} {
                set best [list [expr {int($x)}] [expr {int($y)}]]
                set best_score $score
            }
        }
    }
    return $best
}
set placed_buffers {}
dict for {key iterms} $sram_clocks {
    lassign $key inst root
    set pin_x 0
    set pin_y 0
    foreach iterm $iterms {
        lassign [middle [$iterm getBBox]] x y
        set pin_x [expr {$pin_x + $x / [llength $iterms]}]
        set pin_y [expr {$pin_y + $y / [llength $iterms]}]
    }
    set best ""
    set best_distance 1e12
    foreach leaf $leaves {
        lassign $leaf feed x y leaf_root
        if {$leaf_root ne $root} continue
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best_distance} {
            set best $feed
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "clock trees: no leaf of the $root tree for [$inst getName]"
    }
    set name [string map {. _} [$inst getName]]_clock
    set buffer [odb::dbInst_create $block $clock_buffer ${name}_buffer]
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $best
    [$buffer findITerm Y] connect $net
    foreach iterm $iterms {
        $iterm connect $net
    }
    # The macro's pins lie on its edge, so the buffer goes just outside, beyond the halo, on the spot
    # nearby whose rails are closest to an M5 strap of each net.
    set box [$inst getBBox]
    set outward [expr {$pin_x < ([$box xMin] + [$box xMax]) / 2 ? -1 : 1}]
    set edge_x [expr {$outward < 0 ? [$box xMin] : [$box xMax]}]
    lassign [strong_spot $edge_x $outward $pin_y [$clock_buffer getWidth] $placed_buffers] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend placed_buffers [list $x $y]
    puts [format "Clock trees: %s on %s from %s, feed %.1f um away" [$inst getName] $name [$best getName] \
        [expr {$best_distance / $dbu}]]
}
detailed_placement

# Constraints behind the tree
# Port budgets count from the mean clock arrival, so each mode's SDC is read again now that the tree
# stands.
set ::clock_tree_built 1
foreach mode {func bist shift capture} {
    read_sdc -mode $mode constraints/$mode.sdc
}
define_mode_scenes {func bist shift capture}
estimate_parasitics -placement
report_clock_skew

# Repair
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement
estimate_parasitics -placement

foreach scene {func_ss bist_ss shift_ss capture_ss func_ff bist_ff shift_ff capture_ff} {
    puts [format "Timing %-10s setup %8.1f ps  hold %8.1f ps" $scene [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
}

write_def $::env(STAGE_DIR)/dhe.def
write_db $::env(STAGE_DIR)/dhe.odb
