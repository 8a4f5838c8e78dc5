# Worst setup and hold slack of the paths that a level's macros launch or capture, on its
# final database at one corner (LEVEL, MACRO_CORNER): the payload macros at the bank, the
# list macros at the top, where the banks are their abstracts
source flow/common.tcl

set corner $::env(MACRO_CORNER)
set name macro_paths_${level}_$corner
set master [dict get {rob_bank fakeregfile_64x64 rob_top fakeregfile_32x46} $level]
set db $level_dir/6_final.odb
set spef $level_dir/6_final.spef
set report $reports_dir/macro_paths_$corner.txt

proc fail {problem} {
  puts "FAIL $::name: $problem"
  exit 1
}

foreach file [list $db $spef] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}
set repair_corners [list $corner]
read_platform_corners
read_db $db
read_spef -corner $corner $spef
set ::clock_tree_built 1
set ::env(SIGNOFF_CORNER) $corner
read_flow_sdc constraints/$level/func.sdc
# The SDC's loads are timed right only once the parasitics are read again
read_spef -corner $corner $spef

set macros [get_cells -quiet -hierarchical -filter "ref_name == $master"]
if {![llength $macros]} {
  fail "no $master instance"
}
set lines [list "Paths of the $master macros of $level at $corner (func, extracted parasitics)"]
set negative 0
foreach {side min_max} {setup max hold min} {
  set worst ""
  foreach direction {-from -to} {
    foreach path [find_timing_paths $direction $macros -path_delay $min_max -group_path_count 1] {
      set slack [expr {[$path slack] * 1e12}]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set where "[get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]"
      }
    }
  }
  if {$worst eq ""} {
    fail "no $side path launched or captured by a $master"
  }
  puts [format "FIGURE macro_%s_slack_%s_%s_ps %.1f" $side $level $corner $worst]
  lappend lines [format "%-5s worst slack %7.1f ps, %s" $side $worst $where]
  if {$worst < 0} {
    incr negative
  }
}
set handle [open $report w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]
if {$negative} {
  fail "negative slack on macro paths (see $report)"
}
puts "PASS $name: $report"
exit 0
