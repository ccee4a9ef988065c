# CLOCK DRIVER STUDY
# views.tcl writes each timing model from the mode's SDC with the drive-4 buffer on the clock ports, so that the
# tree inside the model sees the clock slew of sign-off. write_timing_model then counts that buffer's own delay
# into the clock insertion of the model, where a core's tree that drives the pin directly has no such buffer.
# This session measures that delay for one corner of the func model. Step "measure" reads the model's
# constraints as the views read them and lists the slew and the clock arrival at each clock port. Step "model"
# reads them without the buffer, gives the clock ports the measured slew instead, and writes the model again.
# scripts/driver_study.py compares that model with the delivered one.
set corner $::env(STUDY_CORNER)
set step $::env(STUDY_STEP)
set work $::env(STUDY_DIR)
set top $::env(TOP)
foreach lib [concat $::env(VIEW_LIBS_$corner) $::env(MACRO_LIB)] {
  read_liberty $lib
}
read_db $::env(BUILD_DIR)/6_final.odb
read_spef $::env(BUILD_DIR)/views/${top}_$corner.spef

set sdc $::env(BUILD_DIR)/handoff/${top}_model_func.sdc
set source [open $sdc]
set lines [split [read $source] \n]
close $source
set drivers [lsearch -all -glob $lines set_driving_cell*]
if {[llength $drivers] != 1} {
  error "$sdc has [llength $drivers] set_driving_cell lines, not the one on the clock ports"
}
set slews $work/clock_port_slews_$corner.txt
set ::clock_tree_built 1
if {$step eq "measure"} {
  read_sdc $sdc
  set output [open $slews w]
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set rise [get_property $source slew_max_rise]
      set fall [get_property $source slew_max_fall]
      set arrival [get_property $source arrival_max_rise]
      puts $output [list [get_name $source] $rise $fall]
      puts [format "STUDY measure %s %s: slew %.2f ps rising, %.2f ps falling, arrival %.2f ps" $corner \
        [get_name $source] $rise $fall $arrival]
    }
  }
  close $output
  exit
}
if {$step ne "model"} {
  error "STUDY_STEP is $step, not measure or model"
}
set copy $work/${top}_model_func_$corner.sdc
set output [open $copy w]
puts $output [join [lreplace $lines [lindex $drivers 0] [lindex $drivers 0]] \n]
close $output
read_sdc $copy
set source [open $slews]
set rows [split [string trim [read $source]] \n]
close $source
if {![llength $rows]} {
  error "$slews lists no clock port"
}
foreach row $rows {
  lassign $row port rise fall
  set_input_transition -rise $rise [get_ports $port]
  set_input_transition -fall $fall [get_ports $port]
  puts [format "STUDY model %s %s: slew %.2f ps rising, %.2f ps falling, no driving cell" $corner $port $rise $fall]
}
write_timing_model -library_name ${top}_$corner -cell_name $top $work/${top}_$corner.lib
puts "STUDY model $corner: $work/${top}_$corner.lib written"
