NUM_THREADS := 4
export NUM_THREADS
export TMPDIR := /tmp

BUILD_DIR ?= build
LANE_DIR ?= $(BUILD_DIR)/lane
TOP_DIR ?= $(BUILD_DIR)/top
RTL_DIR ?= rtl
export LANE_DIR TOP_DIR

# sources keep the time their content last changed, so a fresh checkout rebuilds nothing by date alone
SOURCES_RESTORED := $(shell python3 scripts/source_times.py $(BUILD_DIR)/source_times.json)

CLOCK_PERIOD_PS := 1111
CLOCK_GATE_MIN := 8
export CLOCK_PERIOD_PS CLOCK_GATE_MIN

YOSYS := yosys -q
OPENROAD := openroad -no_init -no_splash -exit -threads $(NUM_THREADS)
SYNTH_TCL := flow/synth/map.tcl flow/common/platform.tcl
OPENROAD_TCL := flow/common/openroad.tcl flow/common/platform.tcl

.PHONY: ci
ci:
	scripts/ci.sh

include flow/lane/lane.mk
include flow/top/top.mk
include scripts/checks_function.mk
include scripts/checks_layout.mk
include scripts/ir_maps.mk
include scripts/handoff/handoff.mk
include scripts/bist_netlist/bist.mk

TOP_RTL ?= $(RTL_DIR)/csu_pkg.sv $(RTL_DIR)/csu_top.sv
TOP_SLANG_ARGS ?= -y $(RTL_DIR) --libext .sv
TOP_SOURCES := $(filter-out $(RTL_DIR)/csu_lane%,$(wildcard $(RTL_DIR)/*.sv)) $(RTL_DIR)/csu_lane.sv
export TOP_RTL TOP_SLANG_ARGS

.PHONY: top-synth
top-synth: $(TOP_DIR)/1_synth.v

$(TOP_DIR)/1_synth.v: $(TOP_SOURCES) flow/synth/top.tcl $(SYNTH_TCL)
	mkdir -p $(TOP_DIR)/logs
	$(YOSYS) -l $(TOP_DIR)/logs/1_synth.log -c flow/synth/top.tcl

# floorplan and scan targets of the placed lane, and the same check seen to fail on a moved pin
.PHONY: check-floorplan check-floorplan-ci
check-floorplan: $(LANE_DIR)/3_place.odb $(TOP_DIR)/3_3_place_dp.odb
	LEVEL=lane ODB=$(LANE_DIR)/3_place.odb $(OPENROAD) scripts/check_floorplan.tcl
	LEVEL=top ODB=$(TOP_DIR)/3_3_place_dp.odb $(OPENROAD) scripts/check_floorplan.tcl

check-floorplan-ci: $(LANE_DIR)/3_place_gpl.odb
	LEVEL=lane ODB=$(LANE_DIR)/3_place_gpl.odb $(OPENROAD) scripts/check_floorplan.tcl
	mkdir -p $(BUILD_DIR)/ci
	ODB=$(LANE_DIR)/3_place_gpl.odb BAD_ODB=$(BUILD_DIR)/ci/bad_lane.odb $(OPENROAD) tests/cases/floorplan_pin_moved.tcl
	! LEVEL=lane ODB=$(BUILD_DIR)/ci/bad_lane.odb $(OPENROAD) scripts/check_floorplan.tcl > $(BUILD_DIR)/ci/bad_lane.txt
	grep -q "FAIL pin sides" $(BUILD_DIR)/ci/bad_lane.txt

# sign-off of each level, lane first, since the top's run reads the lane's verdict
SIGNOFF_THREADS ?= 8
.PHONY: signoff signoff-build signoff-lane signoff-top
signoff-lane: $(LANE_DIR)/final.odb $(LANE_DIR)/final.gds
	signoff run signoff/csu_lane.toml -j $(SIGNOFF_THREADS)

signoff-top: $(TOP_DIR)/final.odb $(TOP_DIR)/final.gds signoff/csu_top.power.toml
	signoff run signoff/csu_top.toml -j $(SIGNOFF_THREADS)

# both levels from the sources, the top on a snapshot of the lane's routed views
signoff-build:
	$(MAKE) lane-gds lane-views lane-reports
	$(MAKE) top-lane-views
	$(MAKE) top-gds top-picture signoff/csu_top.power.toml

# every check runs, and the target fails if any of them failed
signoff: signoff-build
	status=0; \
	signoff run signoff/csu_lane.toml -j $(SIGNOFF_THREADS) || status=1; \
	signoff run signoff/csu_top.toml -j $(SIGNOFF_THREADS) || status=1; \
	$(MAKE) checks-function || status=1; \
	$(MAKE) layout-checks || status=1; \
	$(MAKE) handoff || status=1; \
	exit $$status
