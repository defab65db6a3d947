set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [$block findBTerm scan_en]
if {$scan_enable eq "NULL"} {
    error "the netlist has no scan_en port"
}
set scan_enable_net [$scan_enable getNet]

# scan ports that the netlist lacks are added, one per chain
set chain_total 0
foreach group $scan_chains {
    lassign $group clock chains first
    set chain_total [expr {max($chain_total, $first + $chains)}]
}
foreach name {scan_in scan_out} direction {INPUT OUTPUT} {
    for {set bit 0} {$bit < $chain_total} {incr bit} {
        if {[$block findBTerm "$name\[$bit\]"] eq "NULL"} {
            set net [odb::dbNet_create $block "$name\[$bit\]"]
            set port [odb::dbBTerm_create $net "$name\[$bit\]"]
            $port setIoType $direction
            $port setSigType SIGNAL
            puts "added port $name\[$bit\]"
        }
    }
}

# every flop becomes its scan twin, with the enable on scan_en and the scan input left for stitching
set swapped {}
set refused {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^(DFF|SDF|DHL|DLL|ICG)[A-Za-z0-9]*_(ASAP7_75t_[A-Z]+)$} [$master getName] -> kind suffix]} {
        continue
    }
    regexp {^([A-Za-z0-9]+)_ASAP7} [$master getName] -> type
    if {$kind eq "ICG" && [[$inst findITerm SE] getNet] ne $scan_enable_net} {
        error "clock gate [$inst getName] has its test enable off scan_en"
    }
    if {$kind in {SDF ICG}} {
        continue
    }
    if {![dict exists $scan_equivalents $type]} {
        lappend refused "[$inst getName] ([$master getName])"
        continue
    }
    set scan_master [$db findMaster "[dict get $scan_equivalents $type]_$suffix"]
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable_net
    dict incr swapped [$scan_master getName]
}
if {[llength $refused]} {
    error "no scan equivalent for [llength $refused] sequential cells: [lrange $refused 0 9]"
}
dict for {master count} $swapped {
    puts "scan flops $master: $count"
}
