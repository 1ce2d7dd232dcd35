# enables into the memory gates as placed, with an ideal clock
if {$::env(MEMORY_CLOCK_GATED)} {
  estimate_parasitics -placement
  set memory_stage placed
  source [file join [file dirname [info script]] memory_enables.tcl]
}

# the memories leave the clock net, so that the tree is balanced for the
# registers alone, and get branches of their own once it is built. Where a
# gate clocks the memory, the gate's clock input leaves instead.
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
    set pin [$inst findITerm clk]
    if {$::env(MEMORY_CLOCK_GATED)} {
      set pin [[[[$pin getNet] getFirstOutput] getInst] findITerm CLK]
    }
    disconnect_pin [[$pin getNet] getName] [get_pins [[$pin getInst] getName]/[[$pin getMTerm] getName]]
  }
}
