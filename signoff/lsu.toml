include = "signoff/lsu.limits.toml"
design = "design.json"

# The base's layout of its 1.2 RTL with the 1.4 patches, made from synthesis, with the reset-status ECO. The
# synthesis is that of the mended RTL.
[files]
synth = "build/lsu_base_status/synth.v"
def = "build/lsu_base_status/final.def"
gds = "build/lsu_base_status/lsu.gds"

[[mode]]
name = "func"
sdc = ["constraints/lsu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lsu_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[rebuilt]]
committed = "doc/pins_base.csv"
built = "build/lsu_base_status/handoff/lsu_pins.csv"

[[allow]]
what = "constant_output"
names = ["axi_awburst", "axi_arburst", "axi_awlock", "axi_arlock", "axi_awprot", "axi_arprot"]
reason = "every burst is INCR, and lock and protection are always 0, as the interface document sets"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]", "axi_bresp[0]", "axi_rresp[0]"]
reason = "only word transfers exist, NONSEQ and SEQ differ in no outcome, and OKAY and EXOKAY are both a success"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement; scan_out is tied low in the RTL"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_cdc.fabric_req", "u_cfg_cdc.core_ack"]
reason = "four-phase configuration request and acknowledge, each into a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_cdc.fabric_in_reset", "u_cfg_cdc.core_in_reset"]
reason = "reset status of each domain, a flop that follows its own reset, into a two-flop synchronizer of the other"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_cdc.fabric_addr", "u_cfg_cdc.fabric_write", "u_cfg_cdc.fabric_wdata"]
reason = "held by the fabric side while the request is up; loaded under the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_regs.cfg_rdata"]
reason = "held by the core side while the acknowledge is up; loaded under the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_fabric_n"]
modes = ["func"]
reason = "each reset asserts asynchronously and is released through the reset synchronizer of its own domain"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_fabric_n"]
modes = ["shift"]
reason = "scan mode bypasses the reset synchronizers so that the tester drives each domain's reset from its port"

# Goals of release 1.4: the grade's 1.3 energy a cycle at 137 MHz (67.2 mW x 137/150), and release 1.2's cell area
# and cell count.
[[goal]]
figure = "power_mw"
max = 61.4

[[goal]]
figure = "cell_area_um2"
max = 1265180

[[goal]]
figure = "synth_cells"
max = 52655

[[goal]]
figure = "bench_full_read_rate_pct"
min = 99.0
