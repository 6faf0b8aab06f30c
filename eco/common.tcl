# Session set-up and helpers shared by the ECO stages of dhe
set ::started [clock seconds]
set eco_dir [file dirname [file normalize [info script]]]
set flow_dir [file join [file dirname $eco_dir] flow]
source [file join $flow_dir load.tcl]
source [file join $flow_dir corners.tcl]
read_db $::env(INPUT_DB)

set ::clock_tree_built 1
foreach mode {func bist shift capture} {
    read_sdc -mode $mode constraints/$mode.sdc
}
define_mode_scenes {func bist shift capture}
source $platform/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4* DHL* DLL*}

if {[info exists ::env(ECO_HOOKS)]} {
    source $::env(ECO_HOOKS)
}

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [expr {double([[$db getTech] getDbUnitsPerMicron])}]
set scenes {func_ss bist_ss shift_ss capture_ss func_ff bist_ff shift_ff capture_ff}

# Stage record
# Each stage writes its figures to report.txt in its folder as well as to its log.
set ::record [open $::env(STAGE_DIR)/report.txt w]
proc record {line} {
    puts "[expr {[clock seconds] - $::started}] s: $line"
    puts $::record $line
    flush $::record
}

proc fail {message} {
    error "ECO [file tail $::env(STAGE_DIR)]: $message"
}

# Timing on extracted parasitics
# Nets that have no wire yet are estimated instead. Returns the worst setup and hold slack over the
# scenes.
proc report_scenes {title} {
    extract_routed
    set worst_setup 1e9
    set worst_hold 1e9
    foreach scene $::scenes {
        set setup [worst_slack -max -scene $scene]
        set hold [worst_slack -min -scene $scene]
        record [format "%-8s %-10s setup %8.1f ps  TNS %9.1f ps  hold %8.1f ps  TNS %9.1f ps" $title $scene \
            $setup [total_negative_slack -max -scene $scene] $hold [total_negative_slack -min -scene $scene]]
        set worst_setup [expr {min($worst_setup, $setup)}]
        set worst_hold [expr {min($worst_hold, $hold)}]
    }
    list $worst_setup $worst_hold
}

# Names come as the netlist writes them or as the database holds them, with a bracket of an escaped
# name taken either plain or with its backslash.
proc lookup {kind name} {
    set plain [string trim [regsub {^\\} $name {}]]
    foreach candidate [list $name $plain [string map {\[ \\\[ \] \\\]} $plain]] {
        set found [$::block find$kind $candidate]
        if {$found ne "NULL"} {
            return $found
        }
    }
    return NULL
}

# A new cell or net takes the database's form of a netlist name, in which the brackets of an escaped
# name carry a backslash. The change list may give such a name with or without its leading backslash;
# only a net that is a plain bit of a bus keeps bare brackets.
proc database_name {kind name} {
    set plain [string trim [regsub {^\\} $name {}]]
    if {$kind eq "Net" && [string index $name 0] ne "\\" && [regexp {^[A-Za-z_][A-Za-z0-9_$]*\[[0-9]+\]$} $plain]} {
        return $plain
    }
    string map {\[ \\\[ \] \\\]} $plain
}

proc require {kind name} {
    set found [lookup $kind $name]
    if {$found eq "NULL"} {
        fail "no [string tolower $kind] $name in the database"
    }
    return $found
}

# The change list as records of fields
proc read_changes {} {
    if {[catch {exec python3 [file join $::eco_dir change_list.py] $::env(CHANGES)} text]} {
        fail $text
    }
    lmap line [split [string trim $text] \n] { split $line \t }
}

# Netlist helpers
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc master_of {inst} {
    [$inst getMaster] getName
}

proc is_scan_flop {inst} {
    string match SDFH* [master_of $inst]
}

proc is_physical {inst} {
    regexp {^(TAPCELL|FILLER|DECAP)} [master_of $inst]
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# The clock port behind a clock pin's net, through buffers, inverters and clock gates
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
        if {[string match ICG* [master_of $inst]]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} [master_of $inst]]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# Root of the tree that a clock net belongs to: the first net up the buffers and inverters that a
# clock gate or a port drives
proc clock_root {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return $net
        }
        set driver [net_driver $net]
        if {$driver eq "" || ![regexp {^(BUF|INV|CKINV)} [master_of [$driver getInst]]]} {
            return $net
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    fail "no root above [$net getName]"
}

