TOP_NETLIST ?= $(TOP_DIR)/1_synth.v
TOP_SDC ?= constraints/csu_top/func.sdc constraints/csu_top/drive.sdc constraints/csu_top/ports.sdc
# a snapshot of the lane's views, so that a top run doesn't change under a lane rebuild
LANE_VIEWS ?= $(TOP_DIR)/lane_views
LANE_LEF ?= $(LANE_VIEWS)/csu_lane.lef
LANE_LIB ?= $(LANE_VIEWS)/csu_lane_ss.lib
LANE_FAST_LIB ?= $(LANE_VIEWS)/csu_lane_ff.lib
export TOP_NETLIST TOP_SDC LANE_LEF LANE_LIB LANE_FAST_LIB

TOP_OPENROAD = mkdir -p $(TOP_DIR)/logs && $(OPENROAD) -log $(TOP_DIR)/logs/$(basename $(notdir $@)).log

.PHONY: top-lane-views top-floorplan top-place top-cts top-route-global top-congestion top-route top-final top-gds top-picture
top-floorplan: $(TOP_DIR)/2_4_scan.odb $(TOP_DIR)/power_sources.toml
top-place: $(TOP_DIR)/3_3_place_dp.odb
top-cts: $(TOP_DIR)/4_2_cts_repair.odb
top-route-global: $(TOP_DIR)/5_1_route_global.odb $(TOP_DIR)/reports/tracks.rpt
top-congestion: $(TOP_DIR)/reports/congestion.png
top-route: $(TOP_DIR)/5_2_route.odb
top-final: $(TOP_DIR)/final.odb
top-gds: $(TOP_DIR)/final.gds
top-picture: $(TOP_DIR)/reports/top.png

# copied on request only, so that a lane rebuild never changes a top run under way
LANE_VIEW_SOURCE ?= $(LANE_DIR)/views

top-lane-views:
	mkdir -p $(LANE_VIEWS)
	cp $(addprefix $(LANE_VIEW_SOURCE)/,csu_lane.lef csu_lane_ss.lib csu_lane_tt.lib csu_lane_ff.lib) $(LANE_VIEWS)/
	$(if $(wildcard $(LANE_VIEW_SOURCE)/clock_insertion.txt),cp $(LANE_VIEW_SOURCE)/clock_insertion.txt $(LANE_VIEWS)/)

$(TOP_DIR)/2_1_floorplan.odb: $(TOP_NETLIST) $(LANE_LEF) $(LANE_LIB) flow/top/floorplan.tcl flow/top/settings.tcl
	$(TOP_OPENROAD) flow/top/floorplan.tcl

$(TOP_DIR)/2_2_pdn.odb: $(TOP_DIR)/2_1_floorplan.odb flow/top/pdn.tcl
	$(TOP_OPENROAD) flow/top/pdn.tcl

$(TOP_DIR)/power_sources.toml $(TOP_DIR)/bumps.tsv &: $(TOP_DIR)/2_2_pdn.odb flow/top/bumps.tcl
	mkdir -p $(TOP_DIR)/logs && $(OPENROAD) -log $(TOP_DIR)/logs/bumps.log flow/top/bumps.tcl

$(TOP_DIR)/2_3_io.odb: $(TOP_DIR)/2_2_pdn.odb flow/top/io.tcl
	$(TOP_OPENROAD) flow/top/io.tcl

$(TOP_DIR)/2_4_scan.odb: $(TOP_DIR)/2_3_io.odb flow/top/scan.tcl flow/common/scan.tcl
	$(TOP_OPENROAD) flow/top/scan.tcl

$(TOP_DIR)/3_1_place_gpl.odb: $(TOP_DIR)/2_4_scan.odb flow/top/place_global.tcl flow/top/stitch.tcl flow/top/ports.tcl $(TOP_SDC)
	$(TOP_OPENROAD) flow/top/place_global.tcl

$(TOP_DIR)/3_2_place_repair.odb: $(TOP_DIR)/3_1_place_gpl.odb flow/top/place_repair.tcl flow/top/notch.tcl
	$(TOP_OPENROAD) flow/top/place_repair.tcl

$(TOP_DIR)/3_3_place_dp.odb: $(TOP_DIR)/3_2_place_repair.odb flow/top/place_detail.tcl flow/top/notch.tcl
	$(TOP_OPENROAD) flow/top/place_detail.tcl

# the designed distribution (clock_tree.tcl) builds the tree from the lanes' own insertion delay;
# TOP_TREE=patched runs the tree stage of the runs up to run p (cts.tcl)
TOP_TREE ?= designed
export TOP_TREE
ifeq ($(TOP_TREE),designed)
TOP_TREE_TCL := flow/top/clock_tree.tcl
TOP_TREE_INPUTS := $(LANE_VIEWS)/clock_insertion.txt flow/top/clock_balance.tcl
else
TOP_TREE_TCL := flow/top/cts.tcl
TOP_TREE_INPUTS :=
endif
$(TOP_DIR)/4_1_cts.odb: $(TOP_DIR)/3_3_place_dp.odb $(TOP_TREE_TCL) $(TOP_TREE_INPUTS) flow/top/stitch.tcl flow/top/ports.tcl flow/common/scan.tcl flow/top/notch.tcl
	$(TOP_OPENROAD) $(TOP_TREE_TCL)

