source flow/settings.tcl
set database $::env(GROUPS_DB)
set out $::env(GROUPS_OUT)

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
foreach lib $corner_libs(slow) {
  read_liberty $lib
}
read_db $layout_dir/$database
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# each direction's term registers and the adder cones that read them, up to
# the sum registers
source flow/gradient_groups.tcl
set groups [gradient_groups $block]

set file [open $out w]
puts $file "die 0 0 [expr {[[$block getDieArea] xMax] / double($dbu)}] [expr {[[$block getDieArea] yMax] / double($dbu)}]"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $file [format "macro %.2f %.2f %.2f %.2f" [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
}
set summary {}
dict for {direction insts} $groups {
  set xs {}
  set ys {}
  foreach inst $insts {
    set box [$inst getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    puts $file [format "cell %d %.2f %.2f %.2f %.2f" $direction [expr {[$box xMin] / double($dbu)}] \
      [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
  set xs [lsort -real $xs]
  set ys [lsort -real $ys]
  set count [llength $xs]
  # the middle 80% of each direction's cells, by x and by y
  set low [expr {int(0.1 * $count)}]
  set high [expr {int(0.9 * $count)}]
  puts [format "direction %2d: %5d cells, 80%% within %.0f x %.0f um" $direction $count \
    [expr {[lindex $xs $high] - [lindex $xs $low]}] [expr {[lindex $ys $high] - [lindex $ys $low]}]]
}
close $file
