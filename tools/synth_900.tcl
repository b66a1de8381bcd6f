# The grade's mode files source the 800 MHz grade's clock and port files from the folder
# beside their own, which synthesis reads only when it is named.
rename read_sdc read_sdc_released
proc read_sdc {args} {
  set sdc [lindex $args end]
  set folder [file dirname $sdc]
  set released [file join [file dirname $folder] [string map {_900 {}} [file tail $folder]]]
  read_sdc_released -read_dir $released {*}$args
}

source [file join [file dirname [info script]] synth.tcl]
