# a raw macro turned half round, so that its pins face away from its channel
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match *u_line_buffer* [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R180
    break
  }
}
