set kit [file normalize $::env(FLOW_KIT)]
if {[info exists ::env(PICTURE_LEFS)]} {
  set lefs $::env(PICTURE_LEFS)
} else {
  set tech [glob $kit/lef/*tech*.lef]
  set lefs [concat $tech \
    [lsort [lsearch -all -inline -not -exact [glob $kit/lef/*.lef] $tech]] \
    [lsort [glob -nocomplain [file dirname $kit]/*/views/*.lef]]]
}
foreach lef $lefs {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# PICTURE_HIDE lists display controls to turn off, such as Nets/Power
set options {}
if {[info exists ::env(PICTURE_AREA)]} {
  lappend options -area $::env(PICTURE_AREA)
}
if {[info exists ::env(PICTURE_HIDE)]} {
  foreach control $::env(PICTURE_HIDE) {
    lappend options -display_option [list $control false]
  }
}
set resolution 0.1
if {[info exists ::env(PICTURE_RESOLUTION)]} {
  set resolution $::env(PICTURE_RESOLUTION)
}
save_image -resolution $resolution {*}$options $::env(PICTURE_OUT)
