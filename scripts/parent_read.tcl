set platform $::env(FLOW_HOME)/platforms/asap7
set views $::env(PARENT_VIEWS)
set out $::env(PARENT_DIR)
set stage kit
if {[info exists ::env(PARENT_STAGE)]} {
    set stage $::env(PARENT_STAGE)
}
if {$stage ni {kit overlap}} {
    puts "FAIL stage $stage is neither kit nor overlap"
    exit 1
}
file mkdir $out

# Every finding goes to the log and to the stage's report.
set report_file [open $out/$stage.rpt w]
proc report {message} {
    puts $message
    puts $::report_file $message
    flush $::report_file
}

set failures 0
proc fail {message} {
    report "FAIL $message"
    incr ::failures
}

# technology
# The kit's technology LEF has its OVERLAP layer commented out. The overlap stage reads a copy with the layer
# restored, as a parent must that wants the L for its placer.
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
if {$stage eq "overlap"} {
    set handle [open $tech_lef]
    set text [read $handle]
    close $handle
    if {![regsub {\n#LAYER OVERLAP\n#  TYPE OVERLAP ;\n#END OVERLAP\n} $text "\nLAYER OVERLAP\n  TYPE OVERLAP ;\nEND OVERLAP\n" text]} {
        report "FAIL the kit's technology LEF has no commented OVERLAP layer to restore"
        exit 1
    }
    set tech_lef $out/asap7_tech_overlap.lef
    set handle [open $tech_lef w]
    puts -nonewline $handle $text
    close $handle
}

# libraries
read_lef $tech_lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_64x256.lef
read_lef $views/cde.lef

set db [ord::get_db]
set tech [$db getTech]
set dbu [$tech getDbUnitsPerMicron]
set master [$db findMaster cde]
if {$master eq "NULL"} {
    report "FAIL $views/cde.lef holds no macro cde"
    exit 1
}
set width [$master getWidth]
set height [$master getHeight]
if {[$master getType] ne "BLOCK"} {
    fail "cde is of class [$master getType], not BLOCK"
}

# The outline was frozen with the RTL, so the notch is taken from it and not from the abstract. The compact
# derivative gives its own outline and notch corner.
set outline {236.412 139.05}
set notch_corner {177.282 83.43}
if {[info exists ::env(PARENT_OUTLINE)] && $::env(PARENT_OUTLINE) ne ""} {
    set outline $::env(PARENT_OUTLINE)
    set notch_corner $::env(PARENT_NOTCH)
}
lassign [lmap value [concat $outline $notch_corner] {expr {round($value * $dbu)}}] frozen_width frozen_height notch_x notch_y
if {$width != $frozen_width || $height != $frozen_height} {
    fail "cde is [expr {$width / double($dbu)}] x [expr {$height / double($dbu)}] um, not the frozen [join $outline { x }] um"
}
set notch [list $notch_x $notch_y $width $height]
report [format "notch of cde: x %.3f to %.3f um, y %.3f to %.3f um from its origin" \
    {*}[lmap value [list [lindex $notch 0] $width [lindex $notch 1] $height] {expr {$value / double($dbu)}}]]

# what the reader kept of the obstructions
set handle [open $views/cde.lef]
set lef [read $handle]
close $handle
set written {}
if {[regexp {\n\s*OBS\s*\n(.*?)\n\s*END\s*\n\s*END cde} $lef -> obs]} {
    foreach {-> layer} [regexp -all -inline {LAYER\s+(\S+)\s*;} $obs] {
        lappend written $layer
    }
}
set kept {}
foreach box [$master getObstructions] {
    dict lappend kept [[$box getTechLayer] getName] $box
}
foreach layer $written {
    if {[$tech findLayer $layer] eq "NULL"} {
        report "$layer: the technology does not define it, so the reader warned and dropped its obstruction"
    } elseif {![dict exists $kept $layer]} {
        fail "the obstruction on $layer was lost in the read"
    }
}
report "obstructions kept on [dict size $kept] layers: [dict keys $kept]"

proc overlaps {box area} {
    expr {[lindex $box 2] > [lindex $area 0] && [lindex $box 0] < [lindex $area 2]
          && [lindex $box 3] > [lindex $area 1] && [lindex $box 1] < [lindex $area 3]}
}

proc corners {box} {
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# nothing of the block over the notch, on any layer
set shapes {}
dict for {layer boxes} $kept {
    foreach box $boxes {
        dict lappend shapes $layer [corners $box]
    }
}
set pins {}
foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            set layer [[$box getTechLayer] getName]
            dict lappend shapes $layer [corners $box]
            if {[$mterm getSigType] eq "SIGNAL"} {
                dict lappend pins [$mterm getName] [list $layer {*}[corners $box]]
            }
        }
    }
}
dict for {layer boxes} $shapes {
    if {$layer eq "OVERLAP"} {
        continue
    }
    foreach box $boxes {
        if {[overlaps $box $notch]} {
            fail "$layer shape $box of cde lies in the notch"
        }
    }
}

