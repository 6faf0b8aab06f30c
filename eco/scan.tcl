# New and spare flops of dhe stitched into the scan chains beside them, and the new chain table
source [file join [file dirname [info script]] common.tcl]

report_scenes Before
set before [snapshot]
set chain_count $::env(SCAN_CHAINS)

lassign [trace_chains] chains loose
set lengths [lmap chain $chains { llength $chain }]
record "Chains before: [llength $chains] of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops; [llength $loose] flops to stitch"

# Links to cut
# A new flop goes between two flops of its own clock that have no latch between them, so that no new
# lockup latch is needed. Its cost is the scan wire that it adds. Flops are taken cheapest first, and
# each chain takes new flops only while it stays within 2% of the shortest chain as it stands.
set links {}
set chain_index 0
foreach chain $chains {
    set previous ""
    foreach link $chain {
        lassign $link inst inversions latches clock
        if {$previous ne "" && ![llength $latches] && [lindex $previous 3] eq $clock} {
            lappend links [list $chain_index [lindex $previous 0] $inst $clock [centre [lindex $previous 0]] [centre $inst]]
        }
        set previous $link
    }
    incr chain_index
}
set room [lmap length $lengths { expr {int(floor(1.02 * [tcl::mathfunc::min {*}$lengths])) - $length} }]

set choices {}
foreach inst $loose {
    set clock [clock_port [[$inst findITerm CLK] getNet]]
    if {$clock eq ""} {
        fail "[$inst getName] has no clock port behind its clock pin"
    }
    set point [centre $inst]
    set ranked {}
    foreach link $links {
        lassign $link chain_index from to link_clock from_point to_point
        if {$link_clock ne $clock} continue
        set cost [expr {[distance $from_point $point] + [distance $point $to_point] - [distance $from_point $to_point]}]
        lappend ranked [list $cost $chain_index $from $to]
    }
    if {![llength $ranked]} {
        fail "no link between two $clock flops for [$inst getName]"
    }
    # The 200 cheapest links, and the 8 cheapest of each chain for a flop that finds its nearby
    # chains full
    set ranked [lsort -real -index 0 $ranked]
    set kept [lrange $ranked 0 199]
    set per_chain {}
    foreach candidate $ranked {
        set chain_index [lindex $candidate 1]
        if {[dict exists $per_chain $chain_index] && [dict get $per_chain $chain_index] >= 8} continue
        dict incr per_chain $chain_index
        lappend kept $candidate
    }
    lappend choices [list [lindex $ranked 0 0] $inst $clock [lsort -real -index 0 $kept]]
}

set used {}
set added [lrepeat $chain_count 0]
set insertions {}
foreach choice [lsort -real -index 0 $choices] {
    lassign $choice best inst clock ranked
    set chosen ""
    foreach candidate $ranked {
        lassign $candidate cost chain_index from to
        if {[lindex $added $chain_index] >= [lindex $room $chain_index] || [dict exists $used $to]} continue
        set chosen $candidate
        break
    }
    if {$chosen eq ""} {
        fail "no free link near [$inst getName] within the chains' shares"
    }
    lassign $chosen cost chain_index from to
    dict set used $to 1
    lset added $chain_index [expr {[lindex $added $chain_index] + 1}]
    lappend insertions [list $inst $from $to $chain_index $cost]
}

# Stitching
# The new flop takes the net at the next flop's scan input, after any hold buffers, and that scan
# input takes the new flop's output.
set touched {}
foreach insertion $insertions {
    lassign $insertion inst from to chain_index cost
    set scan_input [$to findITerm SI]
    set feed [$scan_input getNet]
    set output [[$inst findITerm QN] getNet]
    [$inst findITerm SI] disconnect
    [$inst findITerm SI] connect $feed
    $scan_input disconnect
    $scan_input connect $output
    dict set touched [$feed getName] 1
    dict set touched [$output getName] 1
    record [format "Stitched %s into chain %d between %s and %s, %.1f um of added scan wire" \
        [$inst getName] $chain_index [$from getName] [$to getName] $cost]
}
set unwired [unwire [lmap name [dict keys $touched] { $block findNet $name }]]

# Chain table
lassign [trace_chains] chains loose
if {[llength $loose]} {
    fail "[llength $loose] flops left out of the chains"
}
set latch_count [write_chain_table $::env(STAGE_DIR)/chains.txt $chains]

set lengths [lmap chain $chains { llength $chain }]
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
record "Chains after: $chain_count of $shortest to $longest flops, $latch_count lockup latches, [llength $insertions] flops stitched, $unwired nets lose their wires"
record "Chain lengths: [join $lengths { }]"
if {$longest > 1.02 * $shortest} {
    fail "chains of $shortest to $longest flops differ by more than 2%"
}
check_old_cells $before

report_scenes After
report_markers
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(STAGE_DIR)/dhe.v
write_stage
