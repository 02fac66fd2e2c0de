# ============================================================================
# eco_hold.tcl : routed nets held as special wires around an ECO route
# ============================================================================

# On a routed block the detailed router sweeps the whole die, however few
# nets were changed (45 minutes an iteration here). Each net that keeps its
# wire is therefore made special for the route, with its shapes as special
# boxes and without its guides, and gets its own wire and guides back after.
# The router then routes only the nets without a wire. It checks no corner
# spacing against special wires, so a rerouted wire can end too close to a
# held corner (42 markers in sign-off). Keeping the nets within 1 um of the
# rerouted ones regular made the route as slow as a full one and brought
# DRT-1231 back in two attempts, so it was taken out again. The corners are
# checked after the route instead (corner_markers), and both nets of each
# marker are routed again.

proc hold_routes {block} {
    global held
    set held {}
    set boxes 0
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set swire [odb::dbSWire_create $net ROUTED]

        # Segments and vias
        set paths [odb::dbWirePathItr]
        set path  [odb::dbWirePath]
        set item  [odb::dbWirePathShape]
        $paths begin $wire
        while {[$paths getNextPath $path]} {
            while {[$paths getNextShape $item]} {
                set shape [$item cget -shape]
                if {[$shape isVia]} {
                    lassign [$shape getViaXY] x y
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} {
                        set via [$shape getVia]
                    }
                    odb::dbSBox_create $swire $via $x $y NONE
                } else {
                    odb::dbSBox_create $swire [$shape getTechLayer] \
                        [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
                }
                incr boxes
            }
        }

        # Patches, which the path iterator leaves out. A patch's four
        # offsets from the last point follow its opcode in the wire's data.
        set decoder [odb::dbWireDecoder]
        $decoder begin $wire
        while {[set op [$decoder next]] != 12} {
            if {$op == 4 || $op == 5} {
                lassign [$decoder getPoint] x y
            } elseif {$op == 8} {
                set id [$decoder getJunctionId]
                lassign [list [$wire getData $id] [$wire getData [expr {$id + 1}]] \
                    [$wire getData [expr {$id + 2}]] [$wire getData [expr {$id + 3}]]] dx1 dy1 dx2 dy2
                odb::dbSBox_create $swire [$decoder getLayer] \
                    [expr {$x + min($dx1, $dx2)}] [expr {$y + min($dy1, $dy2)}] \
                    [expr {$x + max($dx1, $dx2)}] [expr {$y + max($dy1, $dy2)}] NONE
                incr boxes
            }
        }

        set guides {}
        foreach guide [$net getGuides] {
            lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested]]
        }
        $net clearGuides
        $wire detach
        $net setSpecial
        lappend held [list $net $wire $guides]
    }
    return $boxes
}

proc release_routes {} {
    global held
    foreach entry $held {
        lassign $entry net wire guides
        $net destroySWires
        $net clearSpecial
        $wire attach $net
        foreach guide $guides {
            lassign $guide layer via_layer box congested
            odb::dbGuide_create $net $layer $via_layer $box $congested
        }
    }
    set count [llength $held]
    set held {}
    return $count
}

# ----------------------------------------------------------------------------
# Corner spacing after the route
# ----------------------------------------------------------------------------

# The router's check runs in workers of seven GCells from the grid origin,
# and a wire cut at a worker's edge shows corners that are not there (58 of
# 105 corner markers on run 35's database, run 38). Markers that touch a
# worker edge are dropped, and the tiles start on worker edges. The check
# of the whole die at once ran out of memory at 42 GB, so it runs in tiles.
proc corner_markers {block report} {
    set grid [$block getGCellGrid]
    set edges {}
    foreach axis {X Y} {
        set lines [$grid getGrid$axis]
        set worker [expr {7 * ([lindex $lines 1] - [lindex $lines 0])}]
        set origin [lindex $lines 0]
        lappend edges $origin $worker
    }
    lassign $edges x0 worker_x y0 worker_y

    # Four by three tiles, each a whole number of workers
    set die [$block getDieArea]
    set tile_x [expr {$worker_x * int(ceil(double([$die xMax] - $x0) / $worker_x / 4))}]
    set tile_y [expr {$worker_y * int(ceil(double([$die yMax] - $y0) / $worker_y / 3))}]
    set dbu [$block getDbUnitsPerMicron]
    set nets [dict create]
    set count 0
    set out [open $report w]
    for {set xl $x0} {$xl < [$die xMax]} {incr xl $tile_x} {
        for {set yl $y0} {$yl < [$die yMax]} {incr yl $tile_y} {
            set tile $report.tile
            drt::check_drc -box [list $xl $yl [expr {$xl + $tile_x}] [expr {$yl + $tile_y}]] -output_file $tile
            set stream [open $tile]
            set type ""
            set sources {}
            foreach line [split [read $stream] \n] {
                if {[regexp {^violation type: (.*)$} $line -> type]} continue
                if {[regexp {srcs: (.*)$} $line -> sources]} continue
                if {$type ne "Corner Spacing"} continue
                if {![regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $line -> bxl byl bxh byh]} continue
                set bxl [expr {round($bxl * $dbu)}]
                set byl [expr {round($byl * $dbu)}]
                set bxh [expr {round($bxh * $dbu)}]
                set byh [expr {round($byh * $dbu)}]
                set kx [expr {int(ceil(double($bxl - $x0) / $worker_x))}]
                set ky [expr {int(ceil(double($byl - $y0) / $worker_y))}]
                if {$x0 + $kx * $worker_x <= $bxh || $y0 + $ky * $worker_y <= $byh} continue
                incr count
                puts $out "$sources [string trim $line]"
                foreach {-> name} [regexp -all -inline {net:(\S+)} $sources] {
                    set net [$block findNet $name]
                    if {$net eq "NULL"} {
                        error "corner marker names net $name, which is not in the block"
                    }
                    if {[$net getSigType] ni {POWER GROUND}} {
                        dict set nets $name $net
                    }
                }
            }
            close $stream
            file delete $tile
        }
    }
    close $out

    # The check leaves its markers in the block.
    set category [$block findMarkerCategory DRC]
    if {$category ne "NULL"} {
        odb::dbMarkerCategory_destroy $category
    }
    return [list $count $nets]
}

# Adds "net NAME" lines for the given nets to a list file of a round (the
# touch-up or the fix list), keeping what it held, and returns how many
# lines it holds then.
proc add_to_list {path names} {
    set lines {}
    if {[file exists $path]} {
        set stream [open $path]
        set lines [split [string trim [read $stream]] \n]
        close $stream
    }
    foreach name $names {
        lappend lines "net $name"
    }
    set lines [lsort -unique $lines]
    set stream [open $path w]
    puts $stream [join $lines \n]
    close $stream
    return [llength $lines]
}
