source flow/platform.tcl
set level $::env(LEVEL)
set build $::env(BUILD)
source_settings $level
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# the placement after global route, read from its DEF since the viewer's database is older, and routed again
# with the stage's layers and reserve
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $sram_lef
foreach lef $block_lefs {
    read_lef $lef
}
read_def $build/7_grt.def
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
foreach {layers adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
}
global_route

# the router's use of each gcell over its capacity, with cells and partitions beneath
set options {}
foreach {control visible} {
    {Shape Types/Special Routing/*} false
    {Shape Types/Routing/*} false
    {Shape Types/Pins} false
    {Heat Maps/Routing Congestion} true
    {Misc/Scale bar} true
} {
    lappend options -display_option [list $control $visible]
}
file mkdir doc/images
set suffix [expr {[info exists ::env(PICTURE_SUFFIX)] ? $::env(PICTURE_SUFFIX) : ""}]
# two thirds of the layout picture's width, since the map's texture makes the file large
save_image -width [expr {$picture_width * 2 / 3}] {*}$options doc/images/${level}_congestion${suffix}.png
