# hold buffers of a finished layout by class
foreach file $::env(HOLD_LIBERTY) {
  read_liberty $file
}
read_db $::env(HOLD_DB)
read_sdc $::env(HOLD_SDC)
source $::env(HOLD_LAYER_RC)

set hold_stage final
source [file join [file dirname [info script]] .. flow hold_classes.tcl]
