# the 151.2 MHz grade: the same RTL, bench, floorplan and flow as the 126 MHz
# grade (signoff/aloe_dms.toml), at a 6.613 ns pixel clock, built in its own folder
include = ["signoff/aloe_dms_151mhz.limits.toml", "signoff/aloe_dms.power.toml"]
design = "designs/aloe_dms_151mhz.json"

[files]
synth = "build/aloe_dms_151mhz/synth/aloe_dms.v"
def = "build/aloe_dms_151mhz/layout/aloe_dms_final.def"
gds = "build/aloe_dms_151mhz/layout/aloe_dms.gds"

# the kit's density rules on the filled gds
[decks]
density = true

# the kit's own technology and cell LEF, as the flow reads them
[platform]
lef = ["build/aloe_dms_151mhz/platform/lef/sg13g2_tech.lef", "build/aloe_dms_151mhz/platform/lef/sg13g2_stdcell.lef"]

[[mode]]
name = "func"
sdc = ["flow/constraints/aloe_dms_func.sdc"]
vars = { PIX_PERIOD = "6.613" }

[[mode]]
name = "shift"
sdc = ["flow/constraints/aloe_dms_shift.sdc"]
vars = { PIX_PERIOD = "6.613" }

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
