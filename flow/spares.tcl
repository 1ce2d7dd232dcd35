source [file join [file dirname [info script]] plan.tcl]
global channel_x1 channel_x2 channel_y1 segments samples occupied bin obstacles
set ::spare_site_width $site_width
set db [ord::get_db]

# accumulator channel, between the halos of the cluster's columns
set left_box [[$block findInst u_acc_a0.u_ram] getBBox]
set right_box [[$block findInst u_acc_a1.u_ram] getBBox]
set channel_x1 [expr {[$left_box xMax] / double($dbu) + $halo}]
set channel_x2 [expr {[$right_box xMin] / double($dbu) - $halo}]
set channel_y1 [expr {min([[[$block findInst u_acc_b0.u_ram] getBBox] yMin], [[[$block findInst u_acc_b1.u_ram] getBBox] yMin]) / double($dbu)}]
# the compact derivative's channel is copy A's alone, since copy B stands apart
if {[info exists ::env(COMPACT_TOPOLOGY)]} {
  set channel_y1 [expr {min([$left_box yMin], [$right_box yMin]) / double($dbu)}]
}
proc in_channel {x y} {
  global channel_x1 channel_x2 channel_y1
  expr {$x > $channel_x1 && $x < $channel_x2 && $y > $channel_y1}
}

# row segments, and sample sites a micron apart along each
set segments {}
set samples {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [expr {[$box yMin] / double($dbu)}]
  set x1 [expr {[$box xMin] / double($dbu)}]
  set x2 [expr {[$box xMax] / double($dbu)}]
  lappend segments [list $y $x1 $x2 [$row getOrient]]
  for {set x [expr {$x1 + 0.5}]} {$x < $x2} {set x [expr {$x + 1.0}]} {
    lappend samples [list $x [expr {$y + $row_height / 2}]]
  }
}

# occupied area by bins of 4 um, from the global placement
set bin 4.0
set occupied {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isPad]} {
    continue
  }
  lassign [$inst getLocation] x y
  set key [expr {int($x / $dbu / $bin)}],[expr {int($y / $dbu / $bin)}]
  dict incr occupied $key [expr {[$master getWidth] * [$master getHeight]}]
}
proc occupancy {x y} {
  global occupied bin
  set key [expr {int($x / $bin)}],[expr {int($y / $bin)}]
  if {[dict exists $occupied $key]} {
    return [dict get $occupied $key]
  }
  return 0
}

