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
# checked after the route instead (corner_markers), and each marker is
# patched (patch_corner) or, where no patch fits, both its nets are routed
# again.

# Shapes of a wire: {via VIA X Y} for a via and {rect LAYER XL YL XH YH}
# for a segment or a patch. Patches are decoded apart, since the path
# iterator leaves them out; a patch's four offsets from the last point
# follow its opcode in the wire's data.
proc wire_shapes {wire} {
    set shapes {}
    set paths [odb::dbWirePathItr]
    set path  [odb::dbWirePath]
    set item  [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $item]} {
            set shape [$item cget -shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                lappend shapes [concat via $via [$shape getViaXY]]
            } else {
                lappend shapes [list rect [$shape getTechLayer] \
                    [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
    }

    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set op [$decoder next]] != 12} {
        if {$op == 4 || $op == 5} {
            lassign [$decoder getPoint] x y
        } elseif {$op == 8} {
            set id [$decoder getJunctionId]
            lassign [list [$wire getData $id] [$wire getData [expr {$id + 1}]] \
                [$wire getData [expr {$id + 2}]] [$wire getData [expr {$id + 3}]]] dx1 dy1 dx2 dy2
            lappend shapes [list rect [$decoder getLayer] \
                [expr {$x + min($dx1, $dx2)}] [expr {$y + min($dy1, $dy2)}] \
                [expr {$x + max($dx1, $dx2)}] [expr {$y + max($dy1, $dy2)}]]
        }
    }
    return $shapes
}

proc hold_routes {block} {
    global held
    set held {}
    set boxes 0
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set swire [odb::dbSWire_create $net ROUTED]

        foreach shape [wire_shapes $wire] {
            if {[lindex $shape 0] eq "via"} {
                lassign $shape -> via x y
                odb::dbSBox_create $swire $via $x $y NONE
            } else {
                lassign $shape -> layer xl yl xh yh
                odb::dbSBox_create $swire $layer $xl $yl $xh $yh NONE
            }
            incr boxes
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
# worker edge are therefore kept apart, and the tiles start on worker
# edges. Some of them are real, though: sign-off found 6 on run 49's
# patched route, all on worker edges. The check of the whole die at once
# ran out of memory at 42 GB, so it runs in tiles.
# Returns the number of corner markers off worker edges, their signal nets
# (a dict), those markers as {layer xl yl xh yh names} in database units,
# the markers of every other type off worker edges as {type layer xl yl xh
# yh names}, and the corner markers on worker edges.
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
    set markers {}
    set others {}
    set edge_markers {}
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
                if {![regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)} $line -> bxl byl bxh byh layer]} continue
                set bxl [expr {round($bxl * $dbu)}]
                set byl [expr {round($byl * $dbu)}]
                set bxh [expr {round($bxh * $dbu)}]
                set byh [expr {round($byh * $dbu)}]
                set kx [expr {int(ceil(double($bxl - $x0) / $worker_x))}]
                set ky [expr {int(ceil(double($byl - $y0) / $worker_y))}]
                set on_edge [expr {$x0 + $kx * $worker_x <= $bxh || $y0 + $ky * $worker_y <= $byh}]
                set names {}
                foreach {-> name} [regexp -all -inline {net:(\S+)} $sources] {
                    lappend names $name
                }
                if {$on_edge} {
                    if {$type eq "Corner Spacing"} {
                        lappend edge_markers [list $layer $bxl $byl $bxh $byh $names]
                        puts $out "worker edge: $sources [string trim $line]"
                    }
                    continue
                }
                if {$type ne "Corner Spacing"} {
                    lappend others [list $type $layer $bxl $byl $bxh $byh $names]
                    continue
                }
                incr count
                lappend markers [list $layer $bxl $byl $bxh $byh $names]
                puts $out "$sources [string trim $line]"
                foreach name $names {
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
    return [list $count $nets $markers $others $edge_markers]
}

# ----------------------------------------------------------------------------
# Corner markers patched
# ----------------------------------------------------------------------------

