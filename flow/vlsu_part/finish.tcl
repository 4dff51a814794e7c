source flow/vlsu_part/common.tcl

read_db $build_dir/5_route.odb
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v
