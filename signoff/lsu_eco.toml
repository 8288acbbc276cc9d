include = ["signoff/lsu_eco.limits.toml", "signoff/lsu.limits.toml"]
design = "design.json"

# Paths of the two revisions, so that a copy of either can be judged in place.
[vars]
base = "build/lsu_base_status"
eco = "build/lsu_eco"

[files]
synth = "$base/synth.v"
def = "$eco/final.def"
gds = "$eco/lsu.gds"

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
committed = "doc/pins_eco.csv"
built = "$eco/handoff/lsu_pins.csv"

[[rebuilt]]
committed = "eco/changed_instances.txt"
built = "$eco/changed_instances.txt"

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

# The ECO starts from the base's routed layout. Every pin keeps its shape but the R and B pins, which move to the east
# edge and stand under except, because no key freezes the other pins alone. Clock tree and logic stay whole, since the
# R and B port registers keep their places and leaves.
[frozen]
start = "$base/final.def"
keep = ["ports", "logic", "clock_tree", "pins", "outline"]
except = ["axi_r*", "axi_b*"]
reason = "the R and B pins move from the south edge to the east edge, where the bus bridge will sit"

# Goals of release 1.4, as the base's.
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
