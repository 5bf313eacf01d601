source flow/settings.tcl
set_thread_count 8

set build_dir $::env(BUILD_DIR)
set platform_dir $::env(PLATFORM_DIR)
set lib_dir $platform_dir/lib/NLDM

# liberty for the named corners (ss, tt, ff), standard cells first so that
# ps and fF are the session's units
# the kit's liberty has output-pin timing groups that OpenSTA warns about
suppress_message STA 1212

proc read_libraries {corners} {
  global vt_flavors lib_dir
  define_corners {*}$corners
  foreach corner $corners {
    set tag [string toupper $corner]
    foreach vt $vt_flavors {
      foreach lib [glob $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_${vt}_${tag}_nldm_*.lib*] {
        read_liberty -corner $corner $lib
      }
    }
    read_liberty -corner $corner $lib_dir/fakeram_256x64.lib
    read_liberty -corner $corner $lib_dir/fakeram_256x128.lib
  }
}

proc read_physical_views {} {
  global platform_dir vt_flavors
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt $vt_flavors {
    read_lef $platform_dir/lef/asap7sc7p5t_28_[string map {LVT L RVT R SLVT SL} $vt]_1x_220121a.lef
  }
  read_lef $platform_dir/lef/fakeram_256x64.lef
  read_lef $platform_dir/lef/fakeram_256x128.lef
}

proc write_stage {name} {
  global build_dir
  write_db $build_dir/$name.odb
}

# Input hold paths are repaired with more margin than the others, because
# the routed clock arrivals at their flops came out up to 15 ps later than
# estimated.
proc add_port_hold_margin {} {
  global port_hold_margin
  set_input_delay {*}[at_mean_arrival clk] -min [expr {-$port_hold_margin}] \
    [get_ports {in_* out_ready rst_n scan_in[*]}]
}
