# Static IR drop of dhe at SS from a simulated activity, with the specification's SRAM powers, fed at the bumps
source [file join [file dirname [info script]] load.tcl]
read_db $::env(INPUT_DB)
source $platform/setRC.tcl
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# Sheet resistances of the kit's extraction rules, which the solver reads from the database, in ohms a square or a cut. The technology LEF
# gives none for M8 and M9, which carry the whole grid above M7.
foreach {layer ohms} {M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8 M5 0.463
                      V5 11.8 M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401} {
    [$tech findLayer $layer] setResistance $ohms
}

# Activity of the window
extract_routed
read_vcd -scope $::env(VCD_SCOPE) -begin_time $::env(VCD_BEGIN) -end_time $::env(VCD_END) -nets $::env(VCD)

# The SRAMs' Liberty power is a placeholder, so each takes the power that the specification assumes.
set sram_mw [dict create {*}$::env(SRAM_IR_MW)]
set srams 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $sram_mw $master]} {
        set_pdnsim_inst_power -inst [$inst getName] -power [expr {[dict get $sram_mw $master] / 1000.0}]
        incr srams
    }
}
if {$srams != 10} {
    error "IR drop: $srams SRAMs found, 10 expected"
}

# Feed points: a square of the M9 strap's width at the centre of each bump. The even columns take the
# nets of BUMP_ROWS from south to north, and the odd columns the other net.
set pitch $::env(BUMP_PITCH)
lassign $::env(BUMP_OFFSET) offset_x offset_y
set size [lindex $::env(M9_STRAP) 0]
set die [$block getDieArea]
set other {VDD VSS VSS VDD}
set report [open $::env(REPORT) w]
foreach net {VDD VSS} volts {0.63 0.0} {
    set_pdnsim_net_voltage -net $net -voltage $volts
    set sources [open $::env(STAGE_DIR)/$net.sources w]
    set bumps 0
    for {set column 0} {$offset_x + $column * $pitch < [$die xMax] / $dbu} {incr column} {
        set y $offset_y
        foreach row_net $::env(BUMP_ROWS) {
            set bump_net [expr {$column % 2 ? [dict get $other $row_net] : $row_net}]
            if {$bump_net eq $net && $bumps < $::env(BUMP_LIMIT)} {
                puts $sources "[expr {$offset_x + $column * $pitch}], $y, $size, $volts"
                incr bumps
            }
            set y [expr {$y + $pitch}]
        }
    }
    close $sources
    analyze_power_grid -net $net -vsrc $::env(STAGE_DIR)/$net.sources -voltage_file $::env(STAGE_DIR)/$net.voltage.csv

    set worst 0.0
    set file [open $::env(STAGE_DIR)/$net.voltage.csv]
    gets $file
    while {[gets $file line] >= 0} {
        set drop [expr {abs([lindex [split $line ,] end] - $volts)}]
        if {$drop > $worst} {
            set worst $drop
        }
    }
    close $file
    set percent [expr {$worst / 0.63 * 100}]
    set verdict [expr {$percent <= $::env(IR_LIMIT) ? "PASS" : "FAIL"}]
    puts $report [format "%s  %s: %d bumps, worst drop %.1f mV, %.2f%% of 0.63 V (at most %s%%)" \
        $verdict $net $bumps [expr {$worst * 1000}] $percent $::env(IR_LIMIT)]
}
close $report
