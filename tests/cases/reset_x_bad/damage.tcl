# sr_in_ready loses its reset, so it stays unknown until the first cycle after release
set original rtl/fgp_slice_io.sv
set position [lsearch -exact $sources $original]
if {$position < 0} { error "damage: $original is not among the sources" }
set text [read_text $original]
set reset_branch "if (!rst_n) begin\n      sr_in_ready <= 1'b0;\n"
if {[string first $reset_branch $text] < 0} { error "damage: no reset of sr_in_ready in $original" }
set text [string map [list $reset_branch "if (!rst_n) begin\n"] $text]
write_text $out_dir/fgp_slice_io.sv $text
lset sources $position $out_dir/fgp_slice_io.sv
