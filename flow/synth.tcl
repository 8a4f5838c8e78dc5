# Synthesis of one level to ASAP7 gates at SS: yosys -c flow/synth.tcl, with LEVEL set
yosys -import

set level $::env(LEVEL)
set build [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build"}]
set out_dir $build/$level
file mkdir $out_dir/reports
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# Sources in the design file's order
set design_file [expr {$level eq "rob_bank" ? "designs/rob_bank.json" : "design.json"}]
set handle [open $design_file]
set design_text [read $handle]
close $handle
regexp {"files"\s*:\s*\[([^\]]*)\]} $design_text -> file_list
set rtl_files [regexp -all -inline {[^\s",]+} $file_list]
regexp {"period_ns"\s*:\s*([0-9.]+)} $design_text -> period_ns
set period_ps [expr {round($period_ns * 1000.0)}]

# Libraries: LVT at SS for mapping, the macros' typical views as black boxes
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set logic_libs {}
foreach family {AO INVBUF OA SIMPLE} stamp {211120 220122 211120 211120} {
  lappend logic_libs $lib_dir/asap7sc7p5t_${family}_LVT_SS_nldm_$stamp.lib.gz
}
set flop_lib $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
set macro_libs [list $lib_dir/fakeregfile_64x64.lib $lib_dir/fakeregfile_32x46.lib]

foreach lib [concat $logic_libs [list $flop_lib] $macro_libs] {
  read_liberty -lib $lib
}

# Elaboration; the top keeps the bank as a black box of its own level
set slang_args [list --threads $threads --top $level --no-implicit-memories]
if {$level eq "rob_top"} {
  lappend slang_args --blackboxed-module rob_bank
}
read_slang {*}$slang_args {*}$rtl_files
hierarchy -check -top $level

synth -flatten -top $level -noabc

# The bank's instances keep the module's parameters, which its abstract does not have
if {$level eq "rob_top"} {
  set names {}
  foreach {match name} [regexp -all -inline {parameter \\(\S+)} [tee -q -s result.string dump t:rob_bank]] {
    lappend names $name
  }
  foreach name [lsort -unique $names] {
    setparam -unset $name t:rob_bank
  }
}

chformal -remove
delete t:\$print t:\$check
opt -purge

# Flop names: one wire a bit, and each flop named after the wire it drives
splitnets
yosys rename -wire t:\$_DFF*
yosys rename -wire t:\$_SDFF*
yosys rename -wire t:\$_DFFE*
yosys rename -wire t:\$_SDFFE*

# DFFHQNx1 only: DFFHQx4 has no scan twin, and the stronger QN flops are left to sizing
set flop_dont_use {DFFHQx4* DFFLQ* DFFHQNx2* DFFHQNx3* DFFASR* DFFLQN* SDF* ICG* DHL* DLL*}
set dont_use_args {}
foreach pattern $flop_dont_use {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt

setundef -zero

# Logic for delay at the clock period; the *xp* and *x1p* cells are barred as in the platform
set abc_constr $out_dir/abc.constr
set handle [open $abc_constr w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_L"
puts $handle "set_load 3.898"
close $handle
set abc_args {}
foreach lib $logic_libs {
  lappend abc_args -liberty $lib
}
foreach pattern {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* TIE* FILL* DECAP* TAP*} {
  lappend abc_args -dont_use $pattern
}
abc {*}$abc_args -constr $abc_constr -D $period_ps

splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
opt_clean -purge

# Reports
set stat_args {}
foreach lib [concat $logic_libs [list $flop_lib] $macro_libs] {
  lappend stat_args -liberty $lib
}
tee -o $out_dir/reports/synth_stat.txt stat {*}$stat_args
tee -o $out_dir/reports/synth_check.txt check -mapped
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v
