source flow/platform.tcl
set level $::env(LEVEL)
set build $::env(BUILD)
source_settings $level
set stage [expr {[info exists ::env(PICTURE_STAGE)] ? $::env(PICTURE_STAGE) : "5_place"}]

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $sram_lef
foreach lef $block_lefs {
    read_lef $lef
}
read_def $build/$stage.def

# cells, macros and signal pins; the supply grid and its pins would hide them
set options {}
foreach {control visible} {
    {Shape Types/Special Routing/*} false
    {Shape Types/Pins} true
    Layers/M6 false
    Layers/M7 false
    Layers/M8 false
    Layers/M9 false
    {Misc/Scale bar} true
} {
    lappend options -display_option [list $control $visible]
}
file mkdir doc/images
set name [expr {$stage eq "5_place" ? "place" : $stage}]
set suffix [expr {[info exists ::env(PICTURE_SUFFIX)] ? $::env(PICTURE_SUFFIX) : ""}]
save_image -width $picture_width {*}$options doc/images/${level}_${name}${suffix}.png
