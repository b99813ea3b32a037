# revision 2 of the 126 MHz grade: release 1.3's final layout of that grade
# with the register map change made in metal through spare cells, signed off
# against the patched rtl and bench that make eco-source writes
include = ["signoff/aloe_dms_eco1.limits.toml", "signoff/aloe_dms.power.toml"]
design = "build/eco1/design.json"

[files]
synth = "build/eco1/synth/aloe_dms.v"
def = "build/eco1/layout/aloe_dms_final.def"
gds = "build/eco1/layout/aloe_dms.gds"

# the kit's density rules on the filled gds
[decks]
density = true

# the kit's own technology and cell LEF, as the flow reads them
[platform]
lef = ["build/platform/lef/sg13g2_tech.lef", "build/platform/lef/sg13g2_stdcell.lef"]

[[mode]]
name = "func"
sdc = ["flow/constraints/aloe_dms_func.sdc"]
vars = { PIX_PERIOD = "7.936" }

[[mode]]
name = "shift"
sdc = ["flow/constraints/aloe_dms_shift.sdc"]
vars = { PIX_PERIOD = "7.936" }

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in by the layout flow after synthesis"

# reset pins
[[crossing]]
scheme = "reset"
from = ["pix_rst_n", "reg_rst_n"]
modes = ["func"]
reason = "each reset pin is released through a two-stage synchronizer in every domain that it resets"

[[crossing]]
scheme = "static"
from = ["pix_rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "the tester holds both resets released while the chains shift, and test_mode takes them past the synchronizers"

# settings and status transfers between the register and pixel domains
[[crossing]]
scheme = "synchroniser"
from = ["u_registers.settings_request", "u_registers.status_request", "u_registers.settings_ack", "u_registers.status_ready"]
reason = "handshake toggles, each into a two-stage synchronizer in the receiving domain"

[[crossing]]
scheme = "qualified"
from = ["u_registers.settings_hold", "u_registers.status_hold"]
reason = "held words, loaded on the receiving side only when the synchronized toggle enables the load"

[power]
workload = "test=workload"

# held from RTL freeze: the outline
[[goal]]
figure = "die_width_um"
min = 1895.04
max = 1895.04

[[goal]]
figure = "die_height_um"
min = 2094.12
max = 2094.12

# the release 1.3 layout that the change starts from, rebuilt by make and held
# to its final def's checksum by make eco-base
[frozen]
start = "build/layout/aloe_dms_final.def"
keep = ["base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "the change is made in metal through spare cells placed in release 1.1, and only its own nets are routed, on Metal1 to Metal4 with Via1 to Via3, the layers that change; every layer above them is held"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# the change's own nets: new, cut and tapped (eco/connections_aloe_dms.txt)
[[goal]]
figure = "nets_rerouted"
max = 28
