# failing setup endpoints of a placed or routed database by class
foreach file $::env(CLASS_LIBERTY) {
  read_liberty $file
}
read_db $::env(CLASS_DB)
read_sdc $::env(CLASS_SDC)
source $::env(CLASS_LAYER_RC)
estimate_parasitics -placement

set setup_stage $::env(CLASS_STAGE)
source [file join [file dirname [info script]] .. flow setup_classes.tcl]
