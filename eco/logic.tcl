# ECO logic of dhe: the change list applied to the routed database, new cells placed beside their nets
source [file join [file dirname [info script]] common.tcl]

report_scenes Before

set before [snapshot]

proc connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        fail "[$inst getName] ([master_of $inst]) has no pin $pin"
    }
    $iterm connect $net
}

# Chains around removed flops
# Once a removed flop's functional loads have moved, whatever its output net still feeds lies on the
# scan path, and it takes the removed flop's scan input instead, so that the chain stays whole.
proc bridge {net} {
    foreach item $::bridges {
        lassign $item flop scan_in scan_out
        if {$scan_out ne [$net getName] || [net_driver $net] ne "" || ![llength [$net getITerms]]} continue
        set feed [$::block findNet $scan_in]
        if {$feed eq "NULL"} {
            fail "the scan input net $scan_in of the removed flop $flop is gone"
        }
        foreach iterm [$net getITerms] {
            record "Chain bridged around $flop: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] to $scan_in"
            $iterm disconnect
            $iterm connect $feed
        }
        dict set ::touched $scan_in 1
    }
}

# Change list
set changes [read_changes]
record "Change list $::env(CHANGES): [llength $changes] records"

set touched {}
set added {}
set new_flops {}
set removed {}
set bridges {}
foreach change $changes {
    set fields [lassign $change kind]
    switch $kind {
        remove_cell {
            set inst [require Inst [lindex $fields 0]]
            set name [$inst getName]
            if {[master_of $inst] ne [lindex $fields 1]} {
                fail "$name is a [master_of $inst], not a [lindex $fields 1] as the change list says"
            }
            if {[is_scan_flop $inst]} {
                lappend bridges [list $name [[[$inst findITerm SI] getNet] getName] [[[$inst findITerm QN] getNet] getName]]
            }
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                    dict set touched [$net getName] 1
                }
            }
            dict set removed $name [master_of $inst]
            odb::dbInst_destroy $inst
        }
        add_net {
            set name [lindex $fields 0]
            if {[lookup Net $name] ne "NULL"} {
                fail "net $name exists already"
            }
            odb::dbNet_create $block [database_name Net $name]
        }
        cell - flop {
            set connections [lassign $fields name master_name]
            if {[lookup Inst $name] ne "NULL"} {
                fail "cell $name exists already"
            }
            # A register of the change list becomes the scan flop of the same drive and threshold.
            if {$kind eq "flop"} {
                regsub {^DFFHQN} $master_name SDFH master_name
            }
            set master [$db findMaster $master_name]
            if {$master eq "NULL"} {
                fail "$name: no master $master_name"
            }
            set inst [odb::dbInst_create $block $master [database_name Inst $name]]
            foreach {pin net_name} $connections {
                set net [require Net $net_name]
                connect $inst $pin $net
                if {!($kind eq "flop" && $pin eq "CLK")} {
                    dict set touched [$net getName] 1
                }
            }
            if {$kind eq "flop"} {
                foreach pin {D CLK QN} {
                    if {[[$inst findITerm $pin] getNet] eq "NULL"} {
                        fail "$name: flop pin $pin left open"
                    }
                }
                # Until the chains are stitched the scan input takes the flop's own output.
                connect $inst SI [[$inst findITerm QN] getNet]
                lappend new_flops $inst
            }
            dict set added [$inst getName] $master_name
        }
        move {
            lassign $fields cell pin from net_name
            set inst [require Inst $cell]
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL"} {
                fail "$cell has no pin $pin"
            }
            set old [$iterm getNet]
            if {$old eq "NULL" || $old ne [lookup Net $from]} {
                fail "$cell/$pin is on [expr {$old eq "NULL" ? "no net" : [$old getName]}], not on $from as the change list says"
            }
            dict set touched [$old getName] 1
            $iterm disconnect
            set net [require Net $net_name]
            $iterm connect $net
            dict set touched [$net getName] 1
        }
        remove_net {
            set net [require Net [lindex $fields 0]]
            bridge $net
            if {[llength [$net getITerms]] || [llength [$net getBTerms]]} {
                set pins [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
                fail "net [$net getName] is to be removed but still connects [join $pins {, }]"
            }
            dict unset touched [$net getName]
            odb::dbNet_destroy $net
        }
        default {
            fail "unknown record $kind"
        }
    }
}

