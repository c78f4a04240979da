yosys -import

set design $::env(DESIGN)
set out_dir $::env(OUT_DIR)
source $::env(TECH_DIR)/asap7.tcl
file mkdir $out_dir

# cell and macro views
read_liberty -overwrite -setattr liberty_cell -lib {*}$tech(libs,ss) {*}$tech(macro_libs)

# rtl, as the design file lists it
set files $::env(RTL_FILES)
set slang_args [list -D SYNTHESIS --keep-hierarchy --ignore-assertions --top $design]

# the slice is a hardened macro at the top
if {$design eq "goldeye_fgp"} {
  lappend slang_args --blackboxed-module fgp_slice
}
read_slang {*}$slang_args {*}$files
setattr -unset init
hierarchy -check -top $design

# a black box instance keeps no parameters, which the netlist readers after synthesis refuse
if {$design eq "goldeye_fgp"} {
  set dump [tee -q -s result.string dump t:fgp_slice]
  set names {}
  foreach {match name} [regexp -all -inline -line {^\s*parameter\s+\\(\S+)} $dump] {
    lappend names $name
  }
  foreach name [lsort -unique $names] {
    setparam -unset $name t:fgp_slice
  }
}

# generic gates, no adder map. The top's state machines keep the RTL's encoding (-nofsm): recoded,
# its state registers (u_tplgen.state, 4 bits in the RTL, became 10) no longer matched the RTL's
# registers in sign-off's rtl check. The slice's one recoded machine (u_superres.state) passes
# that check, and the routed slice was built with it.
set synth_args [list -top $design -noabc]
if {$design eq "goldeye_fgp"} {
  lappend synth_args -nofsm
}
synth {*}$synth_args
opt -purge

# register enables become clock gates before the flops are mapped; the scan step
# moves the gates' SE from the tie to scan_en
# At the top, the stream routers' port registers and the lanes' entries keep their enables as
# multiplexers: the port's enable is computed from the port's own outputs through the router's
# gate logic, and the lanes' from the router's send decision, and a clock gate's enable check
# loses the gate's own subtree (about 110 ps at SS) and its 70 ps setup. On route-top-4 those
# were the five worst setup paths (-95.2 ps at the port's gate, -66.9 to -71.4 ps at the lanes').
set ungated {}
if {$design eq "goldeye_fgp"} {
  set ungated {fgp_dist_skid$* fgp_dist_lane$*}
}
if {[llength $ungated]} {
  clockgate -pos $tech(clock_gate) ENA:CLK:GCLK -tie_lo SE -min_net_size 4 * {*}$ungated {*}[lrepeat [expr {[llength $ungated] - 1}] %u] %d
} else {
  clockgate -pos $tech(clock_gate) ENA:CLK:GCLK -tie_lo SE -min_net_size 4
}
yosys rename -enumerate -pattern clock_gate_% t:$tech(clock_gate)

# registers keep the names of the signals they hold
splitnets
yosys rename -wire {t:$_*DFF*}

# flops, only those with a scan twin
set dont_use {}
foreach pattern $tech(dont_use) {
  lappend dont_use -dont_use $pattern
}
set seq_lib [lsearch -inline -glob $tech(libs,ss) *SEQ_[lindex $tech(vts) 0]_*]
dfflibmap -liberty $seq_lib {*}$dont_use
opt

# logic, for delay against the core period
set constraints $out_dir/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell $tech(input_driver)"
puts $channel "set_load 4.0"
close $channel
set liberty {}
foreach vt $tech(synth_vts) {
  foreach lib [lsearch -all -inline -glob $tech(libs,ss) *_${vt}_SS_*] {
    lappend liberty -liberty $lib
  }
}
setundef -zero
abc -script [file normalize flow/synth.abc] {*}$liberty {*}$dont_use -constr $constraints -D 1000

# clean-up and ties
splitnets
opt_clean -purge
hilomap -hicell {*}$tech(tie_high) -locell {*}$tech(tie_low)
insbuf -buf $tech(buffer) A Y

tee -o $out_dir/synth_check.txt check
set stat_libs {}
foreach lib [concat $tech(libs,ss) $tech(macro_libs)] {
  lappend stat_libs -liberty $lib
}
tee -o $out_dir/synth_stat.txt stat -top $design {*}$stat_libs
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $out_dir/synth.v
