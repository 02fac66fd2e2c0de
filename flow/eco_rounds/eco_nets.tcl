# ============================================================================
# eco_nets.tcl : nets that an ECO round routes again
# ============================================================================

set bin [ord::microns_to_dbu 10.0]
set bins [dict create]
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    for {set bx [expr {[$box xMin] / $bin}]} {$bx <= [$box xMax] / $bin} {incr bx} {
        for {set by [expr {[$box yMin] / $bin}]} {$by <= [$box yMax] / $bin} {incr by} {
            dict lappend bins $bx,$by $inst
        }
    }
}

proc add_nets {inst {terms {}}} {
    upvar nets nets
    foreach iterm [$inst getITerms] {
        if {[llength $terms] && [[$iterm getMTerm] getName] ni $terms} continue
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set nets [$net getName] $net
        }
    }
}

# Standard cells within the margin (um) of the instance's box
proc neighbours {inst margin} {
    upvar #0 bin bin bins bins
    set margin [ord::microns_to_dbu $margin]
    set box [$inst getBBox]
    set xl [expr {[$box xMin] - $margin}]
    set yl [expr {[$box yMin] - $margin}]
    set xh [expr {[$box xMax] + $margin}]
    set yh [expr {[$box yMax] + $margin}]
    set found [dict create]
    for {set bx [expr {$xl / $bin}]} {$bx <= $xh / $bin} {incr bx} {
        for {set by [expr {$yl / $bin}]} {$by <= $yh / $bin} {incr by} {
            if {![dict exists $bins $bx,$by]} continue
            foreach other [dict get $bins $bx,$by] {
                if {[[$other getMaster] isBlock]} continue
                set near [$other getBBox]
                if {[$near xMax] < $xl || [$near xMin] > $xh || [$near yMax] < $yl || [$near yMin] > $yh} continue
                dict set found $other 1
            }
        }
    }
    return [dict keys $found]
}

# Clock nets of neighbours keep their wires, since a rerouted clock net
# moves the arrival at every register that it clocks.
proc add_neighbours {inst} {
    upvar nets nets
    foreach other [neighbours $inst 1.0] {
        foreach iterm [$other getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ne "CLOCK"} {
                dict set nets [$net getName] $net
            }
        }
    }
}

# Nets of the cells within 1 um of the cells of the given nets (a dict)
# that lie within 2 um of a violation box {xl yl xh yh}
proc nets_around {found boxes} {
    set nets [dict create]
    set margin [ord::microns_to_dbu 2.0]
    dict for {name net} $found {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set box [$inst getBBox]
            foreach violation $boxes {
                lassign $violation bxl byl bxh byh
                if {[$box xMax] + $margin < $bxl || [$box xMin] - $margin > $bxh ||
                    [$box yMax] + $margin < $byl || [$box yMin] - $margin > $byh} continue
                add_neighbours $inst
                break
            }
        }
    }
    return $nets
}

proc destroy_wires {nets} {
    dict for {name net} $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}
