# Scan chains of dhe in placement order, lockup latches, scan ports and the scan enable tree
source [file join [file dirname [info script]] load.tcl]
read_db $::env(INPUT_DB)
read_sdc $::env(SDC_FILE)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [expr {double([[$db getTech] getDbUnitsPerMicron])}]
set chain_count $::env(SCAN_CHAINS)
set band $::env(SCAN_BAND)

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# A flop's clock is the port that its clock pin traces back to through buffers, inverters and the
# header's clock gate, whose gated clock belongs to clk.
proc clock_port {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [net_driver $net]
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

proc centre {inst} {
    set box [$inst getBBox]
    set dbu [expr {double([[[ord::get_db] getTech] getDbUnitsPerMicron])}]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc place_at {inst x y} {
    set dbu [expr {double([[[ord::get_db] getTech] getDbUnitsPerMicron])}]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
}

# Scan flops
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set clock [clock_port [[$inst findITerm CLK] getNet]]
    if {$clock ni {clk cfg_clk tck}} {
        error "scan stitch: [$inst getName] has no clock port behind its clock pin"
    }
    lassign [centre $inst] x y
    lappend flops [list $inst $x $y $clock]
}
set total [llength $flops]
puts "Scan stitch: $total scan flops"

# Chains
# The flops are cut into six columns by x and each column into four by y, with counts that split
# the total evenly, so that every chain covers one compact region.
set columns [expr {$chain_count / 4}]
set rows [expr {$chain_count / $columns}]
set by_x [lsort -real -index 1 $flops]
set chains {}
for {set column 0} {$column < $columns} {incr column} {
    set first [expr {round(double($column) * $rows * $total / $chain_count)}]
    set last [expr {round(double($column + 1) * $rows * $total / $chain_count) - 1}]
    set by_y [lsort -real -index 2 [lrange $by_x $first $last]]
    set offset $first
    for {set row 0} {$row < $rows} {incr row} {
        set index [expr {$column * $rows + $row}]
        set start [expr {round(double($index) * $total / $chain_count) - $offset}]
        set end [expr {round(double($index + 1) * $total / $chain_count) - 1 - $offset}]
        lappend chains [lrange $by_y $start $end]
    }
}

# Within a chain the flops run in bands of SCAN_BAND um, west to east and back. The scan ports are
# timed on clk, so every chain begins and ends on a clk flop, and the flops of the other clocks go
# together, by clock, where the first of them comes along the bands.
proc serpentine {members band} {
    set keyed {}
    foreach member $members {
        lassign $member inst x y clock
        set row [expr {int(floor($y / $band))}]
        set key [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $key $member]
    }
    lmap item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] { lindex $item 2 }
}

set ordered {}
foreach members $chains {
    set head {}
    set others {}
    set tail {}
    foreach member [serpentine $members $band] {
        set clock [lindex $member 3]
        if {$clock ne "clk"} {
            dict lappend others $clock $member
        } elseif {[dict size $others]} {
            lappend tail $member
        } else {
            lappend head $member
        }
    }
    if {[dict size $others] && ![llength $head]} {
        set head [list [lindex $tail 0]]
        set tail [lrange $tail 1 end]
    }
    # No chain may end on a synchronizer's first stage, so such a last flop trades places with the
    # latest clk flop that is none.
    set ends [concat $head $tail]
    for {set index [expr {[llength $ends] - 1}]} {$index >= 0} {incr index -1} {
        if {![string match *sync_stage1* [[lindex $ends $index 0] getName]]} break
    }
    if {$index < 1} {
        error "scan stitch: chain [llength $ordered] has too few clk flops to begin and end on"
    }
    set last [lindex $ends $index]
    set chain [lsearch -all -inline -exact -not $head $last]
    foreach group [dict values $others] {
        lappend chain {*}$group
    }
    lappend chain {*}[lsearch -all -inline -exact -not $tail $last] $last

    # A synchronizer's first stage may feed nothing but its second stage and the next scan input, so
    # none may stand just ahead of a lockup latch. Such a flop trades places with the nearest earlier
    # flop of its clock that is no first stage.
    for {set position 1} {$position < [llength $chain] - 1} {incr position} {
        set here [lindex $chain $position]
        if {[lindex $here 3] eq [lindex $chain $position+1 3]} continue
        if {![string match *sync_stage1* [[lindex $here 0] getName]]} continue
        set earlier [expr {$position - 1}]
        while {$earlier >= 0 && [lindex $chain $earlier 3] eq [lindex $here 3]
               && [string match *sync_stage1* [[lindex $chain $earlier 0] getName]]} {
            incr earlier -1
        }
        if {$earlier < 0 || [lindex $chain $earlier 3] ne [lindex $here 3]} {
            error "scan stitch: [[lindex $here 0] getName] ends a clock group of chain [llength $ordered] and has no flop to trade with"
        }
        lset chain $position [lindex $chain $earlier]
        lset chain $earlier $here
    }
    lappend ordered $chain
}

