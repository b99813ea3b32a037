# one spare cluster without its exclusive or, and one spare flop clocked from pix_clk
odb::dbInst_destroy [$block findInst spare_loop_xor2_1_0]
set flop [$block findInst spare_registers_sdfrbp_1_0]
set clock [$flop findITerm CLK]
$clock disconnect
$clock connect [[$block findBTerm pix_clk] getNet]