# Nets left behind
# A net that the change leaves with loads but no driver is an error. One left with no pins at all is
# removed, and counted.
set emptied 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        dict unset touched $name
        continue
    }
    bridge $net
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {!$pins} {
        odb::dbNet_destroy $net
        dict unset touched $name
        incr emptied
        continue
    }
    set driven [expr {[net_driver $net] ne ""}]
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set driven 1
        }
    }
    if {!$driven} {
        fail "net $name has loads and no driver after the change"
    }
}

# Placement
# Each new cell starts at the mean place of the placed cells on its nets; cells whose nets reach only
# other new cells wait for them. Clock, scan and supply nets say nothing about a place and are
# skipped, and so are nets of more than 24 pins unless a cell has no other.
proc neighbours {inst limit} {
    set points {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [[$iterm getMTerm] getName] in {CLK SI SE}} continue
        if {[llength [$net getITerms]] > $limit} continue
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {$neighbour ne $inst && [$neighbour getPlacementStatus] ni {NONE UNPLACED}} {
                lappend points [centre $neighbour]
            }
        }
    }
    return $points
}

remove_fillers
set waiting [dict keys $added]
for {set pass 0} {$pass < 16 && [llength $waiting]} {incr pass} {
    set still {}
    foreach name $waiting {
        set inst [$block findInst $name]
        set points [neighbours $inst 24]
        if {![llength $points]} {
            set points [neighbours $inst 1000000]
        }
        if {![llength $points]} {
            lappend still $name
            continue
        }
        set sum_x 0.0
        set sum_y 0.0
        foreach point $points {
            set sum_x [expr {$sum_x + [lindex $point 0]}]
            set sum_y [expr {$sum_y + [lindex $point 1]}]
        }
        place_near $inst [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]
    }
    set waiting $still
}
if {[llength $waiting]} {
    fail "no placed neighbour for [join $waiting {, }]"
}
place_new $added
global_connect

# Scan enable of the new flops, from the stitched flop nearest to each
set scan_flops {}
foreach inst [$block getInsts] {
    if {[is_scan_flop $inst] && [[$inst findITerm SE] getNet] ne "NULL"} {
        lappend scan_flops $inst
    }
}
set enable_sites [scan_enable_sites $scan_flops]
foreach inst $new_flops {
    set net [nearest_scan_enable $enable_sites [centre $inst]]
    connect $inst SE $net
    dict set touched [$net getName] 1
    record "Flop [$inst getName] ([master_of $inst]): SE on [$net getName]"
}

# Nets of moved or new pins lose their wires; the route stage wires every net that has none.
set unwired [unwire [lmap name [dict keys $touched] { $block findNet $name }]]

# Counts
set kinds {}
dict for {name master} $added {
    dict incr kinds [regsub {_ASAP7_75t_\w+$} $master {}]
}
record "Cells added: [dict size $added] ([join [lmap {kind count} $kinds { string cat $count " " $kind }] {, }])"
record "Flops added: [llength $new_flops]"
set kinds {}
dict for {name master} $removed {
    dict incr kinds [regsub {_ASAP7_75t_\w+$} $master {}]
}
record "Cells removed: [dict size $removed] ([join [lmap {kind count} $kinds { string cat $count " " $kind }] {, }])"
record "Nets changed: [dict size $touched], $unwired of them had wires; empty nets removed: $emptied"
check_old_cells $before

report_scenes After
report_markers
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(STAGE_DIR)/dhe.v
write_stage
