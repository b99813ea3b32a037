# cells of each gradient direction: its term registers, the logic that they
# drive and the direction's own registers that this logic reaches, as a dict of
# direction to odb instances
proc gradient_groups {block} {
  set terms {}
  foreach inst [$block getInsts] {
    if {[regexp {^u_gradient\.g_direction\\?\[([0-9]+)\\?\]\.term\\?\[} [$inst getName] -> direction]} {
      dict lappend terms $direction $inst
    }
  }
  set groups {}
  foreach direction [lsort -integer [dict keys $terms]] {
    set members [dict get $terms $direction]
    set seen {}
    set front $members
    # the cone stops at registers
    while {[llength $front]} {
      set next {}
      foreach inst $front {
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
          }
          foreach sink [$net getITerms] {
            set load [$sink getInst]
            if {![$sink isInputSignal] || [dict exists $seen [$load getName]]} {
              continue
            }
            dict set seen [$load getName] 1
            set master [$load getMaster]
            if {[$master isBlock] || [string match spare_* [$load getName]]} {
              continue
            }
            if {![$master isSequential]} {
              lappend members $load
              lappend next $load
            } elseif {[string first "u_gradient.g_direction\[$direction\]." [string map {\\ ""} [$load getName]]] == 0} {
              lappend members $load
            }
          }
        }
      }
      set front $next
    }
    dict set groups $direction [lsort -unique $members]
  }
  return $groups
}
