# the spares of the connection list wired as it says, then one spare that it
# does not name moved from its tie to the signal on a listed spare's input
set listed {}
set signal [[$block findBTerm rgb_valid] getNet]
if {[info exists ::env(ECO_CONNECTIONS)] && $::env(ECO_CONNECTIONS) ne ""} {
  set handle [open $::env(ECO_CONNECTIONS)]
  while {[gets $handle line] >= 0} {
    lassign [regexp -all -inline {\S+} [regsub {#.*} $line ""]] verb name pin net_name
    if {$verb ne "connect" || ![string match spare_* $name]} {
      continue
    }
    lappend listed $name
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $net_name]
    }
    set iterm [[$block findInst $name] findITerm $pin]
    $iterm disconnect
    $iterm connect $net
    if {[[$iterm getMTerm] getIoType] eq "INPUT" && [llength $listed] == 1} {
      set signal $net
    }
  }
  close $handle
}
foreach inst [lsort [lmap inst [$block getInsts] {$inst getName}]] {
  if {[regexp {^spare_.+_nand2_1_\d+$} $inst] && $inst ni $listed} {
    set iterm [[$block findInst $inst] findITerm A]
    $iterm disconnect
    $iterm connect $signal
    puts "bad case: $inst/A on [$signal getName], [llength [lsort -unique $listed]] spares listed"
    break
  }
}
