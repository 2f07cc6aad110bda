# Hand-off views of the routed block: the timing model of one corner, or the
# constraints of one mode. Each is written in a session of its own, because
# with several corners loaded the fast model takes the slow corner's
# clock-to-output.
source $::env(PROJECT_DIR)/flow/corners.tcl
set corner $::env(VIEW_CORNER)
file mkdir $build/views

if {[info exists ::env(VIEW_MODE)] && $::env(VIEW_MODE) ne ""} {
  # Constraints of one mode
  set ::env(SIGNOFF_MODE) $::env(VIEW_MODE)
  load_corners 6_final $corner
  write_sdc -no_timestamp $build/views/othrys_hsr_$::env(VIEW_MODE).sdc
} else {
  # write_timing_model would count the ports' driving cell into every arc,
  # so the model is written from a copy of the constraints without it
  rename read_sdc read_sdc_file
  proc read_sdc {path} {
    global build
    set file [open $path]
    set text [read $file]
    close $file
    if {[regsub -all -line {^set_driving_cell .*$} $text {} text] != 1} {
      error "views: expected one set_driving_cell line in $path"
    }
    set copy $build/views/othrys_hsr_model.sdc
    set file [open $copy w]
    puts -nonewline $file $text
    close $file
    read_sdc_file $copy
  }

  load_corners 6_final $corner
  read_spef $build/6_final.spef
  write_timing_model -library_name othrys_hsr_$corner $build/views/othrys_hsr_$corner.lib
}
