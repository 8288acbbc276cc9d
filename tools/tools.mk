# TOOL COMMANDS
THREADS ?= 8
SYNTHESIZE = gatesyn tools/synth.tcl
SYNTHESIZE_150 = gatesyn tools/synth_150.tcl
SYNTHESIZE_150_13 = gatesyn tools/synth_150_13.tcl
# The base of release 1.4 at high effort.
SYNTHESIZE_BASE = gatesyn tools/synth_base.tcl
SYNTH_BASE_SCRIPT := tools/synth_base.tcl
REPAIR_BASE_SCRIPT := tools/repair_base.tcl
PLACE_ROUTE = laypnr -exit
REFERENCE = gatesyn ref --threads $(THREADS)
EQUIVALENCE = eqcheck
IMAGE = QT_QPA_PLATFORM=offscreen openroad -exit

KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SLOW_LIBS := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
             $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
             $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_2P_256x16_c2_bm_bist_slow_1p08V_125C.lib

# EQUIVALENCE
# The checker refuses paths through links and inputs in its own folder, so it runs in the real build folder with its
# inputs one level down. Scan outputs are taken off both sides; scan enable is held low.
EQUIV_DIR = $(realpath $(BUILD))/equiv
EQUIV_NETLIST ?= $(BUILD)/6_scan_stitch.v
EQUIV_BUDGET_S ?= 900
# The build folder whose synthesis gives the hints; an ECO's layout takes those of its start.
EQUIV_HINTS_FROM ?= $(BUILD)

$(BUILD)/equiv/pass: $(EQUIV_NETLIST) $(EQUIV_HINTS_FROM)/synth.v tools/equiv_netlist.tcl
	rm -rf $(BUILD)/equiv && mkdir -p $(BUILD)/equiv/in
	$(REFERENCE) --top $(TOP) $(addprefix --lib ,$(SLOW_LIBS)) --remove-port scan_out \
	    -o $(BUILD)/equiv/in/ref.v --findings $(BUILD)/equiv/ref_findings.txt $(RTL) > $(BUILD)/equiv/ref.log 2>&1
	tclsh tools/equiv_netlist.tcl $(EQUIV_NETLIST) $(BUILD)/equiv/in/net.v
	cp -r $(EQUIV_HINTS_FROM)/synth_hints $(BUILD)/equiv/in/hints
	printf '%s\n' \
	    "input_paths:" \
	    "  - ['in/ref.v', 'in/ref.v.boxes']" \
	    "  - ['in/net.v', 'in/ref.v.boxes']" \
	    "verilog_design1_top: '$(TOP)'" \
	    "verilog_design2_top: '$(TOP)'" \
	    "liberty_files:" $(foreach lib,$(SLOW_LIBS),"  - '$(lib)'") \
	    "mode: replace" \
	    "golden_x: free" \
	    "coarse_cells: true" \
	    "clock: ['clk_core', 'clk_fabric']" \
	    "constants: {scan_en: 0}" \
	    "control_rule: off" \
	    "clock_gates: as_enables" \
	    "hints: ['in/hints']" \
	    "report_json: 'report.json'" \
	    "threads: $(THREADS)" \
	    "budget_wall_s: $(EQUIV_BUDGET_S)" > $(BUILD)/equiv/job.yaml
	cd $(EQUIV_DIR) && $(EQUIVALENCE) --config job.yaml > equiv.log 2>&1; status=$$?; tail -5 equiv.log; \
	    if [ $$status -ne 0 ]; then echo "equivalence: exit $$status, see $(EQUIV_DIR)/equiv.log"; exit 1; fi
	touch $@
