# Liberty for several corners in one session, each library at the release
# that the platform names. The kit ships a second release of the fast
# SIMPLE RVT library, which a wildcard would load on top of the first.
set library_releases {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}

proc read_corners {corners} {
  global vt_flavors lib_dir library_releases
  define_corners {*}$corners
  foreach corner $corners {
    set tag [string toupper $corner]
    foreach vt $vt_flavors {
      dict for {group release} $library_releases {
        read_liberty -corner $corner [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_${release}.lib*]
      }
    }
    read_liberty -corner $corner $lib_dir/fakeram_256x64.lib
    read_liberty -corner $corner $lib_dir/fakeram_256x128.lib
  }
}

# setup and hold at each corner, figures and worst paths
proc report_corners {stage} {
  global build_dir
  set report [open $build_dir/reports/${stage}_timing.txt w]
  foreach name [sta::get_scenes] {
    foreach {check side} {setup max hold min} {
      puts $report [format "%-3s %-5s worst slack %7.1f ps, total negative slack %9.1f ps" $name $check \
        [sta::worst_slack -scene $name -$side] [sta::total_negative_slack -scene $name -$side]]
    }
    report_checks -scenes $name -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 \
      > $build_dir/reports/${stage}_paths_${name}_setup.txt
    report_checks -scenes $name -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 \
      > $build_dir/reports/${stage}_paths_${name}_hold.txt
  }
  close $report
}
