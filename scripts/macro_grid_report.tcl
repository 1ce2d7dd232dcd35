# share of each macro supply pin's metal that a via of the power grid lands on

if {[info exists ::env(LAYOUT_DB)]} {
    read_db $::env(LAYOUT_DB)
} else {
    set platform $::env(FLOW_HOME)/platforms/asap7
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {R L SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    read_lef $platform/lef/fakeram7_64x256.lef
    read_def $::env(LAYOUT_DEF)
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# a master's box as placed, for the orientations that keep rails horizontal
proc placed_box {inst box} {
    set master [$inst getMaster]
    set width [$master getWidth]
    set height [$master getHeight]
    set bbox [$inst getBBox]
    set x0 [$bbox xMin]
    set y0 [$bbox yMin]
    set x1 [$box xMin]
    set x2 [$box xMax]
    set y1 [$box yMin]
    set y2 [$box yMax]
    switch [$inst getOrient] {
        R0 {
            return [list [expr {$x0 + $x1}] [expr {$y0 + $y1}] [expr {$x0 + $x2}] [expr {$y0 + $y2}]]
        }
        MY {
            return [list [expr {$x0 + $width - $x2}] [expr {$y0 + $y1}] [expr {$x0 + $width - $x1}] [expr {$y0 + $y2}]]
        }
        MX {
            return [list [expr {$x0 + $x1}] [expr {$y0 + $height - $y2}] [expr {$x0 + $x2}] [expr {$y0 + $height - $y1}]]
        }
        R180 {
            return [list [expr {$x0 + $width - $x2}] [expr {$y0 + $height - $y2}] \
                [expr {$x0 + $width - $x1}] [expr {$y0 + $height - $y1}]]
        }
    }
    error "[$inst getName] is placed [$inst getOrient], which this report does not handle"
}

proc overlaps {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}

proc microns {box} {
    global dbu
    set values {}
    foreach value $box {
        lappend values [format %.3f [expr {double($value) / $dbu}]]
    }
    return [format "(%s %s) (%s %s)" {*}$values]
}

proc shapes_of {shapes key} {
    if {[dict exists $shapes $key]} {
        return [dict get $shapes $key]
    }
    return {}
}

# cuts and wires of the supply nets
# a cut is kept under the layer below it, a wire under its own layer
set cuts [dict create]
set wires [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    set net_name [$net getName]
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia]} {
                dict lappend wires $net_name,[[$sbox getTechLayer] getName] \
                    [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
                continue
            }
            set via [$sbox getBlockVia]
            if {$via eq "NULL"} {
                set via [$sbox getTechVia]
            }
            set bottom [[$via getBottomLayer] getName]
            lassign [$sbox getViaXY] x y
            foreach box [$via getBoxes] {
                if {[[$box getTechLayer] getType] eq "CUT"} {
                    dict lappend cuts $net_name,$bottom [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                        [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
                }
            }
        }
    }
}

# supply pins of every macro
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros [$inst getName]
    }
}
set short 0
foreach macro [lsort $macros] {
    set inst [$block findInst $macro]
    set lower_edge [[$inst getBBox] yMin]
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        set net [$iterm getNet]
        if {[$mterm getSigType] ni {POWER GROUND} || $net eq "NULL"} {
            continue
        }
        set net_name [$net getName]
        set total 0.0
        set joined 0.0
        set shapes 0
        set joined_shapes 0
        set misses {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [$box getTechLayer]
                set shape [placed_box $inst $box]
                lassign $shape x1 y1 x2 y2
                set area [expr {double($x2 - $x1) * ($y2 - $y1)}]
                set total [expr {$total + $area}]
                incr shapes
                set landed 0
                foreach cut [shapes_of $cuts $net_name,[$layer getName]] {
                    if {[overlaps $cut $shape]} {
                        set landed 1
                        break
                    }
                }
                if {$landed} {
                    set joined [expr {$joined + $area}]
                    incr joined_shapes
                    continue
                }

                # wires of the net on the next layer up that pass over the shape
                set upper [[$layer getUpperLayer] getUpperLayer]
                set crossings 0
                foreach wire [shapes_of $wires $net_name,[$upper getName]] {
                    if {[overlaps $wire $shape]} {
                        incr crossings
                    }
                }
                lappend misses [list [$layer getName] $shape $area $crossings [$upper getName]]
            }
        }

        set share [expr {$total > 0 ? 100.0 * $joined / $total : 0.0}]
        puts [format "%s %s: %.1f%% of the pin's metal joined, %d of %d shapes" \
            $macro [$mterm getName] $share $joined_shapes $shapes]
        foreach miss $misses {
            lassign $miss layer shape area crossings upper
            set height [expr {double([lindex $shape 1] - $lower_edge) / $dbu}]
            puts [format "  no via: %s %s, %.1f%% of the pin, %.3f um above the macro's lower edge, under %d %s wires" \
                $layer [microns $shape] [expr {100.0 * $area / $total}] $height $crossings $upper]
        }
        if {$joined < $total} {
            incr short
        }
    }
}

if {$short > 0} {
    puts "macro grid: $short supply pins have metal that no via joins"
    exit 1
}
puts "macro grid: every supply pin's metal is joined"
