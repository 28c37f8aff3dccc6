yosys -import

set start [clock seconds]

set top $::env(SYNTH_TOP)
set out_dir $::env(SYNTH_OUT_DIR)
set report_dir $out_dir/reports
file mkdir $report_dir

# LIBRARIES
# Every flavor at SS goes to the mapper. LVT is named first, so flops, ties and buffers come from it.
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set cell_libs {}
foreach tag $::env(SYNTH_VT) {
  foreach group {AO INVBUF OA SIMPLE} {
    lappend cell_libs [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${tag}_SS_nldm_2*.lib.gz]] 0]
  }
  lappend cell_libs $lib_dir/asap7sc7p5t_SEQ_${tag}_SS_nldm_220123.lib
}
set dff_lib $lib_dir/asap7sc7p5t_SEQ_[lindex $::env(SYNTH_VT) 0]_SS_nldm_220123.lib
set suffix [dict get {LVT L RVT R SLVT SL} [lindex $::env(SYNTH_VT) 0]]

set macro_libs {}
foreach macro $::env(SYNTH_MACROS) {
  lappend macro_libs $lib_dir/$macro.lib
}

set liberty_args {}
foreach lib [concat $cell_libs $macro_libs] {
  lappend liberty_args -liberty $lib
}
set dont_use_args {}
foreach pattern $::env(SYNTH_DONT_USE) {
  lappend dont_use_args -dont_use $pattern
}

# Cells and macros are black boxes with their pins, so the RTL models of the macros are never read.
foreach lib [concat $cell_libs $macro_libs] {
  read_liberty -lib -ignore_miss_dir -setattr blackbox $lib
}

# READ RTL
set slang_args [list --top $top -j $::env(SYNTH_THREADS) --ignore-assertions]
if {$::env(SYNTH_HIERARCHY) ne "flat"} {
  lappend slang_args --keep-hierarchy
}
foreach module $::env(SYNTH_BLACKBOXES) {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(SYNTH_RTL)
hierarchy -check -top $top

# A hardened level stays an instance of its own module. Slang hands every parameter and genvar
# of the module to its instances as overrides, so they are removed from the netlist.
foreach module $::env(SYNTH_BLACKBOXES) {
  select -assert-min 1 $top/t:$module
  set dumped [tee -q -s result.string dump $top/t:$module]
  foreach {line name} [regexp -all -inline -line {^\s*parameter \\(\S+)} $dumped] {
    setparam -unset $name $top/t:$module
  }
}

# Slang leaves init values on variables, which the kit's flops can't hold.
setattr -unset init

# REGISTER COPIES
# The RTL copies registers on purpose, one per spine column or per lane, for placement. Yosys
# merges equal flops and narrows a register whose bits share one input (wreduce ignores keep),
# so flops are split to single bits and kept once dead logic has been swept.
if {$::env(SYNTH_KEEP_REGISTERS)} {
  yosys proc
  opt_expr
  opt_clean
  simplemap t:\$*dff* t:\$*dlatch*
  setattr -set keep 1 t:\$_*DFF* t:\$_DLATCH*
}

# COARSE SYNTHESIS
set coarse_args {}
if {$::env(SYNTH_HIERARCHY) eq "flat"} {
  lappend coarse_args -flatten
}
if {$::env(SYNTH_BOOTH)} {
  lappend coarse_args -booth
}
synth -top $top {*}$coarse_args -run :fine

# FINE SYNTHESIS
# No adder cells and no generic ABC pass here: the delay mapping below sees the whole cone.
synth -top $top -run fine:check -noabc -extra-map +/choices/kogge-stone.v
opt -purge

# REGISTER NAMES
# Flops are named after the RTL signal they drive, one bit each, so equivalence matches them by name.
# The keep that protected the register copies is dropped first, so that this opt_clean sweeps
# the flops whose readers synthesis has removed since (request_data[31:20] and request_strobe[3]
# at the top, u_combiner.combined in the partition). Kept, they had no reader in the netlist
# and got one from the scan chains, which sign-off's rtl check finds as registers the RTL lacks.
setattr -unset keep t:\$_*DFF* t:\$_DLATCH*
splitnets
yosys rename -wire -suffix _reg t:\$_*DFF* t:\$_*DLATCH* t:\$_SR*
opt_clean

# FLOPS AND LATCHES
techmap -map $platform/yoSys/cells_latch_$suffix.v
dfflibmap -liberty $dff_lib {*}$dont_use_args
opt
setundef -zero

# GATE MAPPING
# The target leaves room for wires, clock skew and uncertainty.
set constraints $out_dir/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell BUFx2_ASAP7_75t_$suffix"
puts $file "set_load 3.898"
close $file
abc -D $::env(SYNTH_ABC_TARGET_PS) -constr $constraints {*}$liberty_args {*}$dont_use_args

# NETLIST CLEANUP
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$suffix H -locell TIELOx1_ASAP7_75t_$suffix L
insbuf -buf BUFx2_ASAP7_75t_$suffix A Y
opt_clean

tee -o $report_dir/synth_check.txt check -mapped
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v.tmp

# REPORTS
set cell_liberty_args {}
foreach lib $cell_libs {
  lappend cell_liberty_args -liberty $lib
}
tee -q -o $report_dir/synth_stat_yosys.txt stat -top $top {*}$liberty_args
tee -q -o $out_dir/stat_all.json stat -json -top $top {*}$liberty_args
tee -q -o $out_dir/stat_cells.json stat -json -top $top {*}$cell_liberty_args

# Totals of the whole hierarchy, from the design section of stat's JSON.
proc design_totals {path} {
  set file [open $path]
  set text [read $file]
  close $file
  set design [string range $text [string first {"design":} $text] end]
  regexp {"area":\s*([0-9.eE+-]+)} $design -> area
  set types [string range $design [string first {"num_cells_by_type":} $design] end]
  set types [string range $types 0 [string first "\}" $types]]
  set counts [dict create]
  foreach {match type number} [regexp -all -inline {"([^"]+)":\s*([0-9]+)} $types] {
    dict set counts $type $number
  }
  return [list $area $counts]
}
lassign [design_totals $out_dir/stat_all.json] total_area counts
lassign [design_totals $out_dir/stat_cells.json] cell_area unused

