# New flops of dhe on leaves of their clock trees, then setup and hold repair on the extracted design
source [file join [file dirname [info script]] common.tcl]

report_scenes Before
set before [snapshot]

# New flops
# The change list names them, and the clock net that it gave each one tells the tree. Each flop
# joins the leaf of that tree with the flop nearest to its place, and that leaf loses its wire.
set flops {}
foreach change [read_changes] {
    lassign $change kind name
    if {$kind ne "flop"} continue
    set inst [require Inst $name]
    set given [[$inst findITerm CLK] getNet]
    if {$given eq "NULL"} {
        fail "[$inst getName] has no clock net"
    }
    [$inst findITerm CLK] disconnect
    lappend flops [list $inst [clock_root $given]]
}

# A leaf takes new flops up to four over the tree builder's cluster size, so that its edge stays
# close to those of the other leaves.
set limit [expr {$::env(CTS_CLUSTER_SIZE) + 4}]
set touched {}
set trees {}
set taken {}
foreach item $flops {
    lassign $item inst root
    if {![dict exists $trees [$root getName]]} {
        dict set trees [$root getName] [clock_leaves $root]
    }
    set leaves [dict get $trees [$root getName]]
    if {![llength $leaves]} {
        fail "no leaf below [$root getName] for [$inst getName]"
    }
    lassign [nearest_leaf $leaves [centre $inst] $taken $limit] leaf gap buffer_gap sinks
    [$inst findITerm CLK] connect $leaf
    dict set touched [$leaf getName] 1
    dict incr taken [$leaf getName]
    record [format "Flop %s: CLK on leaf %s of the %s tree (%d flops), %.1f um from its nearest flop and %.1f um from its buffer" \
        [$inst getName] [$leaf getName] [$root getName] $sinks $gap $buffer_gap]
}
unwire [lmap name [dict keys $touched] { $block findNet $name }]

# Repair on routed wires
# The nets of the earlier stages have no wires yet, so they are routed first and the repair sees
# them extracted; the route stage then wires what the repair changed.
global_connect
route_unwired
report_scenes Routed
repair_round $before

set added 0
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]] && ![is_physical $inst]} {
        incr added
    }
}
record "Cells added by the repair: $added"
check_old_cells $before

report_scenes After
report_markers
write_stage
