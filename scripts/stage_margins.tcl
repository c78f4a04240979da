set level $::env(LEVEL)
set log_dir $::env(OUT_DIR)

# stage lines in flow order; route and the ECO stage report extracted slack
set extracted_stages {route eco_before eco}
set stages {}
set routed ""
foreach name {5_cts 6_grt 7_route 8_eco} {
  set path $log_dir/$name.log
  # a level that repairs hold in sessions of their own logs the tree and the global route in
  # 5_1_cts.log and 6_1_grt.log
  set session $log_dir/[string map {5_cts 5_1_cts 6_grt 6_1_grt} $name].log
  if {![file readable $path] && $session ne $path && [file readable $session]} {
    set path $session
  }
  if {![file readable $path]} {
    if {$name eq "8_eco"} continue
    puts "stage margins: cannot read $path"
    exit 1
  }
  set channel [open $path]
  set text [read $channel]
  close $channel
  if {[regexp -line {^Error: } $text]} {
    puts "stage margins: $path ends in an error"
    exit 1
  }
  foreach {-> stage slack margin less} [regexp -all -inline -line \
      {^(\S+): setup slack (\S+) ps, less its margin of (\S+) ps: (\S+) ps$} $text] {
    if {abs($slack - $margin - $less) > 0.15} {
      puts "stage margins: $path states $stage slack $slack less $margin as $less"
      exit 1
    }
    if {$stage in $extracted_stages} {
      set routed $slack
      set routed_stage $stage
    } else {
      lappend stages [list $stage $slack $margin $less]
    }
  }
}
if {$routed eq "" || ![llength $stages]} {
  puts "stage margins: no stage lines or no extracted slack in $log_dir"
  exit 1
}

# A level whose control clock mixes the corners when both are loaded (the top) reads its routed
# slack one corner a session (flow/corner.tcl, make route-corners): where the routed stage has
# such a log at SS, its figure replaces the stage's own.
set corner_log $log_dir/[dict get {route 7_route eco_before 7_route eco 8_eco} $routed_stage]_corner_ss.log
if {[file readable $corner_log]} {
  set channel [open $corner_log]
  set text [read $channel]
  close $channel
  if {![regexp -line {^\S+ ss alone: setup wns (\S+) ps} $text -> slack]} {
    puts "stage margins: $corner_log has no setup line"
    exit 1
  }
  set routed $slack
  set routed_stage "$routed_stage, SS alone"
}

set failures 0
foreach entry $stages {
  lassign $entry stage slack margin less
  set message [format "%-12s setup %7.1f ps, margin %5.1f ps, less margin %7.1f ps, routed %7.1f ps" \
    $stage $slack $margin $less $routed]
  if {$less <= $routed} {
    puts "pass  $message"
  } else {
    puts "FAIL  $message"
    incr failures
  }
}
puts "info  $level routed, extracted setup slack $routed ps (stage $routed_stage)"
puts "stage margins: $failures of [llength $stages] stages overrun"
exit [expr {$failures ? 1 : 0}]