# Leaves of a clock tree
# A leaf is a net driven by a buffer of the tree below ROOT that clocks scan flops; it comes with its
# driver's place and its flops' places. Clock gates end the search unless GATED is set, and a leaf
# behind an odd number of inverters is skipped because it carries the other edge.
proc clock_leaves {root {gated 0}} {
    set leaves {}
    set queue [list [list $root 0]]
    set seen [dict create [$root getName] 1]
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net inversions
        set sinks {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [master_of $inst]
            if {[regexp {^(BUF|INV|CKINV)} $master] && [[$iterm getMTerm] getName] eq "A"} {
                set next [[$inst findITerm Y] getNet]
                if {$next ne "NULL" && ![dict exists $seen [$next getName]]} {
                    dict set seen [$next getName] 1
                    lappend queue [list $next [expr {$inversions + [regexp {INV} $master]}]]
                }
            } elseif {$gated && [string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
                set next [[$inst findITerm GCLK] getNet]
                if {$next ne "NULL" && ![dict exists $seen [$next getName]]} {
                    dict set seen [$next getName] 1
                    lappend queue [list $next $inversions]
                }
            } elseif {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
                lappend sinks [centre $inst]
            }
        }
        set driver [net_driver $net]
        if {[llength $sinks] && $inversions % 2 == 0 && $driver ne ""
            && [regexp {^(BUF|INV|CKINV)} [master_of [$driver getInst]]]} {
            lappend leaves [list $net [centre [$driver getInst]] $sinks]
        }
    }
    return $leaves
}

# The leaf with a flop nearest to a point, the distance to that flop and to the leaf's buffer, and
# the leaf's flop count. ADDED counts the flops that each leaf has taken so far; a leaf at LIMIT
# flops takes no more.
proc nearest_leaf {leaves point added limit} {
    set best ""
    set best_distance 1e12
    foreach leaf $leaves {
        set name [[lindex $leaf 0] getName]
        set count [expr {[llength [lindex $leaf 2]] + ([dict exists $added $name] ? [dict get $added $name] : 0)}]
        if {$count >= $limit} continue
        foreach sink [lindex $leaf 2] {
            set gap [distance $sink $point]
            if {$gap < $best_distance} {
                set best [list $leaf $count]
                set best_distance $gap
            }
        }
    }
    if {$best eq ""} {
        fail "no leaf with fewer than $limit flops near $point"
    }
    lassign $best leaf count
    list [lindex $leaf 0] $best_distance [distance [lindex $leaf 1] $point] $count
}

# Scan enable nets
# The scan enable net of the stitched flop nearest to a point is a leaf of the scan enable tree or of
# its repair buffers. The flops' places are taken once, as a list of net, x and y.
proc scan_enable_sites {flops} {
    lmap inst $flops { list [[$inst findITerm SE] getNet] {*}[centre $inst] }
}

proc nearest_scan_enable {sites point} {
    lassign $point x y
    set best NULL
    set best_distance 1e12
    foreach site $sites {
        lassign $site net site_x site_y
        set gap [expr {abs($site_x - $x) + abs($site_y - $y)}]
        if {$gap < $best_distance} {
            set best $net
            set best_distance $gap
        }
    }
    if {$best eq "NULL"} {
        fail "no scan enable net near $point"
    }
    return $best
}

