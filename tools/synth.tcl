# Synthesis of dhe with gatesyn, flat, at the slow corner
set platform $::env(PLATFORM_DIR)
set out $::env(SYNTH_DIR)
set_thread_count $::env(NUM_THREADS)

# Libraries: SS, three Vt flavours mixed by cost; the SRAM views come last
foreach vt {R L SL} {
    foreach group {INVBUF_${vt}VT_SS_nldm_220122.lib.gz SIMPLE_${vt}VT_SS_nldm_211120.lib.gz
                   AO_${vt}VT_SS_nldm_211120.lib.gz OA_${vt}VT_SS_nldm_211120.lib.gz SEQ_${vt}VT_SS_nldm_220123.lib} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_[subst $group]
    }
}
foreach macro $::env(MACROS) {
    read_liberty $platform/lib/NLDM/$macro.lib
}
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef -library $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(MACROS) {
    read_lef -library $platform/lef/$macro.lef
}

# Cells
# Scan flops are swapped in after the floorplan, so only flops with a scan twin may be used (no DFFHQx4,
# DFFLQx4). Clock gates come from the RTL alone, since gating is not inferred.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DHL* DLL*}

# Sources, package first
set sources {}
set list [open $::env(RTL_LIST)]
foreach line [split [read $list] \n] {
    set line [string trim $line]
    if {$line ne "" && ![string match #* $line] && ![string match //* $line]} {
        lappend sources $line
    }
}
close $list
read_rtl -top dhe {*}$sources

# Registers keep their names and polarity so that the netlist can be compared register by register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# Every clock gate of the RTL stays, also one whose enable synthesis could prove constant.
set_dont_touch [get_cells *.u_cell]

synthesize -effort high -stages $out/stages
report_results > $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_cell_usage -flat > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt
write_register_record -flat $out/registers.tsv
write_netlist -flat $out/dhe.v
