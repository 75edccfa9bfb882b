# Layout picture
source [file join [file dirname [info script]] setup.tcl]

foreach lef [list $TECH_LEF $SC_LEF {*}$ADDITIONAL_LEFS] {
  read_lef $lef
}
read_def $::env(FLOW_DEF)

save_image -resolution 2.0 $::env(FLOW_PNG)