# Scan inputs traced back
# A scan input is followed back through buffers, inverters and lockup latches to the flop or port
# that feeds it. The result is the feeder, the inversions on the way and the latches passed.
proc scan_source {net} {
    set inversions 0
    set latches {}
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list "port [$bterm getName]" $inversions $latches]
            }
        }
        set driver [net_driver $net]
        if {$driver eq ""} {
            return [list "" $inversions $latches]
        }
        set inst [$driver getInst]
        set master [master_of $inst]
        if {[string match DLL* $master]} {
            lappend latches $inst
            set net [[$inst findITerm D] getNet]
        } elseif {[regexp {^(BUF|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[regexp {^(INV|CKINV)} $master]} {
            incr inversions
            set net [[$inst findITerm A] getNet]
        } else {
            return [list $inst $inversions $latches]
        }
    }
    return [list "" $inversions $latches]
}

# Chains in shift order
# Each chain is a list of links: the flop, the inversions and latches ahead of it, and its clock.
proc trace_chains {} {
    set next {}
    set loose {}
    foreach inst [$::block getInsts] {
        if {![is_scan_flop $inst]} continue
        set scan_input [[$inst findITerm SI] getNet]
        if {$scan_input eq "NULL"} {
            fail "[$inst getName] has no scan input"
        }
        if {$scan_input eq [[$inst findITerm QN] getNet]} {
            lappend loose $inst
            continue
        }
        lassign [scan_source $scan_input] feeder inversions latches
        if {$feeder eq ""} {
            fail "the scan input of [$inst getName] traces back to no flop or port"
        }
        if {[dict exists $next $feeder]} {
            fail "$feeder feeds the scan inputs of both [[dict get $next $feeder] getName] and [$inst getName]"
        }
        dict set next $feeder [list $inst $inversions $latches [clock_port [[$inst findITerm CLK] getNet]]]
    }
    set chains {}
    for {set index 0} {$index < $::env(SCAN_CHAINS)} {incr index} {
        set chain {}
        set feeder "port scan_in\[$index\]"
        while {[dict exists $next $feeder]} {
            set link [dict get $next $feeder]
            dict unset next $feeder
            lappend chain $link
            set feeder [lindex $link 0]
        }
        if {![llength $chain]} {
            fail "scan_in\[$index\] feeds no flop"
        }
        lappend chains $chain
    }
    if {[dict size $next]} {
        fail "[dict size $next] scan inputs lie on no chain from a scan_in port"
    }
    list $chains $loose
}

# Chain table
# Parity counts the inversions from scan_in to each flop's stored bit: every SDFH inverts, and so
# does any inverter on the way. A change of clock must pass exactly one lockup latch, and a chain
# must end at its own scan_out. Returns the number of lockup latches.
proc write_chain_table {path chains} {
    set table [open $path w]
    puts $table "# Scan chains of dhe after the ECO, in shift order from scan_in to scan_out"
    puts $table "# Parity is the number of inversions, modulo 2, between scan_in and the flop's stored bit; every SDFH inverts."
    puts $table [format "%-5s %-5s %-8s %-6s %s" chain index clock parity cell]
    set latch_count 0
    set index 0
    foreach chain $chains {
        set parity 0
        set feed_clock ""
        set position 0
        foreach link $chain {
            lassign $link inst inversions latches clock
            if {$feed_clock ne "" && $clock ne $feed_clock && [llength $latches] != 1} {
                fail "chain $index passes from $feed_clock to $clock at [$inst getName] with [llength $latches] lockup latches"
            }
            if {$clock eq $feed_clock && [llength $latches]} {
                fail "chain $index has a lockup latch between two $clock flops at [$inst getName]"
            }
            foreach latch $latches {
                puts $table [format "%-5d %-5s %-8s %-6s %s" $index - $feed_clock - "[$latch getName] (DLLx1, $feed_clock to $clock)"]
                incr latch_count
            }
            set parity [expr {($parity + $inversions + ($position > 0)) % 2}]
            puts $table [format "%-5d %-5d %-8s %-6d %s" $index $position $clock $parity [$inst getName]]
            set feed_clock $clock
            incr position
        }
        set port [$::block findBTerm "scan_out\[$index\]"]
        lassign [scan_source [$port getNet]] feeder inversions latches
        if {$feeder ne [lindex $chain end 0]} {
            fail "scan_out\[$index\] is not fed by the last flop of chain $index"
        }
        puts $table [format "%-5d %-5s %-8s %-6d %s" $index - - [expr {($parity + 1 + $inversions) % 2}] "scan_out\[$index\]"]
        incr index
    }
    close $table
    return $latch_count
}

# Wires of changed nets
# A net whose pins changed keeps no wire, so that routing takes it up whole; supplies are never touched.
proc unwire {nets} {
    set count 0
    foreach net $nets {
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr count
        }
    }
    return $count
}