$(TOP_DIR)/4_2_cts_repair.odb: $(TOP_DIR)/4_1_cts.odb flow/top/cts_repair.tcl flow/top/clock_balance.tcl flow/top/hold.tcl
	$(TOP_OPENROAD) flow/top/cts_repair.tcl

TOP_GRT_OVERFLOW_LIMIT ?= 0
$(TOP_DIR)/5_1_route_global.odb: export GRT_OVERFLOW_LIMIT = $(TOP_GRT_OVERFLOW_LIMIT)
$(TOP_DIR)/5_1_route_global.odb: $(TOP_DIR)/4_2_cts_repair.odb flow/top/route_global.tcl flow/top/notch.tcl flow/top/hold.tcl
	$(TOP_OPENROAD) flow/top/route_global.tcl

$(TOP_DIR)/reports/tracks.rpt: $(TOP_DIR)/5_1_route_global.odb flow/top/tracks.tcl
	$(TOP_OPENROAD) flow/top/tracks.tcl

$(TOP_DIR)/reports/congestion.png: $(TOP_DIR)/5_1_route_global.odb flow/top/congestion.tcl
	$(TOP_OPENROAD) flow/top/congestion.tcl

# detailed routing is most of a top run, so it gets more threads, pinned like the rest
TOP_ROUTE_THREADS ?= 8
$(TOP_DIR)/5_2_route.odb: $(TOP_DIR)/5_1_route_global.odb flow/top/route_detail.tcl
	mkdir -p $(TOP_DIR)/logs && NUM_THREADS=$(TOP_ROUTE_THREADS) DRT_PASS=first openroad -no_init -no_splash -exit \
	  -threads $(TOP_ROUTE_THREADS) -log $(TOP_DIR)/logs/5_2_route_first.log flow/top/route_detail.tcl
	NUM_THREADS=$(TOP_ROUTE_THREADS) DRT_PASS=second openroad -no_init -no_splash -exit \
	  -threads $(TOP_ROUTE_THREADS) -log $(TOP_DIR)/logs/5_2_route.log flow/top/route_detail.tcl

# setup and hold repair on the routed database, from extracted parasitics
# TOP_ECO=swap (the default): threshold swaps alone, which keep every placement and wire (eco_swap.tcl
# chooses them and extracts, eco_apply.tcl makes them);
# TOP_ECO=buffer: the swaps, then sizing and hold buffers with an incremental route (eco.tcl), on the
# swap stage's extraction;
# TOP_ECO=0: the routed database goes to the finish stage unchanged
TOP_ECO ?= swap
$(TOP_DIR)/5_3_eco.odb: $(TOP_DIR)/5_2_route.odb flow/top/eco.tcl flow/top/eco_swap.tcl flow/top/eco_apply.tcl flow/top/hold.tcl
ifeq ($(TOP_ECO),swap)
	mkdir -p $(TOP_DIR)/logs && NUM_THREADS=$(TOP_ROUTE_THREADS) openroad -no_init -no_splash -exit \
	  -threads $(TOP_ROUTE_THREADS) -log $(TOP_DIR)/logs/5_3_eco.log flow/top/eco_swap.tcl
	$(OPENROAD) -log $(TOP_DIR)/logs/5_3_apply.log flow/top/eco_apply.tcl
else ifeq ($(TOP_ECO),buffer)
	mkdir -p $(TOP_DIR)/logs && NUM_THREADS=$(TOP_ROUTE_THREADS) openroad -no_init -no_splash -exit \
	  -threads $(TOP_ROUTE_THREADS) -log $(TOP_DIR)/logs/5_3_eco.log flow/top/eco_swap.tcl
	ECO_SWAPPED=$(TOP_DIR)/5_3_swapped.odb $(OPENROAD) -log $(TOP_DIR)/logs/5_3_apply.log flow/top/eco_apply.tcl
	NUM_THREADS=$(TOP_ROUTE_THREADS) openroad -no_init -no_splash -exit \
	  -threads $(TOP_ROUTE_THREADS) -log $(TOP_DIR)/logs/5_3_buffers.log flow/top/eco.tcl
else
	cp $< $@
endif

$(TOP_DIR)/final.odb $(TOP_DIR)/final.def $(TOP_DIR)/csu_top.ports $(TOP_DIR)/final.sdc &: $(TOP_DIR)/5_3_eco.odb flow/top/finish.tcl flow/top/ports.tcl flow/common/port_order.tcl
	$(TOP_OPENROAD) flow/top/finish.tcl

# the lanes are merged from their own stream once it exists
LANE_GDS ?= $(LANE_DIR)/final.gds
export LANE_GDS

$(TOP_DIR)/final.gds: $(TOP_DIR)/final.def flow/top/gds.py $(wildcard $(LANE_GDS))
	$(PYTHON_EXE) flow/top/gds.py > $(TOP_DIR)/logs/gds.log 2>&1

$(TOP_DIR)/reports/top.png: $(TOP_DIR)/final.gds flow/top/picture.py
	$(PYTHON_EXE) flow/top/picture.py

# the bump feed points that sign-off reads, committed beside its configuration
signoff/csu_top.power.toml: $(TOP_DIR)/power_sources.toml
	cp $< $@