# obstacles that a spare must not overlap: fixed cells, macros and blockages
set obstacles {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER} || [[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc blocked {x1 y1 x2 y2} {
  global obstacles
  foreach box $obstacles {
    lassign $box bx1 by1 bx2 by2
    if {$x1 < $bx2 && $x2 > $bx1 && $y1 < $by2 && $y2 > $by1} {
      return $bx2
    }
  }
  return ""
}

# group places: each next place is the sample farthest from those chosen, and
# a few rounds then move each place to the middle of the samples nearest it,
# over the rows outside the channel for full groups and inside it for small ones
proc nearest {places x y} {
  set best 0
  set best_distance 1e9
  set index 0
  foreach place $places {
    lassign $place px py
    set d [expr {hypot($x - $px, $y - $py)}]
    if {$d < $best_distance} {
      set best $index
      set best_distance $d
    }
    incr index
  }
  return $best
}
proc spread {samples count} {
  set chosen {}
  set distance {}
  foreach sample $samples {
    lappend distance 1e9
  }
  set next 0
  for {set group 0} {$group < $count} {incr group} {
    lassign [lindex $samples $next] gx gy
    lappend chosen [list $gx $gy]
    set best -1
    set index 0
    set updated {}
    foreach sample $samples old $distance {
      lassign $sample x y
      set d [expr {min($old, hypot($x - $gx, $y - $gy))}]
      lappend updated $d
      if {$d > $best} {
        set best $d
        set next $index
      }
      incr index
    }
    set distance $updated
  }
  for {set round 0} {$round < 4} {incr round} {
    set sums {}
    foreach sample $samples {
      lassign $sample x y
      set group [nearest $chosen $x $y]
      if {[dict exists $sums $group]} {
        lassign [dict get $sums $group] sx sy n
        dict set sums $group [list [expr {$sx + $x}] [expr {$sy + $y}] [expr {$n + 1}]]
      } else {
        dict set sums $group [list $x $y 1]
      }
    }
    set moved {}
    set index 0
    foreach place $chosen {
      if {![dict exists $sums $index]} {
        lappend moved $place
      } else {
        lassign [dict get $sums $index] sx sy n
        set cx [expr {$sx / $n}]
        set cy [expr {$sy / $n}]
        set best ""
        foreach sample $samples {
          lassign $sample x y
          set d [expr {hypot($x - $cx, $y - $cy)}]
          if {$best eq "" || $d < [lindex $best 0]} {
            set best [list $d $x $y]
          }
        }
        lappend moved [lrange $best 1 2]
      }
      incr index
    }
    set chosen $moved
  }
  return $chosen
}
set outside {}
set inside {}
set origin {}
foreach sample $samples {
  lassign $sample x y
  if {int(($y - $row_height / 2) / $row_height + 0.5) % 4 != 0 || int($x) % 2 != 0} {
    continue
  }
  if {[in_channel $x $y]} {
    lappend inside $sample
  } else {
    lappend outside $sample
  }
}
set first_outside [lsort -real -index 0 [lsort -real -index 1 $outside]]
set first_inside [lsort -real -index 1 $inside]
set places {}
foreach place [spread $first_outside $::env(SPARE_GROUPS)] {
  lappend places [list full {*}$place]
}
foreach place [spread $first_inside $::env(SPARE_CHANNEL_GROUPS)] {
  lappend places [list channel {*}$place]
}

# the least occupied row site within 6 um of a place
proc settle {x y kind} {
  global samples
  set best ""
  foreach sample $samples {
    lassign $sample sx sy
    if {abs($sx - $x) > 6 || abs($sy - $y) > 6 || [in_channel $sx $sy] != ($kind eq "channel")} {
      continue
    }
    set score [expr {[occupancy $sx $sy] + 0.01 * hypot($sx - $x, $sy - $y)}]
    if {$best eq "" || $score < [lindex $best 0]} {
      set best [list $score $sx $sy]
    }
  }
  return [lrange $best 1 2]
}

proc segment_at {x y} {
  global segments
  foreach segment $segments {
    lassign $segment sy x1 x2 orient
    if {abs($sy - $y) < 1e-3 && $x >= $x1 && $x < $x2} {
      return $segment
    }
  }
  return ""
}

# the group is centred on its place, within the row segment that holds it
proc start_x {x y span} {
  set site_width $::spare_site_width
  set segment [segment_at $x $y]
  if {$segment eq ""} {
    return $x
  }
  lassign $segment sy x1 x2
  set start [expr {max($x1, min($x - $span / 2, $x2 - $span - 0.5))}]
  return [snap $start $site_width up]
}

# cells of a group, the ties first and the flops last
proc group_cells {mix} {
  set cells {}
  foreach {master count} $mix {
    for {set k 0} {$k < $count} {incr k} {
      lappend cells [list $master $k]
    }
  }
  set ties [lsearch -all -inline -glob $cells TIE*]
  set sequential [concat [lsearch -all -inline -glob $cells ICG*] [lsearch -all -inline -glob $cells SDF*]]
  set logic [lsearch -all -inline -not -regexp $cells {^(TIE|ICG|SDF)}]
  concat $ties $logic $sequential
}

# registers of the register interface, for the clock of the nearest groups
set reg_x 0
set reg_y 0
set reg_count 0
foreach inst [$block getInsts] {
  if {[string match {u_reg_if.*} [$inst getName]] && [string match SDF* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    set reg_x [expr {$reg_x + $x / double($dbu)}]
    set reg_y [expr {$reg_y + $y / double($dbu)}]
    incr reg_count
  }
}
if {$reg_count == 0} {
  error "no register of u_reg_if found"
}
set reg_x [expr {$reg_x / $reg_count}]
set reg_y [expr {$reg_y / $reg_count}]
set ranked {}
set index 0
foreach place $places {
  lassign $place kind x y
  if {$kind eq "full"} {
    lappend ranked [list $index [expr {hypot($x - $reg_x, $y - $reg_y)}]]
  }
  incr index
}
set reg_groups {}
foreach entry [lrange [lsort -real -index 1 $ranked] 0 [expr {$::env(SPARE_REG_CLK_GROUPS) - 1}]] {
  lappend reg_groups [lindex $entry 0]
}

# Every flop of the block is reset synchronously, through its gate's enable
# where it is gated, and so are the spare flops: each spare gate is enabled by
# the reset of its clock, so that the flops load their held-low input while the
# reset lasts and keep it, unclocked, after it. The reset is taken behind the
# inverter that follows the reset synchronizer's last flop.
proc reset_net {clock} {
  global block
  set domain [dict get {clk u_core_reset_sync reg_clk u_reg_reset_sync} $clock]
  foreach inst [$block getInsts] {
    if {![string match "${domain}.reset_q*" [$inst getName]]} {
      continue
    }
    # the placer's repair may have put buffers between the flop and its inverter
    set nets [list [[$inst findITerm QN] getNet]]
    while {[llength $nets]} {
      set nets [lassign $nets net]
      foreach load [$net getITerms] {
        set master [[$load getInst] getMaster]
        if {![$load isInputSignal] || ![string match {[IB][NU][VF]*} [$master getName]]} {
          continue
        }
        foreach output [[$load getInst] getITerms] {
          if {![$output isOutputSignal]} {
            continue
          }
          if {[string match INV* [$master getName]]} {
            return [$output getNet]
          }
          lappend nets [$output getNet]
        }
      }
    }
  }
  error "no inverter after the reset flop of $domain"
}

set vdd [$block findNet VDD]
set vss [$block findNet VSS]
set scan_enable [[$block findBTerm scan_en] getNet]
set report [open $::env(REPORTS_DIR)/spare_groups.rpt w]
puts $report [format "%-6s %9s %9s  %-8s %-8s %s" group x y clock kind cells]
set total 0
set index 0
foreach place $places {
  lassign $place kind x y
  lassign [settle $x $y $kind] x y
  set group [format g%02d $index]
  set mix [expr {$kind eq "full" ? $::env(SPARE_GROUP_CELLS) : $::env(SPARE_CHANNEL_CELLS)}]
  set clock none
  if {[lsearch -regexp $mix {^SDF}] >= 0} {
    set clock [expr {$index in $reg_groups ? "reg_clk" : "clk"}]
  }

  # ties and the gate's clock
  set high [odb::dbNet_create $block spare_${group}_hi]
  set low [odb::dbNet_create $block spare_${group}_lo]
  set gated ""

  # the cells fill the row of the place from its site eastward, then the row
  # above (or below, at the top of a segment)
  set span 0
  foreach cell [group_cells $mix] {
    set span [expr {$span + [[$db findMaster [lindex $cell 0]] getWidth] / double($dbu)}]
  }
  set row_y [expr {$y - $row_height / 2}]
  set cursor [start_x $x $row_y $span]
  set rows_used 0
  set first ""
  foreach cell [group_cells $mix] {
    lassign $cell master_name k
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spare cell $master_name not found"
    }
    set width [expr {[$master getWidth] / double($dbu)}]
    while 1 {
      set segment [segment_at $cursor $row_y]
      if {$segment ne "" && $cursor + $width <= [lindex $segment 2] + 1e-6} {
        set obstacle [blocked [um $cursor] [um $row_y] [um [expr {$cursor + $width}]] [um [expr {$row_y + $row_height}]]]
        if {$obstacle eq ""} {
          break
        }
        # In the compact derivative's band the slice columns stand in the way,
        # and a full group that stepped past them strayed 14 um from its place,
        # so it goes on in the next row instead, while it has rows to spare.
        set next_x [snap [expr {$obstacle / double($dbu)}] $site_width up]
        set wrap [expr {[info exists ::env(SPARE_WRAP_AT_OBSTACLE)] && $::env(SPARE_WRAP_AT_OBSTACLE) && $kind eq "full" \
          && $rows_used < 3}]
        if {!$wrap || $next_x - $x < $span} {
          set cursor $next_x
          continue
        }
      }
      # next row: the row above if it holds the place's x, else the one below
      incr rows_used
      if {$rows_used > 4} {
        error "spare group $group finds no room at ($x, $y)"
      }
      set row_y [expr {$y - $row_height / 2 + ($rows_used + 1) / 2 * ($rows_used % 2 ? 1 : -1) * $row_height}]
      set cursor [start_x $x $row_y $span]
    }

    set base [string tolower [lindex [split $master_name _] 0]]
    set inst [odb::dbInst_create $block $master spare_${group}_${base}_$k]
    $inst setOrient [lindex [segment_at $cursor $row_y] 3]
    $inst setLocation [um $cursor] [um $row_y]
    $inst setPlacementStatus FIRM
    lappend obstacles [list [um $cursor] [um $row_y] [um [expr {$cursor + $width}]] [um [expr {$row_y + $row_height}]]]
    if {$first eq ""} {
      set first [list $cursor $row_y]
    }
    set cursor [expr {$cursor + $width}]
    [$inst findITerm VDD] connect $vdd
    [$inst findITerm VSS] connect $vss
    incr total

    # held inputs: AND-like cells high, the others low
    switch -glob $master_name {
      TIEHI* {
        [$inst findITerm H] connect $high
        $inst setDoNotTouch 1
      }
      TIELO* {
        [$inst findITerm L] connect $low
        $inst setDoNotTouch 1
      }
      ICG* {
        [$inst findITerm CLK] connect [[$block findBTerm $clock] getNet]
        [$inst findITerm ENA] connect [reset_net $clock]
        [$inst findITerm SE] connect $scan_enable
        set gated [odb::dbNet_create $block spare_${group}_gclk]
        [$inst findITerm GCLK] connect $gated
      }
      SDF* {
        [$inst findITerm D] connect $low
        [$inst findITerm CLK] connect $gated
      }
      default {
        set hold [expr {[string match NAND* $master_name] || [string match AOI* $master_name] ? $high : $low}]
        foreach iterm [$inst getITerms] {
          if {[$iterm getIoType] eq "INPUT" && [$iterm getSigType] ni {POWER GROUND}} {
            $iterm connect $hold
          }
        }
        $inst setDoNotTouch 1
      }
    }
  }
  $high setDoNotTouch 1
  $low setDoNotTouch 1
  puts $report [format "%-6s %9.3f %9.3f  %-8s %-8s %d" $group {*}$first $clock $kind [llength [group_cells $mix]]]
  incr index
}
close $report
puts "spare cells: $total in $index groups, report in $::env(REPORTS_DIR)/spare_groups.rpt"
