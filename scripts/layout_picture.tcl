source flow/setup.tcl

read_db $build_dir/6_final.odb
save_image -width 800 $build_dir/layout.png
