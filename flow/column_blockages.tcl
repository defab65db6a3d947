# A memory whose pin column lies on a track of the layer above its pins got vias dropped onto the pins,
# whose enclosures came too near the memory's own supply shapes. An obstruction of the column's own width
# on that layer, for the route only, has the router reach the pins along their own layer from the channel.
proc add_column_blockages {layer_name} {
    set blockages {}
    if {$layer_name eq ""} {
        return $blockages
    }
    set block [ord::get_db_block]
    set layer [[ord::get_db_tech] findLayer $layer_name]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set boxes {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
                set box [$iterm getBBox]
                lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        set x1 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]]
        set y1 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
        set x2 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]
        set y2 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
        lappend blockages [odb::dbObstruction_create $block $layer $x1 $y1 $x2 $y2]
    }
    return $blockages
}