# Stitching
set latch_master [$db findMaster DLLx1_ASAP7_75t_R]
set table [open $::env(STAGE_DIR)/chains.txt w]
puts $table "# Generated by flow/scan_stitch.tcl: scan chains of dhe in shift order from scan_in to scan_out"
puts $table "# Parity is the number of inversions, modulo 2, between scan_in and the flop's stored bit; every SDFH inverts."
puts $table [format "%-5s %-5s %-8s %-6s %s" chain index clock parity cell]
set latches 0
set index 0
foreach chain $ordered {
    set port [$block findBTerm "scan_in\[$index\]"]
    if {$port eq "NULL"} {
        error "scan stitch: no port scan_in\[$index\]"
    }
    set feed [$port getNet]
    set feed_clock ""
    set feed_inst ""
    set position 0
    foreach member $chain {
        lassign $member inst x y clock
        # Lockup latch
        # A latch open while the launching clock is low holds the bit over the next rising edge, so a
        # later capture edge of the other tree still finds the old bit.
        if {$feed_clock ne "" && $clock ne $feed_clock} {
            set name "scan_lockup_${index}_$latches"
            set latch [odb::dbInst_create $block $latch_master $name]
            set latched [odb::dbNet_create $block "${name}_q"]
            [$latch findITerm CLK] connect [[$feed_inst findITerm CLK] getNet]
            [$latch findITerm D] connect $feed
            [$latch findITerm Q] connect $latched
            place_at $latch $x $y
            puts $table [format "%-5d %-5s %-8s %-6s %s" $index - $feed_clock - "$name (DLLx1, $feed_clock to $clock)"]
            set feed $latched
            incr latches
        }
        set scan_input [$inst findITerm SI]
        set loop [$scan_input getNet]
        $scan_input disconnect
        $scan_input connect $feed
        if {$loop ne "NULL" && [llength [$loop getITerms]] == 0 && [llength [$loop getBTerms]] == 0} {
            odb::dbNet_destroy $loop
        }
        puts $table [format "%-5d %-5d %-8s %-6d %s" $index $position $clock [expr {$position % 2}] [$inst getName]]
        set feed [[$inst findITerm QN] getNet]
        set feed_clock $clock
        set feed_inst $inst
        incr position
    }

    # Scan output: the RTL ties each scan_out low through a buffer, which now takes the chain's end.
    set port [$block findBTerm "scan_out\[$index\]"]
    set driver [net_driver [$port getNet]]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        error "scan stitch: scan_out\[$index\] has no buffer"
    }
    set buffer_input [[$driver getInst] findITerm A]
    set tie [$buffer_input getNet]
    $buffer_input disconnect
    $buffer_input connect $feed
    set tie_driver [net_driver $tie]
    if {[llength [$tie getITerms]] == 1 && $tie_driver ne "" && [string match TIE* [[[$tie_driver getInst] getMaster] getName]]} {
        odb::dbInst_destroy [$tie_driver getInst]
        odb::dbNet_destroy $tie
    }
    puts $table [format "%-5d %-5s %-8s %-6d %s" $index - - [expr {$position % 2}] "scan_out\[$index\]"]
    incr index
}
close $table
puts "Scan stitch: [llength $ordered] chains of [llength [lindex $ordered 0]] to [llength [lindex $ordered end]] flops, $latches lockup latches"

# Scan enable tree
# Leaf buffers take SCAN_ENABLE_FANOUT flops that lie next to each other along a chain, a buffer for
# each chain takes its leaves, and a root buffer at the port takes the chains.
set fanout $::env(SCAN_ENABLE_FANOUT)
set enable [$block findNet scan_en]
set port_x 0
set port_y 0
foreach pin [[$block findBTerm scan_en] getBPins] {
    set box [$pin getBBox]
    set port_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set port_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}
set enable_master [$db findMaster BUFx4_ASAP7_75t_R]
set root_master [$db findMaster BUFx8_ASAP7_75t_R]
set root [odb::dbInst_create $block $root_master scan_enable_buffer]
set root_net [odb::dbNet_create $block scan_enable_root]
[$root findITerm A] connect $enable
[$root findITerm Y] connect $root_net
place_at $root $port_x [expr {$port_y + 2.0}]
set index 0
foreach chain $ordered {
    set trunk [odb::dbInst_create $block $enable_master scan_enable_buffer_$index]
    set trunk_net [odb::dbNet_create $block scan_enable_$index]
    [$trunk findITerm A] connect $root_net
    [$trunk findITerm Y] connect $trunk_net
    set sum_x 0.0
    set sum_y 0.0
    set leaves 0
    for {set first 0} {$first < [llength $chain]} {incr first $fanout} {
        set group [lrange $chain $first [expr {$first + $fanout - 1}]]
        set leaf [odb::dbInst_create $block $enable_master scan_enable_buffer_${index}_$leaves]
        set leaf_net [odb::dbNet_create $block scan_enable_${index}_$leaves]
        [$leaf findITerm A] connect $trunk_net
        [$leaf findITerm Y] connect $leaf_net
        set x 0.0
        set y 0.0
        foreach member $group {
            set scan_enable [[lindex $member 0] findITerm SE]
            $scan_enable disconnect
            $scan_enable connect $leaf_net
            set x [expr {$x + [lindex $member 1]}]
            set y [expr {$y + [lindex $member 2]}]
        }
        set x [expr {$x / [llength $group]}]
        set y [expr {$y / [llength $group]}]
        place_at $leaf $x $y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr leaves
    }
    place_at $trunk [expr {$sum_x / $leaves}] [expr {$sum_y / $leaves}]
    incr index
}
puts "Scan stitch: scan_en drives [llength [$enable getITerms]] pins directly"

# Port buffers
# Inputs under case analysis are skipped by buffer_ports, so test_mode gets its buffer by name.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R
insert_buffer -net test_mode -buffer_cell BUFx2_ASAP7_75t_R -buffer_name test_mode_input -net_name test_mode_buffered

# Legalize
global_connect
detailed_placement
check_placement

write_def $::env(STAGE_DIR)/dhe.def
write_db $::env(STAGE_DIR)/dhe.odb
write_verilog -remove_cells {TAPCELL*} $::env(STAGE_DIR)/dhe.v
