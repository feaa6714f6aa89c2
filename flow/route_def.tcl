source flow/settings.tcl
read_db $flow_dir/9_route.odb
write_def $flow_dir/9_route.def
