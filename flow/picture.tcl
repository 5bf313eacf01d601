source flow/setup.tcl

read_db $build_dir/6_final.odb
save_image -width 800 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $build_dir/reports/layout.png
