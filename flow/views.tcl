source flow/setup.tcl
source flow/corners.tcl

set step $::env(VIEW_STEP)
set views $build_dir/views
file mkdir $views
read_db $build_dir/6_final.odb
read_corners [expr {$step in {ss ff} ? $step : "ss"}]
read_spef $build_dir/6_final.spef
set ::clock_tree_built 1

# func and shift are the modes at the flow's grade (888 ps); func_941 is the
# functional mode at the 1.0625 GHz grade
if {$step in {func func_941 shift}} {
  if {$step eq "func_941"} {
    set func_period 941
    read_sdc constraints/${design}_func.sdc
  } else {
    read_sdc constraints/${design}_$step.sdc
  }
  write_sdc -no_timestamp $views/written.sdc

  # The parent sets the drivers of the inputs. With them in place,
  # write_timing_model would add the clock port's driver to every arc.
  set file [open $views/written.sdc]
  set lines [lsearch -all -inline -not -glob [split [read $file] \n] {set_driving_cell *}]
  close $file
  file delete $views/written.sdc
  set file [open $views/${design}_$step.sdc w]
  puts -nonewline $file [join $lines \n]
  close $file
}

if {$step eq "func"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  foreach suffix {v spef gds} {
    file copy -force $build_dir/6_final.$suffix $views/$design.$suffix
  }
}

if {$step in {ss ff}} {
  read_sdc $views/${design}_func.sdc
  write_timing_model -library_name ${design}_$step $views/${design}_$step.lib
}
