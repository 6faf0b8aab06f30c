# Picture of a placed DEF: macros, the layers named in IMAGE_LAYERS and the placement density
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(MACROS) {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(DEF)

set options {}
foreach layer [[[ord::get_db] getTech] getLayers] {
    set name [$layer getName]
    if {![regexp {^[MV]\d$} $name]} continue
    lappend options -display_option [list Layers/$name [expr {$name in $::env(IMAGE_LAYERS)}]]
}
if {![info exists ::env(IMAGE_DENSITY)] || $::env(IMAGE_DENSITY)} {
    lappend options -display_option {{Heat Maps/Placement Density} true}
}
save_image -width $::env(IMAGE_WIDTH) {*}$options $::env(IMAGE)
