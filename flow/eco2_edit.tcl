read_db $::env(ECO2_START_DB)
set block [ord::get_db_block]
source $::env(ECO2_PATCH)

# connections, each pin off its old net and onto its new one
set changed {}
foreach name $eco2_new_nets {
  if {[$block findNet $name] ne "NULL"} {
    error "eco2: net $name exists already"
  }
  odb::dbNet_create $block $name
}
foreach entry $eco2_connections {
  lassign $entry inst_name pin net_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco2: no cell $inst_name"
  }
  set iterm [$inst findITerm $pin]
  set net [$block findNet $net_name]
  if {$iterm eq "NULL" || $net eq "NULL"} {
    error "eco2: no pin $inst_name/$pin or no net $net_name"
  }
  # a spare is kept from repair in the base, and is released here for the edit
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    if {[$old isSpecial] || [$old getSigType] in {POWER GROUND}} {
      error "eco2: $inst_name/$pin is on the supply net [$old getName]"
    }
    $old setDoNotTouch 0
    dict set changed [$old getName] 1
    $iterm disconnect
  }
  $net setDoNotTouch 0
  $iterm connect $net
  dict set changed $net_name 1
}

# a net left with no load or no driver is cut off in metal, so its wire goes
set report [open $::env(ECO2_NETS) w]
foreach name [lsort [dict keys $changed]] {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts $report "$name [llength [$net getITerms]]"
}
close $report
puts "eco2: [llength $eco2_connections] connections, [dict size $changed] nets to route again"
write_def $::env(ECO2_OUT_DEF)
