source $::env(PLATFORM_DIR)/platform.tcl
set layout_def $::env(LAYOUT_DEF)
set spef_dir $::env(SPEF_DIR)
set_thread_count $::env(RECORDS_THREADS)

read_lef $platform(tech_lef)
read_lef $platform(sc_lef)
foreach lef $platform(macro_lefs) {
  read_lef $lef
}
read_def $layout_def

# one extraction at the kit's rules and the technology LEF's via resistance
file mkdir $spef_dir
set nominal $spef_dir/nominal.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform(rcx_rules)
write_spef $nominal

# sign-off times the slow corner with the extracted capacitance times 1.12 and
# the fast one times 0.88, by the unit in each spef's header, so the copies
# here differ from the nominal file in that line alone
set cap_scale {slow_1p08V_125C 1.12 typ_1p20V_25C 1 fast_1p32V_m40C 0.88}
foreach {corner scale} $cap_scale {
  set source [open $nominal]
  set target [open $spef_dir/$corner.spef w]
  set found 0
  while {[gets $source line] >= 0} {
    if {[regexp {^\*C_UNIT 1 PF} $line]} {
      puts $target "*C_UNIT $scale PF"
      set found 1
      break
    }
    puts $target $line
  }
  if {!$found} {
    error "no *C_UNIT 1 PF line in $nominal"
  }
  fcopy $source $target
  close $source
  close $target
}
file delete $nominal

set digest [lindex [exec sha256sum $layout_def] 0]
set stamp [open $spef_dir/layout.sha256 w]
puts $stamp "$digest  $layout_def"
close $stamp
puts "wrote [dict keys $cap_scale] into $spef_dir for $layout_def"
