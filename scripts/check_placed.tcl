# fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an
# unconnected supply pin of the placed design

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_64x256.lef
foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*]
    }
}
read_liberty $platform/lib/NLDM/fakeram7_64x256.lib
read_def $::env(PLACED_DEF)

set failures 0
proc fail {message} {
    puts "FAIL $message"
    incr ::failures
}

# constraints
# every warning of the reader is a constraint that matches nothing or cannot be applied
set log [file join [file dirname $::env(PLACED_DEF)] check_placed_sdc.log]
if {[catch {tee -file $log -quiet "read_sdc $::env(PLACED_SDC)"} message]} {
    fail "constraints: $message"
}
set handle [open $log]
foreach line [split [read $handle] \n] {
    if {[regexp -nocase {^\[?(warning|error)} $line]} {
        fail "constraints: $line"
    }
}
close $handle

# In scan shift every clock gate has SE at 1, and the timer then passes no clock edge through it, so
# gated registers look unclocked although they are not. That mode is left to the sign-off's early run.
set log [file join [file dirname $::env(PLACED_DEF)] check_placed_setup.log]
if {[info exists ::env(PLACED_ENDPOINTS)] && !$::env(PLACED_ENDPOINTS)} {
    set log /dev/null
} else {
    tee -file $log -quiet {check_setup -verbose -unconstrained_endpoints}
}
set handle [open $log]
set lines [split [read $handle] \n]
close $handle
# an endpoint that the timer lists as unconstrained passes only if a set_max_delay bounds it, as for
# the reset inputs, which have no clock at the port
foreach line $lines {
    set text [string trim $line]
    if {$text eq "" || [regexp {^Warning: There (are|is) \d+ unconstrained endpoints?\.$} $text]} {
        continue
    }
    set pins [get_pins -quiet $text]
    if {[llength $pins] == 1} {
        set path [lindex [find_timing_paths -to $pins -path_delay max] 0]
        if {$path ne "" && [get_property $path slack] < 1e30} {
            puts "bounded by a maximum delay: $text"
            continue
        }
    }
    fail "timing setup: $text"
}

# macros
set block [ord::get_db_block]
set die [$block getDieArea]
set grid 1
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {![$inst isFixed]} {
        fail "macro [$inst getName] is not fixed"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        fail "macro [$inst getName] lies outside the die"
    }
    # the compact derivative turns copy B upside down, which the floorplan check holds to copy B alone
    set orients {R0 MY}
    if {[info exists ::env(PLACED_ORIENTS)] && $::env(PLACED_ORIENTS) ne ""} {
        set orients $::env(PLACED_ORIENTS)
    }
    if {[$inst getOrient] ni $orients} {
        fail "macro [$inst getName] has orientation [$inst getOrient]"
    }
    foreach other [$block getInsts] {
        if {$other eq $inst || ![[$other getMaster] isBlock]} {
            continue
        }
        set second [$other getBBox]
        if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
            fail "macros [$inst getName] and [$other getName] overlap"
        }
    }
}

# supplies
set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {![$iterm isSpecial] && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
            incr open_supplies
            if {$open_supplies <= 20} {
                fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
            }
        }
    }
}
if {$open_supplies > 20} {
    fail "[expr {$open_supplies - 20}] more unconnected supply pins"
}

puts "placed design: $failures failures"
if {$failures} {
    exit 1
}
