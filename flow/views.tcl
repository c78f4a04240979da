source $::env(TECH_DIR)/asap7.tcl
set design $::env(DESIGN)
set out_dir $::env(OUT_DIR)
source flow/$design.cfg
# threads, 8 unless the caller shares the machine more tightly
set threads 8
if {[info exists ::env(FLOW_THREADS)]} {
  set threads $::env(FLOW_THREADS)
}
set_thread_count $threads

# physical views
read_lef $tech(tech_lef)
foreach lef [concat $tech(cell_lefs) $tech(macro_lefs)] {
  read_lef $lef
}

# the slice enters the top as its abstract and timing views
set blocks {}
if {$design eq "goldeye_fgp"} {
  set slice_dir $::env(SLICE_DIR)
  read_lef $slice_dir/fgp_slice.lef
  lappend blocks fgp_slice
}

# timing views, slow and fast, or the one corner that a view is written for
set corners {ss ff}
if {[info exists ::env(CORNER)]} {
  set corners $::env(CORNER)
}
define_corners {*}$corners
foreach corner $corners {
  foreach lib [concat $tech(libs,$corner) $tech(macro_libs)] {
    read_liberty -corner $corner $lib
  }
  foreach block $blocks {
    read_liberty -corner $corner $slice_dir/${block}_$corner.lib
  }
}

# once a design is linked or read
proc apply_dont_use {} {
  global tech
  foreach pattern $tech(dont_use) {
    set_dont_use [get_lib_cells $pattern]
  }
}
