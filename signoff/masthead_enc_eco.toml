include = "signoff/masthead_enc_eco.limits.toml"
design = "eco/design.json"

# Release 1.4's base layers with the metal-only ECO of release 1.4.1 (make eco-layout): spare cells
# wired up for a count of started BIST commands and the layout revision. files.synth is the
# synthesis of the patched RTL.
[files]
synth = "build/eco/syn/masthead_enc.v"
def = "build/eco/flow/final.def"
gds = "build/eco/flow/final.gds"

# Only metal and via layers change. Every spare keeps its name, so nothing is excepted.
[frozen]
start = "build/flow/final.def"
keep = ["base_layers", "pins", "pin_order", "outline"]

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

# The nets whose pins the change table moves (eco/spare_change.tsv, counted by eco/spare_map.py):
# ten new nets and eighteen that gain or lose a pin, the groups' tie nets among them.
[[goal]]
figure = "nets_rerouted"
max = 28

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# The bench's models are the kit's memory cores behind wrappers that can force one read data
# bit, so that the BIST bench sees a failing macro. Without a fault armed they are the kit's.
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["tb/models/macro_probe.sv", "tb/models/RM_IHPSG13_2P_256x32_c2_bm_bist.sv",
         "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_256x32_c2_bm_bist.sv",
         "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_cfg_n"]
modes = ["func"]
reason = "asynchronous reset pins, each retimed by a two-flop synchronizer on clk_core before it drives the clears of its domain"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_cfg_n"]
modes = ["bist"]
reason = "the BIST runs with test_mode low, so each reset pin reaches the clears through its two-flop synchronizer on clk_core as in func"

[[crossing]]
scheme = "static"
from = ["rst_core_n", "rst_cfg_n"]
modes = ["shift"]
reason = "the tester holds both resets released while the chains shift, and test_mode then routes the pins past the synchronizers"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_cfg_n"]
modes = ["capture"]
reason = "test_mode routes each reset pin past its synchronizer straight to the clears of its domain. The tester drives the pins on clk_core like the other test inputs, and capture.sdc times them to the clears with recovery and removal at every corner"

[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "only aligned 32-bit accesses are defined, so the two low address bits are ignored"

[[allow]]
what = "unread_input"
names = [
  "s_axil_wstrb[1]", "s_axil_wstrb[2]", "s_axil_wstrb[3]",
  "s_axil_wdata[3]", "s_axil_wdata[4]", "s_axil_wdata[5]", "s_axil_wdata[6]", "s_axil_wdata[7]", "s_axil_wdata[8]",
  "s_axil_wdata[9]", "s_axil_wdata[10]", "s_axil_wdata[11]", "s_axil_wdata[12]", "s_axil_wdata[13]", "s_axil_wdata[14]",
  "s_axil_wdata[15]", "s_axil_wdata[16]", "s_axil_wdata[17]", "s_axil_wdata[18]", "s_axil_wdata[19]", "s_axil_wdata[20]",
  "s_axil_wdata[21]", "s_axil_wdata[22]", "s_axil_wdata[23]", "s_axil_wdata[24]", "s_axil_wdata[25]", "s_axil_wdata[26]",
  "s_axil_wdata[27]", "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]",
]
reason = "the command bits 0 to 2 of CONTROL are the only writable bits, so the other write data bits and the strobes of bytes 1 to 3 are never read"

[[allow]]
what = "constant_output"
names = ["s_axil_bresp", "s_axil_rresp"]
reason = "every AXI4-Lite response is OKAY"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes between the clk_core and clk_cfg registers"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after placement, and scan_out is tied low in the RTL"

# The kit's extra rules take over an hour on this die and are left to a release run, as the
# sign-off command does for any block of over 10,000 cells.
[decks]
extra_rules = false