# The obstructions must still cover the L on every routing layer, which is checked on a 1 um grid.
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} {
        continue
    }
    set name [$layer getName]
    set boxes [expr {[dict exists $kept $name] ? [lmap box [dict get $kept $name] {corners $box}] : {}}]
    set open 0
    for {set x 500} {$x < $width} {incr x 1000} {
        for {set y 500} {$y < $height} {incr y 1000} {
            if {$x > [lindex $notch 0] && $y > [lindex $notch 1]} {
                continue
            }
            set covered 0
            foreach box $boxes {
                if {$x >= [lindex $box 0] && $x <= [lindex $box 2] && $y >= [lindex $box 1] && $y <= [lindex $box 3]} {
                    set covered 1
                    break
                }
            }
            incr open [expr {!$covered}]
        }
    }
    if {$open} {
        fail "obstructions on $name leave $open points of the L's 1 um grid open"
    }
}

# signal pins by edge and layer
set edges {}
dict for {name shapes_of_pin} $pins {
    foreach shape $shapes_of_pin {
        lassign $shape layer x0 y0 x1 y1
        set edge [expr {$x0 == 0 ? "west" : $y0 == 0 ? "south" : $x1 == $width ? "east" : $y1 == $height ? "north" : "inside"}]
        set along [expr {$edge in {west east} ? ($y0 + $y1) / 2 : ($x0 + $x1) / 2}]
        set key "$edge $layer"
        if {![dict exists $edges $key]} {
            dict set edges $key [list 0 $along $along]
        }
        lassign [dict get $edges $key] count low high
        dict set edges $key [list [incr count] [expr {min($low, $along)}] [expr {max($high, $along)}]]
    }
}
dict for {key value} $edges {
    lassign $value count low high
    report [format "pins %-12s %4d, centres from %.3f to %.3f um" $key $count [expr {$low / double($dbu)}] \
        [expr {$high / double($dbu)}]]
    if {[lindex $key 0] ni {west south}} {
        fail "$count signal pins on $key, where none may be"
    }
}

# parent netlist from the abstract's signal pins
set ports {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
        continue
    }
    set name [$mterm getName]
    set index ""
    regexp {^(.*)\[(\d+)\]$} $name -> name index
    set direction [string tolower [$mterm getIoType]]
    if {![dict exists $ports $name]} {
        dict set ports $name [list $direction {}]
    }
    if {$index ne ""} {
        dict set ports $name [list $direction [concat [lindex [dict get $ports $name] 1] $index]]
    }
}
set netlist $out/cde_parent.v
set handle [open $netlist w]
puts $handle "module cde_parent ([join [dict keys $ports] {, }]);"
dict for {name port} $ports {
    lassign $port direction indices
    set range [expr {[llength $indices] ? "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] " : ""}]
    puts $handle "  $direction $range$name;"
}
puts $handle "  cde u_cde ([join [lmap name [dict keys $ports] {format ".%s(%s)" $name $name}] {, }]);"
puts $handle "endmodule"
close $handle

# timing views
foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_LVT_SS_nldm_2*.lib*]
}
read_liberty $platform/lib/NLDM/fakeram7_64x256.lib
read_liberty $views/cde_ss.lib
read_verilog $netlist
link_design cde_parent
if {![llength [get_lib_cells -quiet */cde]]} {
    fail "cde_ss.lib holds no cell cde"
}

