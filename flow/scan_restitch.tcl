# scan order against the built clock tree
# The stitch after global placement follows location alone, so consecutive
# flops often hang on different branches of the tree. Their hold check then
# carries the derates of both branches below the point where they part, and
# hold repair pads the link with buffers. With the tree built, each chain keeps
# its flops, its first and its last, and takes the flops between them leaf net
# by leaf net, latest leaf first, each leaf in its old order. A link then
# either stays on one leaf, where the paths share all but the last wire, or
# runs from a later leaf to an earlier one.
set block [ord::get_db_block]

# a net and the nets behind the buffers that it drives, since placement repair
# may put a buffer between a flop and the next scan input
proc buffered_nets {net} {
  set nets [list $net]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm getIoType] ne "INPUT" || [[$inst getMaster] isBlock]} {
        continue
      }
      set cell [lindex [get_lib_cells */[[$inst getMaster] getName]] 0]
      if {$cell ne "" && [get_property $cell is_buffer]} {
        set output [$inst findITerm Y]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $nets
}

proc scan_successor {net} {
  foreach net [buffered_nets $net] {
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return [$iterm getInst]
      }
    }
  }
  return ""
}

# The leaves are ranked by their late arrival, the slow corner's. Gated leaves
# with many flops on the gate's own net fall behind buffered leaves from the
# slow to the fast corner, where hold binds, so the compact derivative ranks
# them by the early arrival, the fast corner's.
set arrival_property arrival_max_rise
if {[info exists ::env(SCAN_ORDER_EARLY)] && $::env(SCAN_ORDER_EARLY)} {
  set arrival_property arrival_min_rise
}

# The leaves can also go in the order of the tree itself, so that a link
# between two leaves crosses where their branches part as late as they can.
# Every node's children go latest subtree first, which keeps the links running
# from later leaves to earlier ones as above.
proc clock_path {net} {
  set path {}
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || $driver in $path} {
      break
    }
    set path [linsert $path 0 [$driver getName]]
    set input "NULL"
    foreach name {A CLK} {
      set iterm [$driver findITerm $name]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        set input [$iterm getNet]
        break
      }
    }
    set net $input
  }
  return $path
}

proc compare_paths {first second} {
  foreach a [lindex $first 1] b [lindex $second 1] {
    if {$a eq $b} {
      continue
    }
    if {$a eq ""} {
      return -1
    }
    if {$b eq ""} {
      return 1
    }
    set later [expr {[dict get $::subtree_arrival $b] - [dict get $::subtree_arrival $a]}]
    if {$later != 0} {
      return [expr {$later > 0 ? 1 : -1}]
    }
    return [string compare $a $b]
  }
  return 0
}

set order_by_branch [expr {[info exists ::env(SCAN_ORDER_BY_BRANCH)] && $::env(SCAN_ORDER_BY_BRANCH)}]

set relinked 0
set removed_buffers 0
set chain 0
while {[set input_buffer [$block findInst scan_in_buffer_$chain]] ne "NULL"} {
  set output_buffer [$block findInst scan_out_buffer_$chain]

  # chain as stitched
  set order {}
  set flop [scan_successor [[$input_buffer findITerm Y] getNet]]
  while {$flop ne ""} {
    lappend order $flop
    set flop [scan_successor [[$flop findITerm QN] getNet]]
  }
  if {[[$output_buffer findITerm A] getNet] ni [buffered_nets [[[lindex $order end] findITerm QN] getNet]]} {
    error "scan chain $chain does not end at its output buffer"
  }

  # units: a flop, or a synchronizer's first stage with its second
  set units {}
  for {set position 0} {$position < [llength $order]} {incr position} {
    set flop [lindex $order $position]
    set next [lindex $order [expr {$position + 1}]]
    if {[string match *stage1_q* [$flop getName]] && $next ne "" && [string match *stage2_q* [$next getName]]} {
      lappend units [list $flop $next]
      incr position
    } else {
      lappend units [list $flop]
    }
  }

  # middle units by leaf net, latest leaf first
  set leaves [dict create]
  set arrivals [dict create]
  foreach unit [lrange $units 1 end-1] {
    set flop [lindex $unit 0]
    set leaf [[[$flop findITerm CLK] getNet] getName]
    dict lappend leaves $leaf $unit
    dict lappend arrivals $leaf [get_property [get_pins [$flop getName]/CLK] $arrival_property]
  }
  set ranked {}
  dict for {leaf values} $arrivals {
    lappend ranked [list $leaf [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
  }
  set sorted [lsort -real -decreasing -index 1 $ranked]
  if {$order_by_branch} {
    set ::subtree_arrival [dict create]
    set paths {}
    foreach entry $ranked {
      lassign $entry leaf arrival
      set path [clock_path [$block findNet $leaf]]
      foreach node $path {
        if {![dict exists $::subtree_arrival $node] || [dict get $::subtree_arrival $node] < $arrival} {
          dict set ::subtree_arrival $node $arrival
        }
      }
      lappend paths [list $leaf $path]
    }
    set sorted [lsort -command compare_paths $paths]
  }
  set middle {}
  foreach entry $sorted {
    lappend middle {*}[dict get $leaves [lindex $entry 0]]
  }
  set new_order {}
  foreach unit [concat [lrange $units 0 0] $middle [lrange $units end end]] {
    lappend new_order {*}$unit
  }
  if {[llength $new_order] != [llength $order]} {
    error "scan chain $chain lost flops in its new order"
  }

  # relink every SI whose predecessor changed
  set previous [[$input_buffer findITerm Y] getNet]
  foreach flop $new_order {
    set scan_input [$flop findITerm SI]
    set old_net [$scan_input getNet]
    if {$old_net ni [buffered_nets $previous]} {
      $scan_input disconnect
      $scan_input connect $previous
      incr relinked

      # a repair buffer left without loads goes
      set loads 0
      set driver ""
      foreach iterm [$old_net getITerms] {
        if {[$iterm getIoType] eq "INPUT"} {
          incr loads
        } else {
          set driver [$iterm getInst]
        }
      }
      if {$loads == 0 && [llength [$old_net getBTerms]] == 0 && $driver ne "" && $driver ni $order
          && [get_property [lindex [get_lib_cells */[[$driver getMaster] getName]] 0] is_buffer]} {
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $old_net
        incr removed_buffers
      }
    }
    set previous [[$flop findITerm QN] getNet]
  }
  if {[[$output_buffer findITerm A] getNet] ni [buffered_nets $previous]} {
    error "scan chain $chain: the last flop moved"
  }
  puts [format "scan order: chain %d, %d flops on %d leaf nets" $chain [llength $order] [dict size $leaves]]
  incr chain
}
puts "scan order: $relinked scan inputs relinked in $chain chains, $removed_buffers buffers left without loads removed"
