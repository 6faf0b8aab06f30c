# Fast corner views, and a scene for each mode at SS and FF; the SS views come from load.tcl
set slow_views {}
set fast_views {}
foreach vt {R L SL} {
    foreach {group date} {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120} {
        lappend slow_views $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_$date.lib.gz
        lappend fast_views $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_FF_nldm_$date.lib.gz
    }
    lappend slow_views $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
    lappend fast_views $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_FF_nldm_220123.lib
}
foreach view $fast_views {
    read_liberty $view
}
# The SRAMs have one view, which serves at both corners under the SDC's own derate.
foreach macro $::env(MACROS) {
    lappend slow_views $platform/lib/NLDM/$macro.lib
    lappend fast_views $platform/lib/NLDM/$macro.lib
}

proc define_mode_scenes {modes} {
    foreach mode $modes {
        define_scene ${mode}_ss -mode $mode -liberty $::slow_views
        define_scene ${mode}_ff -mode $mode -liberty $::fast_views
    }
}