# The parent's constraints time the block's ports in the kit stage, before any cell of the parent's own is added.
if {$stage eq "kit"} {
    # parent constraints
    set log $out/parent_sdc.log
    tee -file $log -quiet "read_sdc [file join [file dirname [info script]] parent_read.sdc]"
    set handle [open $log]
    foreach line [split [read $handle] \n] {
        if {[regexp -nocase {^\[?(warning|error)} $line]} {
            fail "parent constraints: $line"
        }
    }
    close $handle

    set log $out/parent_setup.log
    tee -file $log -quiet {check_setup -verbose -multiple_clock -no_clock -loops -generated_clocks}
    set handle [open $log]
    foreach line [split [read $handle] \n] {
        if {[string trim $line] ne ""} {
            fail "parent timing setup: [string trim $line]"
        }
    }
    close $handle

    # Each port group of the block's model against the block's own budgets. The late figure is an input's setup or
    # an output's clock-to-output, the early one an input's hold or an output's earliest clock-to-output, and the last
    # two are the worst setup and hold slacks of the group.
    set groups {
        "spectrum stream"   {spec_valid spec_sob spec_data[*]}
        "result ready"      {res_ready}
        "result valid, data" {res_valid res_data[*]}
        "register request"  {reg_req reg_we reg_addr[*] reg_wdata[*]}
        "register answer"   {reg_ack reg_rdata[*]}
        "scan in"           {scan_in[*]}
        "scan out"          {scan_out[*]}
        "resets"            {rst_n reg_rst_n}
    }
    report [format "%-20s %-8s %5s %8s %8s %8s %8s" ports clock timed late_ps early_ps setup_ps hold_ps]
    foreach {group names} $groups {
        set timed 0
        set untimed {}
        set clocks {}
        set late {}
        set early {}
        set setup_slack {}
        set hold_slack {}
        foreach port [get_ports $names] {
            set name [get_name $port]
            set input [expr {[get_property $port direction] eq "input"}]
            set target [expr {$input ? [get_pins u_cde/$name] : $port}]
            set arcs 0
            foreach clock {clk reg_clk} {
                incr arcs [llength [get_timing_edges -from [get_pins u_cde/$clock] -to [get_pins u_cde/$name]]]
            }
            if {!$arcs} {
                lappend untimed $name
                continue
            }
            # a path object lasts only until the next search, so its figures are taken at once
            set path [lindex [find_timing_paths -to $target -path_delay max] 0]
            if {$path eq "" || [$path slack] > 1e10} {
                fail "$name has a timing arc in the block's model but no constraint in the parent"
                continue
            }
            incr timed
            dict set clocks [get_name [get_property $path endpoint_clock]] 1
            lappend late [expr {1e12 * ($input ? [$path margin] : [$path data_arrival_time])}]
            lappend setup_slack [expr {1e12 * [$path slack]}]
            set path [lindex [find_timing_paths -to $target -path_delay min] 0]
            if {$path ne "" && [$path slack] < 1e10} {
                lappend early [expr {1e12 * ($input ? [$path margin] : [$path data_arrival_time])}]
                lappend hold_slack [expr {1e12 * [$path slack]}]
            }
        }
        # the worst hold requirement of an input is its largest, the worst clock-to-output of an output its least
        set early_worst [expr {[get_property [lindex [get_ports $names] 0] direction] eq "input" ? "max" : "min"}]
        set figures [lmap values [list $late $early $setup_slack $hold_slack] function [list max $early_worst min min] {
            expr {[llength $values] ? [format %.1f [tcl::mathfunc::$function {*}$values]] : "-"}
        }]
        report [format "%-20s %-8s %5d %8s %8s %8s %8s" $group [join [dict keys $clocks] /] $timed {*}$figures]
        if {[llength $untimed]} {
            report "  without a timing arc in the model: [join $untimed { }]"
        }
        if {!$timed} {
            fail "$group: no port has a timing arc in the block's model"
        }
        foreach slack [concat $setup_slack $hold_slack] {
            if {$slack < 0} {
                fail "$group: slack [format %.1f $slack] ps against the block's budgets"
                break
            }
        }
    }
}

# parent floorplan
# The block stands 21.6 um (400 sites, 80 rows) inside a parent die, with rows over the whole parent core. No rows are
# cut around it, since cut_rows cuts by the bounding box, notch included. The parent's own pins stay unplaced.
suppress_message DPL 387
set origin 21600
set die [list 0 0 [expr {($width + 2 * $origin) / double($dbu)}] [expr {($height + 2 * $origin) / double($dbu)}]]
initialize_floorplan -die_area $die -core_area $die -site asap7sc7p5t
set block [ord::get_db_block]
place_inst -name u_cde -origin [list [expr {$origin / double($dbu)}] [expr {$origin / double($dbu)}]] \
    -orientation R0 -status FIRM
set parent_notch [lmap value $notch {expr {$value + $origin}}]
lassign $parent_notch notch_x0 notch_y0 notch_x1 notch_y1

# parent rows and no blockage in the notch
set row_height 0
set site_width 0
set notch_rows 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_height [$box dy]
    set site_width [[$row getSite] getWidth]
    if {[$box xMin] <= $notch_x0 && [$box xMax] >= $notch_x1 && [$box yMin] >= $notch_y0 && [$box yMax] <= $notch_y1} {
        incr notch_rows
    }
}
set whole_rows [expr {($notch_y1 - $notch_y0) / $row_height}]
report "parent rows across the whole notch: $notch_rows of $whole_rows"
if {$notch_rows != $whole_rows} {
    fail "only $notch_rows of the notch's $whole_rows rows run across it"
}
foreach blockage [$block getBlockages] {
    if {[overlaps [corners [$blockage getBBox]] $parent_notch]} {
        fail "a placement blockage lies in the notch"
    }
}