# Every corner marker of run 46's last touch-up lay between the ends of two
# shapes on neighbouring tracks, 0.018 um apart across the tracks (0.024 on
# M4) and 0 to 0.008 um apart along them, mostly via enclosures. The check
# measures the corner spacing (0.02 um on M2 and M3) on each axis, so the
# ends clear it once they overlap along the tracks, where the parallel
# spacing of 0.018 um holds. patch_corner extends one of the two shapes
# along the layer's direction past the other's end by one grid step, as a
# patch of its net's wire (run 49). A patched marker is checked again in a
# session of its own, since the router's check keeps the design that it
# first read. A marker on a worker edge is patched only where the shapes of
# both its nets have a convex corner on it, which a wire cut at the edge
# has not (61 markers on worker edges of run 49's route had a shape corner
# of both nets on them, where sign-off found 6).

# Rectangles of a net's wire on a layer: segments, via enclosures and
# patches, as {xl yl xh yh}.
proc net_rects {net layer} {
    set rects {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $rects
    }
    foreach shape [wire_shapes $wire] {
        if {[lindex $shape 0] eq "via"} {
            lassign $shape -> via x y
            foreach box [$via getBoxes] {
                if {[$box getTechLayer] ne $layer} continue
                lappend rects [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                    [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
            }
        } elseif {[lindex $shape 1] eq $layer} {
            lappend rects [lrange $shape 2 end]
        }
    }
    return $rects
}

# A point is a convex corner of a net's shapes where the shapes cover one
# of the four unit squares around it. A shape's corner under another shape
# of the same net is none, though the check shows it where a worker edge
# cuts the other shape.
proc convex_corner {rects x y} {
    set covered 0
    foreach {dx dy} {-1 -1 0 -1 -1 0 0 0} {
        set sx [expr {$x + $dx}]
        set sy [expr {$y + $dy}]
        foreach rect $rects {
            lassign $rect xl yl xh yh
            if {$xl <= $sx && $xh >= $sx + 1 && $yl <= $sy && $yh >= $sy + 1} {
                incr covered
                break
            }
        }
    }
    return [expr {$covered == 1}]
}

# Extends a shape with a corner on the marker's box along the layer past
# the box by one grid step. Returns {net layer xl yl xh yh} of the patch, or
# an empty list when no signal net has such a shape, or, with every set,
# when one of them has none.
proc patch_corner {block marker {every 0}} {
    lassign $marker layer_name x1 y1 x2 y2 names
    set tech [[ord::get_db] getTech]
    set layer [$tech findLayer $layer_name]
    set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
    set step 1
    if {[$tech hasManufacturingGrid]} {
        set step [$tech getManufacturingGrid]
    }
    set patches {}
    set signal_nets 0
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        incr signal_nets
        set rects [net_rects $net $layer]
        foreach rect $rects {
            lassign $rect xl yl xh yh
            set patch {}
            if {$vertical && ($xh == $x1 || $xl == $x2)} {
                set corner_x [expr {$xh == $x1 ? $xh : $xl}]
                if {$yh == $y1} {
                    set patch [list $xl $yh $xh [expr {$y2 + $step}]]
                    set corner [list $corner_x $yh]
                } elseif {$yl == $y2} {
                    set patch [list $xl [expr {$y1 - $step}] $xh $yl]
                    set corner [list $corner_x $yl]
                }
            } elseif {!$vertical && ($yh == $y1 || $yl == $y2)} {
                set corner_y [expr {$yh == $y1 ? $yh : $yl}]
                if {$xh == $x1} {
                    set patch [list $xh $yl [expr {$x2 + $step}] $yh]
                    set corner [list $xh $corner_y]
                } elseif {$xl == $x2} {
                    set patch [list [expr {$x1 - $step}] $yl $xl $yh]
                    set corner [list $xl $corner_y]
                }
            }
            if {[llength $patch] && [convex_corner $rects {*}$corner]} {
                lappend patches $net $patch
                break
            }
        }
    }
    if {![llength $patches] || ($every && [llength $patches] < 2 * $signal_nets)} {
        return {}
    }

    lassign $patches net patch
    lassign $patch pxl pyl pxh pyh
    set encoder [odb::dbWireEncoder]
    $encoder append [$net getWire]
    $encoder newPath $layer ROUTED
    $encoder addPoint $pxl $pyl
    $encoder addRect 0 0 [expr {$pxh - $pxl}] [expr {$pyh - $pyl}]
    $encoder end
    return [concat [list [$net getName] $layer_name] $patch]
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
