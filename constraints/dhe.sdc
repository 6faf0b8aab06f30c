# Constraints of dhe shared by every mode; a mode file sets ::dhe_mode and sources this one.
# Times in ps, loads in fF.

set mode $::dhe_mode
set scan_mode [expr {$mode in {shift capture}}]

# Clocks
if {$scan_mode} {
    set period(clk) 10000
    set period(cfg_clk) 10000
    set period(tck) 10000
} else {
    set period(clk) 1176
    set period(cfg_clk) 10000
    set period(tck) 20000
}
create_clock -name clk -period $period(clk) [get_ports clk]
create_clock -name cfg_clk -period $period(cfg_clk) [get_ports cfg_clk]
create_clock -name tck -period $period(tck) [get_ports tck]

foreach clock {clk cfg_clk tck} {
    set_clock_uncertainty -setup [expr {0.03 * $period($clock)}] [get_clocks $clock]
    set_clock_uncertainty -hold 8 [get_clocks $clock]
}
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM views are typical only, so their own delays carry twice the cell derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram* */fakeregfile*}]

# Mode pins
if {$scan_mode} {
    # Test mode bypasses the SRAM arrays and holds the TAP in Test-Logic-Reset.
    set_case_analysis 1 [get_ports test_mode]
} else {
    # Functional and BIST modes run with the scan logic idle.
    set_case_analysis 0 [get_ports test_mode]
}
if {$mode eq "shift"} {
    # Shift mode times the chains only.
    set_case_analysis 1 [get_ports scan_en]
} else {
    # Every other mode captures through the functional D inputs.
    set_case_analysis 0 [get_ports scan_en]
}

# The BIST select register steers every SRAM wrapper between the encoder and the March C- sequencers.
# Its flop stores the select, so QN reads 1 while the encoder owns the macros; synthesis sees the
# register before mapping, with a plain Q that reads 0.
set bist_select [get_cells u_bist.bist_select*]
if {$mode eq "func"} {
    foreach pin [get_pins -of_objects $bist_select -filter "direction == output"] {
        # Functional mode times the encoder side of the wrappers only.
        set_case_analysis [string match */QN [get_full_name $pin]] $pin
    }
}

# Drivers and loads
# The block's timing views are written without drivers, because a timing model counts the driver's
# delay into every arc and the integrating level brings its own.
set inputs [all_inputs -no_clocks]
if {![info exists ::dhe_views]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk cfg_clk tck}]
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $inputs
}
set_load 4 [get_ports {s_axis_tready m_axis_tdata* m_axis_tkeep* m_axis_tvalid m_axis_tlast}]
set_load 10 [get_ports {cfg_rdata* cfg_ack tdo tdo_en scan_out*}]

# Port budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside(clk) [at_mean_arrival clk]
set outside(cfg_clk) [at_mean_arrival cfg_clk]
set outside(tck) [at_mean_arrival tck]

if {$scan_mode} {
    set stream_in [expr {0.5 * $period(clk)}]
    set stream_out [expr {0.5 * $period(clk)}]
    set register_in [expr {0.5 * $period(cfg_clk)}]
    set register_out [expr {0.5 * $period(cfg_clk)}]
} else {
    set stream_in 470
    set stream_out 530
    set register_in 5000
    set register_out 5000
}
set tap_delay [expr {0.5 * $period(tck)}]
set scan_delay [expr {0.5 * $period(clk)}]

# Token and output streams
set_input_delay {*}$outside(clk) -max $stream_in [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tlast m_axis_tready}]
set_input_delay {*}$outside(clk) -min 0 [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tlast m_axis_tready}]
set_output_delay {*}$outside(clk) -max $stream_out [get_ports {s_axis_tready m_axis_tdata* m_axis_tkeep* m_axis_tvalid m_axis_tlast}]
set_output_delay {*}$outside(clk) -min 0 [get_ports {s_axis_tready m_axis_tdata* m_axis_tkeep* m_axis_tvalid m_axis_tlast}]

