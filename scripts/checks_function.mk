FUNCTION_DIR ?= $(BUILD_DIR)/checks
FUNCTION_THREADS ?= 2
LANE_SCAN_ODB ?= $(LANE_DIR)/final.odb
TOP_SCAN_ODB ?= $(TOP_DIR)/final.odb
CELL_MODELS := $(FUNCTION_DIR)/cells.v
LANE_NETLIST := $(FUNCTION_DIR)/lane.v
TOP_SCAN_NETLIST := $(FUNCTION_DIR)/top.v
MACRO_MODELS := sim/fakeram_256x128.v sim/fakeregfile_128x64.v sim/fakeregfile_64x64.v
SCAN_SHIFT := python3 scripts/scan_shift/scan_shift.py --cells $(CELL_MODELS) --threads $(FUNCTION_THREADS)
RESET_X := python3 scripts/reset_x/reset_x.py --cells $(CELL_MODELS) $(addprefix --models ,$(MACRO_MODELS)) \
	--register ring request 'u_control\.u_ring_node\.request(\$$.*)?' \
	--register core acknowledge 'u_control\.u_regs\.acknowledge(\$$.*)?'
FAULT := python3 tests/cases/netlist_fault.py

.PHONY: checks-function checks-function-bad scan-shift-lane scan-shift-top reset-x
.PHONY: scan-shift-lane-bad scan-shift-top-bad reset-x-bad
checks-function: scan-shift-lane scan-shift-top reset-x
checks-function-bad: scan-shift-lane-bad scan-shift-top-bad reset-x-bad

$(CELL_MODELS): scripts/cell_models/liberty.tcl flow/common/platform.tcl
	CELL_MODELS=$@ $(YOSYS) -c scripts/cell_models/liberty.tcl

# the databases are read as they stand, so that no check starts the place and route flow
.PHONY: $(LANE_NETLIST) $(TOP_SCAN_NETLIST)
$(LANE_NETLIST):
	mkdir -p $(FUNCTION_DIR)
	@test -f $(LANE_SCAN_ODB) || { echo "FAIL $(LANE_SCAN_ODB) is missing"; exit 2; }
	ODB=$(LANE_SCAN_ODB) NETLIST=$@ openroad -no_init -no_splash -exit -threads $(FUNCTION_THREADS) scripts/scan_shift/write_netlist.tcl

# the top restitches its own chains after the clock tree, so the final database is read
$(TOP_SCAN_NETLIST):
	mkdir -p $(FUNCTION_DIR)
	@test -f $(TOP_SCAN_ODB) || { echo "FAIL $(TOP_SCAN_ODB) is missing"; exit 2; }
	ODB=$(TOP_SCAN_ODB) NETLIST=$@ openroad -no_init -no_splash -exit -threads $(FUNCTION_THREADS) scripts/scan_shift/write_netlist.tcl

# scan shift and capture through every chain
scan-shift-lane: $(LANE_NETLIST) $(CELL_MODELS)
	$(SCAN_SHIFT) --netlist $(LANE_NETLIST) --top csu_lane --chains 2 \
		--work $(FUNCTION_DIR)/scan_lane > $(FUNCTION_DIR)/scan_lane.txt; \
		status=$$?; cat $(FUNCTION_DIR)/scan_lane.txt; exit $$status

scan-shift-top: $(TOP_SCAN_NETLIST) $(LANE_NETLIST) $(CELL_MODELS)
	$(SCAN_SHIFT) --netlist $(TOP_SCAN_NETLIST) --netlist $(LANE_NETLIST) --top csu_top --chains 20 \
		$(addprefix --models ,$(MACRO_MODELS)) \
		--work $(FUNCTION_DIR)/scan_top > $(FUNCTION_DIR)/scan_top.txt; \
		status=$$?; cat $(FUNCTION_DIR)/scan_top.txt; exit $$status

# four-state reset of the final top, with the final lanes and the macros
reset-x: $(TOP_SCAN_NETLIST) $(LANE_NETLIST) $(CELL_MODELS)
	$(RESET_X) --netlist $(TOP_SCAN_NETLIST) --netlist $(LANE_NETLIST) \
		--work $(FUNCTION_DIR)/reset_x > $(FUNCTION_DIR)/reset_x.txt; \
		status=$$?; cat $(FUNCTION_DIR)/reset_x.txt; exit $$status

# each check seen to fail on a netlist with one fault
scan-shift-lane-bad: $(LANE_NETLIST) $(CELL_MODELS)
	$(FAULT) si_cut $(LANE_NETLIST) $(FUNCTION_DIR)/lane_si_cut.v
	! $(SCAN_SHIFT) --netlist $(FUNCTION_DIR)/lane_si_cut.v --top csu_lane --chains 2 \
		--work $(FUNCTION_DIR)/scan_si_cut > $(FUNCTION_DIR)/scan_si_cut.txt
	cat $(FUNCTION_DIR)/scan_si_cut.txt
	grep -q "^FAIL chain [01]: broken after" $(FUNCTION_DIR)/scan_si_cut.txt
	$(FAULT) se_low $(LANE_NETLIST) $(FUNCTION_DIR)/lane_se_low.v
	! $(SCAN_SHIFT) --netlist $(FUNCTION_DIR)/lane_se_low.v --top csu_lane --chains 2 \
		--work $(FUNCTION_DIR)/scan_se_low > $(FUNCTION_DIR)/scan_se_low.txt
	cat $(FUNCTION_DIR)/scan_se_low.txt
	grep -q "^FAIL chain [01]: shift-in output" $(FUNCTION_DIR)/scan_se_low.txt

scan-shift-top-bad: $(TOP_SCAN_NETLIST) $(LANE_NETLIST) $(CELL_MODELS)
	$(FAULT) si_cut $(TOP_SCAN_NETLIST) $(FUNCTION_DIR)/top_si_cut.v
	! $(SCAN_SHIFT) --netlist $(FUNCTION_DIR)/top_si_cut.v --netlist $(LANE_NETLIST) --top csu_top --chains 20 \
		$(addprefix --models ,$(MACRO_MODELS)) \
		--work $(FUNCTION_DIR)/scan_top_si_cut > $(FUNCTION_DIR)/scan_top_si_cut.txt
	cat $(FUNCTION_DIR)/scan_top_si_cut.txt
	grep -q "^FAIL chain 1[6-9]: broken after" $(FUNCTION_DIR)/scan_top_si_cut.txt

reset-x-bad: $(TOP_SCAN_NETLIST) $(LANE_NETLIST) $(CELL_MODELS)
	$(FAULT) no_reset $(TOP_SCAN_NETLIST) $(FUNCTION_DIR)/top_no_reset.v 'u_control\.u_regs\.rx_enable\$$.*'
	! $(RESET_X) --netlist $(FUNCTION_DIR)/top_no_reset.v --netlist $(LANE_NETLIST) \
		--work $(FUNCTION_DIR)/reset_no_reset > $(FUNCTION_DIR)/reset_no_reset.txt
	cat $(FUNCTION_DIR)/reset_no_reset.txt
	grep -q "^FAIL rx_link is X or Z" $(FUNCTION_DIR)/reset_no_reset.txt