set cells 0
set buffers 0
set ties 0
set flops 0
set latches 0
set clock_gates 0
set flavor_counts [dict create L 0 R 0 SL 0]
set others {}
dict for {type number} $counts {
  if {![regexp {_ASAP7_75t_(L|R|SL)$} $type -> flavor]} {
    lappend others $type $number
    continue
  }
  incr cells $number
  dict incr flavor_counts $flavor $number
  if {[regexp {^(BUF|HB)} $type]} {
    incr buffers $number
  } elseif {[regexp {^TIE} $type]} {
    incr ties $number
  } elseif {[regexp {^(DFF|SDF)} $type]} {
    incr flops $number
  } elseif {[regexp {^(DHL|DLL)} $type]} {
    incr latches $number
  } elseif {[regexp {^ICG} $type]} {
    incr clock_gates $number
  }
}
if {$cells == 0} {
  error "the netlist of $top holds no standard cell"
}
foreach module $::env(SYNTH_BLACKBOXES) {
  if {![dict exists $others $module]} {
    error "the netlist of $top lost its instances of $module"
  }
}
set slvt_pct [expr {100.0 * [dict get $flavor_counts SL] / $cells}]

set file [open $report_dir/synth_stat.txt w]
puts $file [format "%-28s %s" design $top]
puts $file [format "%-28s %d" cells $cells]
puts $file [format "%-28s %d" cells_without_buffers_ties [expr {$cells - $buffers - $ties}]]
puts $file [format "%-28s %d" buffers $buffers]
puts $file [format "%-28s %d" ties $ties]
puts $file [format "%-28s %d" flops $flops]
puts $file [format "%-28s %d" latches $latches]
puts $file [format "%-28s %d" clock_gates $clock_gates]
puts $file [format "%-28s %.1f" cell_area_um2 $cell_area]
puts $file [format "%-28s %.1f" macro_area_um2 [expr {$total_area - $cell_area}]]
foreach {flavor name} {L lvt R rvt SL slvt} {
  puts $file [format "%-28s %d" ${name}_cells [dict get $flavor_counts $flavor]]
}
puts $file [format "%-28s %.1f" slvt_share_pct $slvt_pct]
puts $file [format "%-28s %d" run_time_s [expr {[clock seconds] - $start}]]
foreach {type number} $others {
  puts $file [format "%-28s %d" $type $number]
}
close $file
puts [exec cat $report_dir/synth_stat.txt]

# The netlist replaces the old one only when every check has passed.
if {$slvt_pct > $::env(SYNTH_SLVT_MAX_PCT)} {
  error [format "SLVT share %.1f%% is over %s%%" $slvt_pct $::env(SYNTH_SLVT_MAX_PCT)]
}
file rename -force $out_dir/1_synth.v.tmp $out_dir/1_synth.v
