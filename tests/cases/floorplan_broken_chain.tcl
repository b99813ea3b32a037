# one flop fed from chain 2's input, which breaks its own chain in two
set other [[$block findBTerm {scan_in[2]}] getNet]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_sdfrbpq_1"} {
    set data [$inst findITerm SCD]
    $data disconnect
    $data connect $other
    break
  }
}