# a parent macro in the notch, clear of every shape of the block
set ram_master [$db findMaster fakeram7_64x256]
set ram_x [expr {$notch_x0 + ($notch_x1 - $notch_x0 - [$ram_master getWidth]) / 2 / $site_width * $site_width}]
set ram_y [expr {$notch_y0 + ($notch_y1 - $notch_y0 - [$ram_master getHeight]) / 2 / $row_height * $row_height}]
place_inst -name u_notch_ram -cell fakeram7_64x256 -origin [list [expr {$ram_x / double($dbu)}] [expr {$ram_y / double($dbu)}]] \
    -orientation R0 -status FIRM
set ram_shapes {}
foreach box [$ram_master getObstructions] {
    dict lappend ram_shapes [[$box getTechLayer] getName] [corners $box]
}
foreach mterm [$ram_master getMTerms] {
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            dict lappend ram_shapes [[$box getTechLayer] getName] [corners $box]
        }
    }
}
set clashes 0
dict for {layer boxes} $ram_shapes {
    if {![dict exists $shapes $layer] || $layer eq "OVERLAP"} {
        continue
    }
    foreach box $boxes {
        set moved [list [expr {[lindex $box 0] + $ram_x}] [expr {[lindex $box 1] + $ram_y}] \
            [expr {[lindex $box 2] + $ram_x}] [expr {[lindex $box 3] + $ram_y}]]
        foreach other [dict get $shapes $layer] {
            set placed [lmap value $other offset [list $origin $origin $origin $origin] {expr {$value + $offset}}]
            if {[overlaps $moved $placed]} {
                incr clashes
            }
        }
    }
}
report [format "parent macro u_notch_ram (fakeram7_64x256) at (%.3f, %.3f) um in the notch: %d shapes of the block touched" \
    [expr {$ram_x / double($dbu)}] [expr {$ram_y / double($dbu)}] $clashes]
if {$clashes} {
    fail "u_notch_ram in the notch overlaps $clashes shapes of the block"
}
if {[catch {check_placement -verbose} message]} {
    fail "placement check with u_notch_ram in the notch: $message"
}

# parent cells at the notch's corners, and one just inside the L, before and after legalization
set cell_master [$db findMaster DFFHQNx1_ASAP7_75t_L]
set cell_width [$cell_master getWidth]
set test_cells {}
foreach {name x y} [list \
    u_notch_sw $notch_x0 $notch_y0 \
    u_notch_se [expr {$notch_x1 - $cell_width}] $notch_y0 \
    u_notch_nw $notch_x0 [expr {$notch_y1 - $row_height}] \
    u_notch_ne [expr {$notch_x1 - $cell_width}] [expr {$notch_y1 - $row_height}] \
    u_inside_l [expr {$notch_x0 - $cell_width}] $notch_y0] {
    place_inst -name $name -cell DFFHQNx1_ASAP7_75t_L -origin [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -status PLACED
    lappend test_cells $name $x $y
}
detailed_placement
set moved 0
set left 0
foreach {name x y} $test_cells {
    set inst [$block findInst $name]
    set location [$inst getLocation]
    set distance [expr {hypot([lindex $location 0] - $x, [lindex $location 1] - $y) / double($dbu)}]
    report [format "%s from (%.3f, %.3f) to (%.3f, %.3f) um, moved %.3f um" $name [expr {$x / double($dbu)}] \
        [expr {$y / double($dbu)}] {*}[lmap value $location {expr {$value / double($dbu)}}] $distance]
    if {$name eq "u_inside_l"} {
        if {$distance == 0} {
            fail "u_inside_l stayed on the L, which the placer does not take as the block's"
        }
        continue
    }
    incr moved [expr {$distance > 0}]
    set box [$inst getBBox]
    incr left [expr {!([$box xMin] >= $notch_x0 && [$box yMin] >= $notch_y0 && [$box xMax] <= $notch_x1 && [$box yMax] <= $notch_y1)}]
}
# With the kit's technology LEF the placer takes the block's bounding box as its footprint and moves the cells out of
# the notch. That is recorded, and the overlap stage must show that the L reaches the placer once the layer exists.
if {$stage eq "kit"} {
    report "placer with the kit's technology LEF: $moved of 4 cells in the notch moved, $left of them out of it"
} elseif {$moved} {
    fail "$moved of 4 cells in the notch moved although the technology defines OVERLAP"
}
write_def $out/cde_parent_$stage.def

report "parent read ($stage): [expr {$failures ? "FAIL, $failures failures" : "PASS"}]"
exit [expr {$failures ? 1 : 0}]