# Legalizing new cells only
# Every cell that is PLACED now is locked while the detailed placer runs, so only the cells given
# here can move.
proc place_new {cells} {
    set locked {}
    foreach inst [$::block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $cells [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}

proc place_near {inst x y} {
    set core [$::block getCoreArea]
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set x [expr {max([$core xMin], min([$core xMax] - $width, round($x * $::dbu - $width / 2.0)))}]
    set y [expr {max([$core yMin], min([$core yMax] - $height, round($y * $::dbu - $height / 2.0)))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# Old cells
# The masters and places of the cells that a stage starts with, and after its work the ones that
# changed. No old cell may move.
proc snapshot {} {
    set cells {}
    foreach inst [$::block getInsts] {
        if {![is_physical $inst]} {
            dict set cells [$inst getName] [list [master_of $inst] [$inst getLocation] [$inst getOrient]]
        }
    }
    return $cells
}

proc check_old_cells {before} {
    set resized 0
    set moved {}
    set removed 0
    dict for {name entry} $before {
        set inst [$::block findInst $name]
        if {$inst eq "NULL"} {
            incr removed
            continue
        }
        lassign $entry master location orient
        if {[master_of $inst] ne $master} {
            incr resized
        }
        if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
            lappend moved $name
        }
    }
    record "Old cells: $removed removed, $resized resized, [llength $moved] moved"
    if {[llength $moved]} {
        fail "old cells moved: [join [lrange $moved 0 9] {, }]"
    }
    return $resized
}

# Routing of the nets without wires
# A fresh session's incremental global route takes up every net that has pins and no wire, and the
# detailed router then wires those and leaves the others as they are.
proc route_unwired {} {
    global_route -start_incremental
    global_route -end_incremental -congestion_report_file $::env(STAGE_DIR)/congestion.rpt
    detailed_route -output_drc $::env(STAGE_DIR)/violations.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
    if {[info exists ::env(ECO_HOOKS)]} {
        after_detailed_route
    }
}

# A round of repair on the extracted design
# Limits and the paths that the change broke are repaired; the rest met them before. Every net of a
# new, resized or moved cell loses its wire. The case analysis of the held nets is lifted for a last
# repair of their limits, as in the routed repair of the release, and the constraints are read again
# afterwards.
proc repair_round {before} {
    if {[info exists ::env(ECO_HOOKS)]} {
        before_eco_repair
    }
    global_route -start_incremental
    repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
    repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
    set held [concat [get_ports {test_mode scan_en}] \
        [get_pins -of_objects [get_cells u_bist.bist_select*] -filter "direction == output"]]
    foreach mode {func bist shift capture} {
        set_mode $mode
        unset_case_analysis $held
    }
    repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)

    # The repair may shift old neighbours to make room for a larger cell, so every old cell goes back
    # to its place first; those that kept their master are then locked, and a resized one moves only
    # where it no longer fits.
    set free {}
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name]} {
            dict set free $name 1
            continue
        }
        lassign [dict get $before $name] master location orient
        if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
            $inst setOrient $orient
            $inst setLocation {*}$location
        }
        if {$master ne [master_of $inst]} {
            dict set free $name 1
        }
    }
    place_new $free

    # No cell of the start may move, so a resized one that no longer fits in its place takes its old
    # master and place again, and the cells still free are legalized around it once more. Each round
    # locks more cells, so the rounds end.
    set reverted {}
    while 1 {
        set moved {}
        foreach inst [$::block getInsts] {
            set name [$inst getName]
            if {![dict exists $before $name]} continue
            lassign [dict get $before $name] master location orient
            if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
                lappend moved $inst
            }
        }
        if {![llength $moved]} break
        foreach inst $moved {
            lassign [dict get $before [$inst getName]] master location orient
            $inst swapMaster [$::db findMaster $master]
            $inst setOrient $orient
            $inst setLocation {*}$location
            dict unset free [$inst getName]
            lappend reverted $inst
        }
        place_new $free
    }
    global_connect

    set changed {}
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [list [master_of $inst] [$inst getLocation] [$inst getOrient]]
            && $inst ni $reverted} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                dict set changed [$net getName] $net
            }
        }
    }
    set unwired [unwire [dict values $changed]]
    global_route -end_incremental -congestion_report_file $::env(STAGE_DIR)/congestion_repair.rpt
    foreach mode {func bist shift capture} {
        read_sdc -mode $mode constraints/$mode.sdc
    }
    record "Repair: [dict size $changed] nets of new, resized or moved cells, $unwired of them had wires; [llength $reverted] resized cells kept their old size to keep their place"
}

# Markers of the design as it stands; nets still without wires are not judged.
proc report_markers {} {
    drt::check_drc -output_file $::env(STAGE_DIR)/markers.rpt
    set report [open $::env(STAGE_DIR)/markers.rpt]
    set markers [regexp -all {violation type} [read $report]]
    close $report
    record "Markers: $markers"
    return $markers
}

proc write_stage {} {
    write_def $::env(STAGE_DIR)/dhe.def
    write_db $::env(STAGE_DIR)/dhe.odb
    close $::record
}