# Register port
set_input_delay {*}$outside(cfg_clk) -max $register_in [get_ports {cfg_req cfg_we cfg_addr* cfg_wdata*}]
set_input_delay {*}$outside(cfg_clk) -min 0 [get_ports {cfg_req cfg_we cfg_addr* cfg_wdata*}]
set_output_delay {*}$outside(cfg_clk) -max $register_out [get_ports {cfg_rdata* cfg_ack}]
set_output_delay {*}$outside(cfg_clk) -min 0 [get_ports {cfg_rdata* cfg_ack}]

# TAP; tdo and tdo_en leave on the falling edge of tck
set_input_delay {*}$outside(tck) -max $tap_delay [get_ports {tms tdi}]
set_input_delay {*}$outside(tck) -min 0 [get_ports {tms tdi}]
set_output_delay {*}$outside(tck) -clock_fall -max $tap_delay [get_ports {tdo tdo_en}]
set_output_delay {*}$outside(tck) -clock_fall -min 0 [get_ports {tdo tdo_en}]

# Scan
set_input_delay {*}$outside(clk) -max $scan_delay [get_ports {scan_in* scan_en test_mode}]
set_input_delay {*}$outside(clk) -min 0 [get_ports {scan_in* scan_en test_mode}]
set_output_delay {*}$outside(clk) -max $scan_delay [get_ports scan_out*]
set_output_delay {*}$outside(clk) -min 0 [get_ports scan_out*]

# Asynchronous resets
# Each reset enters through its own synchronizer (trst_n clears the TAP directly). It arrives with its
# clock's edge and is bounded to one period of that clock, with hold left to the synchronizer.
foreach {reset clock} {rst_n clk cfg_rst_n cfg_clk trst_n tck} {
    set_input_delay {*}$outside($clock) 0 [get_ports $reset]
    # An asynchronous input: bounded to one period, with no hold relation to its clock.
    set_max_delay -ignore_clock_latency $period($clock) -from [get_ports $reset]
    # An asynchronous input: no hold relation to its clock.
    set_false_path -hold -from [get_ports $reset]
}

# Crossings
# In functional and BIST modes the three clocks are unrelated, and every path between two of them ends at a
# synchronizer's first stage or at a register loaded under a synchronized strobe. We find those ends by
# tracing each domain's registers forward, and bound the paths to one period of the faster clock.
if {!$scan_mode} {
    foreach launch {clk cfg_clk tck} {
        set reach($launch) [get_fanout -from [all_registers -clock $launch -output_pins] -endpoints_only]
    }
    foreach capture {clk cfg_clk tck} {
        set capture_pins {}
        foreach pin [all_registers -clock $capture -data_pins] {
            dict set capture_pins [get_full_name $pin] 1
        }
        foreach launch {clk cfg_clk tck} {
            if {$launch eq $capture} continue
            set ends {}
            foreach pin $reach($launch) {
                if {[dict exists $capture_pins [get_full_name $pin]]} {
                    lappend ends $pin
                }
            }
            if {![llength $ends]} continue
            set bound [expr {min($period($launch), $period($capture))}]
            # A crossing into a synchronizer or a qualified register, bounded to one period.
            set_max_delay -ignore_clock_latency $bound -from [get_clocks $launch] -to $ends
            # Hold across the crossing is left to the synchronizer's second stage.
            set_false_path -hold -from [get_clocks $launch] -to $ends
        }
    }
}

# BIST select
if {$mode eq "bist"} {
    set wrapper_cells {}
    foreach cell [all_registers -cells] {
        if {[string match {u_*_ram[0-9].*} [get_full_name $cell]]} {
            lappend wrapper_cells $cell
        }
    }
    # Every macro enable is held off for 16 cycles after the select changes, so the select has 16 cycles
    # to settle in the wrappers.
    set_multicycle_path -setup 16 -from $bist_select -to $wrapper_cells
    # The hold edge follows the setup edge back to the launch cycle.
    set_multicycle_path -hold 15 -from $bist_select -to $wrapper_cells
}
