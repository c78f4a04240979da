source flow/views.tcl
read_db $out_dir/$::env(STAGE).odb
write_def $out_dir/$::env(STAGE).def
