# Miyazaki-MCS implementation flow

include flow/mcs/config.mk

PYTHON ?= python3
SIGNOFF ?= signoff
OPENROAD ?= taskset -c $(FLOW_CPUS) openroad -exit -no_init -no_splash
OPENROAD_PY ?= taskset -c $(FLOW_CPUS) openroad -python -exit -no_init -no_splash
YOSYS ?= yosys
OUT ?= build/$(DESIGN)
STAMP := $(PYTHON) scripts/stamp.py
ECHO := --echo synth: floorplan: scan: global: repair: detail: check:

RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
LIB_TCL := flow/lib/util.tcl $(FLOW_SETUP)
KIT_VIEWS := $(OUT)/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef $(OUT)/kit/sky130_sram_1kbyte_1rw1r_32x256_8.lef \
	$(OUT)/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lib $(OUT)/kit/sky130_sram_1kbyte_1rw1r_32x256_8.lib

export FLOW_SETUP
export FLOW_DIR := flow
export FUNC_SDC
export FLOW_SDC
export ROUTE_SETUP
export HOLD_SETUP
export PLACE_SETUP

.PHONY: kit synth floorplan scan place_global place_repair place_detail place cts route_diodes route_global route_antennas route_detail route_box route_repair route_clean route_hold final ci-flow \
	scan-shift scan-shift-placed scan-shift-bad \
	check-sdc check-reset-bypass check-floorplan check-place check-floorplan-bad early

# Run-time copies of the SRAM views
kit:
	@$(STAMP) $(OUT)/kit/stamp --name kit --inputs scripts/kit_views.py --outputs $(KIT_VIEWS) \
		-- $(PYTHON) scripts/kit_views.py $(OUT)/kit

# Synthesis
synth: kit
	@$(STAMP) $(OUT)/synth/stamp --name synth --log $(OUT)/synth/yosys.log $(ECHO) \
		--inputs $(RTL_FILES) flow/lib/synth.tcl $(FLOW_SETUP) $(KIT_VIEWS) --outputs $(OUT)/synth/$(DESIGN).v $(OUT)/synth/stat.json \
		-- env STAGE_OUT=$(OUT)/synth RTL_FILES="$(RTL_FILES)" $(YOSYS) -c flow/lib/synth.tcl

# Floorplan, pins, grid and taps
floorplan: synth
	@$(STAMP) $(OUT)/floorplan/stamp --name floorplan $(ECHO) \
		--inputs $(OUT)/synth/$(DESIGN).v $(FLOORPLAN_TCL) $(LIB_TCL) $(FLOW_SDC) $(FUNC_SDC) $(KIT_VIEWS) \
		--outputs $(OUT)/floorplan/$(DESIGN).odb \
		-- env STAGE_OUT=$(OUT)/floorplan NETLIST=$(OUT)/synth/$(DESIGN).v $(OPENROAD) -log $(OUT)/floorplan/floorplan.log $(FLOORPLAN_TCL)

# Scan replacement
scan: floorplan
	@$(STAMP) $(OUT)/scan/stamp --name scan $(ECHO) \
		--inputs $(OUT)/floorplan/$(DESIGN).odb flow/lib/scan.tcl $(LIB_TCL) $(KIT_VIEWS) \
		--outputs $(OUT)/scan/$(DESIGN).odb \
		-- env STAGE_IN=$(OUT)/floorplan/$(DESIGN).odb STAGE_OUT=$(OUT)/scan $(OPENROAD) -log $(OUT)/scan/scan.log flow/lib/scan.tcl

# Global placement and chain stitching
place_global: scan
	@$(STAMP) $(OUT)/place/global.stamp --name place_global $(ECHO) \
		--inputs $(OUT)/scan/$(DESIGN).odb flow/lib/place_global.tcl $(PLACE_SETUP) flow/lib/anchors.tcl flow/lib/scan_stitch.tcl $(LIB_TCL) $(FLOW_SDC) $(FUNC_SDC) $(KIT_VIEWS) \
		--outputs $(OUT)/place/$(DESIGN)_global.odb \
		-- env STAGE_IN=$(OUT)/scan/$(DESIGN).odb STAGE_OUT=$(OUT)/place $(OPENROAD) -log $(OUT)/place/global.log flow/lib/place_global.tcl

# Port buffers and electrical repair
place_repair: place_global
	@$(STAMP) $(OUT)/place/repair.stamp --name place_repair $(ECHO) \
		--inputs $(OUT)/place/$(DESIGN)_global.odb flow/lib/place_repair.tcl $(LIB_TCL) $(FLOW_SDC) $(FUNC_SDC) $(KIT_VIEWS) \
		--outputs $(OUT)/place/$(DESIGN)_repair.odb \
		-- env STAGE_IN=$(OUT)/place/$(DESIGN)_global.odb STAGE_OUT=$(OUT)/place $(OPENROAD) -log $(OUT)/place/repair.log flow/lib/place_repair.tcl

# Legalization
place_detail: place_repair
	@$(STAMP) $(OUT)/place/detail.stamp --name place_detail $(ECHO) \
		--inputs $(OUT)/place/$(DESIGN)_repair.odb flow/lib/place_detail.tcl $(LIB_TCL) $(FLOW_SDC) $(FUNC_SDC) $(KIT_VIEWS) \
		--outputs $(OUT)/place/$(DESIGN).odb \
		-- env STAGE_IN=$(OUT)/place/$(DESIGN)_repair.odb STAGE_OUT=$(OUT)/place $(OPENROAD) -log $(OUT)/place/detail.log flow/lib/place_detail.tcl

place: place_detail

# Clock tree, then setup and hold repair at both corners
CLOCK_TCL ?= flow/mcs/clock.tcl
export CLOCK_TCL
cts: place_detail
	@$(STAMP) $(OUT)/cts/tree.stamp --name cts_tree $(ECHO) tree: cts: clock: \
		--inputs $(OUT)/place/$(DESIGN).odb flow/lib/cts.tcl $(CLOCK_TCL) $(LIB_TCL) $(FLOW_SDC) $(FUNC_SDC) $(KIT_VIEWS) \
		--outputs $(OUT)/cts/$(DESIGN)_tree.odb \
		-- env STAGE_IN=$(OUT)/place/$(DESIGN).odb STAGE_OUT=$(OUT)/cts $(OPENROAD) -log $(OUT)/cts/cts.log flow/lib/cts.tcl
	@$(STAMP) $(OUT)/cts/stamp --name cts_repair $(ECHO) tree: cts: \
		--inputs $(OUT)/cts/$(DESIGN)_tree.odb flow/lib/cts_repair.tcl flow/lib/reset_nets.tcl $(LIB_TCL) $(FLOW_SDC) $(FUNC_SDC) $(KIT_VIEWS) \
		--outputs $(OUT)/cts/$(DESIGN)_func.odb \
		-- env STAGE_IN=$(OUT)/cts/$(DESIGN)_tree.odb STAGE_OUT=$(OUT)/cts $(OPENROAD) -log $(OUT)/cts/repair.log flow/lib/cts_repair.tcl
	@$(STAMP) $(OUT)/cts/shift.stamp --name cts_shift $(ECHO) shift: \
		--inputs $(OUT)/cts/$(DESIGN)_func.odb flow/lib/cts_shift.tcl flow/lib/reset_nets.tcl $(LIB_TCL) $(SHIFT_SDC) $(KIT_VIEWS) \
		--outputs $(OUT)/cts/$(DESIGN).odb \
		-- env STAGE_IN=$(OUT)/cts/$(DESIGN)_func.odb STAGE_OUT=$(OUT)/cts SHIFT_SDC=$(SHIFT_SDC) $(OPENROAD) -log $(OUT)/cts/shift.log flow/lib/cts_shift.tcl
	@for corner in slow fast; do \
		env CLOCK_ODB=$(OUT)/cts/$(DESIGN).odb CLOCK_CORNER=$$corner \
			$(OPENROAD) -log $(OUT)/cts/clock_$$corner.rpt scripts/clock_report.tcl || exit 1; \
	done

# The first global route, and diodes on it ahead of any repair
GLOBAL_TCL := flow/lib/global_common.tcl flow/lib/route_rounds.tcl flow/lib/reroute.tcl flow/lib/held_route.tcl flow/lib/eco_wires.tcl
route_diodes: cts
	@$(STAMP) $(OUT)/route/diodes.stamp --name route_diodes $(ECHO) route: \
		--inputs $(OUT)/cts/$(DESIGN).odb flow/lib/route_diodes.tcl $(GLOBAL_TCL) $(ROUTE_SETUP) $(LIB_TCL) $(FLOW_SDC) $(FUNC_SDC) $(KIT_VIEWS) \
		--outputs $(OUT)/route/$(DESIGN)_diodes.odb \
		-- env STAGE_IN=$(OUT)/cts/$(DESIGN).odb STAGE_OUT=$(OUT)/route $(OPENROAD) -log $(OUT)/route/diodes.log flow/lib/route_diodes.tcl

# Global routing on met1 to met5, with the repairs
route_global: route_diodes
	@$(STAMP) $(OUT)/route/global.stamp --name route_global $(ECHO) route: port_path: \
		--inputs $(OUT)/route/$(DESIGN)_diodes.odb flow/lib/route_global.tcl $(GLOBAL_TCL) flow/lib/useful_skew.tcl flow/lib/port_path.tcl $(ROUTE_SETUP) $(LIB_TCL) $(FLOW_SDC) $(FUNC_SDC) $(KIT_VIEWS) \
		--outputs $(OUT)/route/$(DESIGN)_timed.odb \
		-- env STAGE_IN=$(OUT)/route/$(DESIGN)_diodes.odb STAGE_OUT=$(OUT)/route $(OPENROAD) -log $(OUT)/route/global.log flow/lib/route_global.tcl

# The global route again, and diodes on the nets that the repairs changed
route_antennas: route_global
	@$(STAMP) $(OUT)/route/antennas.stamp --name route_antennas $(ECHO) route: \
		--inputs $(OUT)/route/$(DESIGN)_timed.odb flow/lib/route_antennas.tcl $(GLOBAL_TCL) $(ROUTE_SETUP) $(LIB_TCL) $(FLOW_SDC) $(FUNC_SDC) $(KIT_VIEWS) \
		--outputs $(OUT)/route/$(DESIGN)_global.odb \
		-- env STAGE_IN=$(OUT)/route/$(DESIGN)_timed.odb STAGE_OUT=$(OUT)/route $(OPENROAD) -log $(OUT)/route/antennas.log flow/lib/route_antennas.tcl

# Detailed routing with antenna repair
route_detail: route_antennas
	@$(STAMP) $(OUT)/route/detail.stamp --name route_detail $(ECHO) detail: \
		--inputs $(OUT)/route/$(DESIGN)_global.odb flow/lib/route_detail.tcl flow/lib/route_rounds.tcl $(ROUTE_SETUP) $(LIB_TCL) $(FLOW_SDC) $(FUNC_SDC) $(KIT_VIEWS) \
		--outputs $(OUT)/route/$(DESIGN).odb $(OUT)/route/violations.txt \
		-- env STAGE_IN=$(OUT)/route/$(DESIGN)_global.odb STAGE_OUT=$(OUT)/route $(OPENROAD) -log $(OUT)/route/detail.log flow/lib/route_detail.tcl

# Spread the cells where router violations gather, and route their nets again
route_box: route_detail
	@$(STAMP) $(OUT)/route/box.stamp --name route_box $(ECHO) detail: box: \
		--inputs $(OUT)/route/$(DESIGN).odb $(OUT)/route/violations.txt flow/lib/route_box.tcl flow/lib/route_rounds.tcl flow/lib/reroute.tcl $(ROUTE_SETUP) $(LIB_TCL) $(FLOW_SDC) $(FUNC_SDC) $(KIT_VIEWS) \
		--outputs $(OUT)/route/$(DESIGN)_box.odb $(OUT)/route/box_violations.txt \
		-- env STAGE_IN=$(OUT)/route/$(DESIGN).odb STAGE_OUT=$(OUT)/route $(OPENROAD) -log $(OUT)/route/box.log flow/lib/route_box.tcl

# Repair on extracted parasitics, and route the changes
route_repair: route_box
	@$(STAMP) $(OUT)/route/repair.stamp --name route_repair $(ECHO) detail: repair: routed: repaired: \
		--inputs $(OUT)/route/$(DESIGN)_box.odb $(OUT)/route/box_violations.txt flow/lib/route_repair.tcl flow/lib/routed.tcl flow/lib/route_rounds.tcl flow/lib/reroute.tcl $(ROUTE_SETUP) $(LIB_TCL) $(FLOW_SDC) $(FUNC_SDC) $(KIT_VIEWS) \
		--outputs $(OUT)/route/$(DESIGN)_repaired.odb $(OUT)/route/repaired_violations.txt $(OUT)/route/repaired_report.txt \
		-- env STAGE_IN=$(OUT)/route/$(DESIGN)_box.odb STAGE_OUT=$(OUT)/route $(OPENROAD) -log $(OUT)/route/repair.log flow/lib/route_repair.tcl

# Route the nets that the remaining violations cite again, with every other net's wires held
route_clean: route_repair
	@$(STAMP) $(OUT)/route/clean.stamp --name route_clean $(ECHO) clean: eco_route: \
		--inputs $(OUT)/route/$(DESIGN)_repaired.odb $(OUT)/route/repaired_violations.txt $(OUT)/route/repaired_report.txt flow/lib/route_clean.tcl flow/lib/held_route.tcl flow/lib/eco_route.tcl flow/lib/eco_wires.tcl flow/lib/route_rounds.tcl flow/lib/reroute.tcl $(ROUTE_SETUP) $(LIB_TCL) $(FLOW_SDC) $(FUNC_SDC) $(KIT_VIEWS) \
		--outputs $(OUT)/route/$(DESIGN)_clean.odb $(OUT)/route/clean_violations.txt $(OUT)/route/clean_entries.txt \
		-- env STAGE_IN=$(OUT)/route/$(DESIGN)_repaired.odb STAGE_OUT=$(OUT)/route $(OPENROAD) -log $(OUT)/route/clean.log flow/lib/route_clean.tcl

# Hold repair by delay cells on the extracted route, their nets routed with every other net's wires held
route_hold: route_clean
	@$(STAMP) $(OUT)/route/hold.stamp --name route_hold $(ECHO) hold: held: eco_route: \
		--inputs $(OUT)/route/$(DESIGN)_clean.odb flow/lib/route_hold.tcl flow/lib/hold_delay.tcl flow/lib/held_route.tcl flow/lib/eco_route.tcl flow/lib/eco_wires.tcl flow/lib/routed.tcl flow/lib/reroute.tcl $(ROUTE_SETUP) $(HOLD_SETUP) $(LIB_TCL) $(FLOW_SDC) $(FUNC_SDC) $(KIT_VIEWS) \
		--outputs $(OUT)/route/$(DESIGN)_hold.odb \
		-- env STAGE_IN=$(OUT)/route/$(DESIGN)_clean.odb STAGE_OUT=$(OUT)/route $(OPENROAD) -log $(OUT)/route/hold.log flow/lib/route_hold.tcl

# Fill, final database, DEF and GDS
KIT_GDS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds \
	$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_2kbyte_1rw1r_32x512_8.gds \
	$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_1kbyte_1rw1r_32x256_8.gds
final: route_hold
	@$(STAMP) $(OUT)/final/stamp --name final $(ECHO) \
		--inputs $(OUT)/route/$(DESIGN)_hold.odb flow/lib/final.tcl flow/lib/names.tcl $(LIB_TCL) $(FLOW_SDC) $(FUNC_SDC) $(KIT_VIEWS) \
		--outputs $(OUT)/final/$(DESIGN).odb $(OUT)/final/$(DESIGN).def $(OUT)/final/$(DESIGN).v \
		-- env STAGE_IN=$(OUT)/route/$(DESIGN)_hold.odb STAGE_OUT=$(OUT)/final $(OPENROAD) -log $(OUT)/final/final.log flow/lib/final.tcl
	@$(STAMP) $(OUT)/final/gds.stamp --name gds --echo stream_gds: \
		--inputs $(OUT)/final/$(DESIGN).def scripts/stream_gds.py $(KIT_GDS) $(KIT_VIEWS) \
		--outputs $(OUT)/final/$(DESIGN).gds \
		-- $(PYTHON) scripts/stream_gds.py --def $(OUT)/final/$(DESIGN).def --design $(DESIGN) \
		--lyt $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt \
		--lef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef --lef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
		--lef $(OUT)/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef --lef $(OUT)/kit/sky130_sram_1kbyte_1rw1r_32x256_8.lef \
		$(foreach gds,$(KIT_GDS),--gds $(gds)) --out $(OUT)/final/$(DESIGN).gds

# Constraint checks in both modes
check-sdc: place_global
	@for sdc in $(FUNC_SDC) $(SHIFT_SDC); do \
		env STAGE_IN=$(OUT)/place/$(DESIGN)_global.odb MODE_SDC=$$sdc $(OPENROAD) flow/lib/check_sdc.tcl || exit 1; \
	done
	@env STAGE_IN=$(OUT)/place/$(DESIGN)_global.odb MODE_SDC=$(SHIFT_SDC) $(OPENROAD) scripts/check_reset_bypass.tcl \
		> $(OUT)/place/reset_bypass.log 2>&1; rc=$$?; grep '^check_reset_bypass:' $(OUT)/place/reset_bypass.log; test $$rc -eq 0

# The proof behind the shift mode's false path to the reset synchronizers, on the final database
check-reset-bypass: final
	@env STAGE_IN=$(OUT)/final/$(DESIGN).odb MODE_SDC=$(SHIFT_SDC) $(OPENROAD) scripts/check_reset_bypass.tcl \
		> $(OUT)/final/reset_bypass.log 2>&1; rc=$$?; grep '^check_reset_bypass:' $(OUT)/final/reset_bypass.log; test $$rc -eq 0

# Floorplan, supply and scan targets on the placed design
check-floorplan: place_global
	$(OPENROAD_PY) scripts/check_floorplan.py --odb $(OUT)/place/$(DESIGN)_global.odb --stage global \
		--settings $(FLOW_SETUP) --synth-stat $(OUT)/synth/stat.json

# The same targets on the legalized design
check-place: place_detail
	$(OPENROAD_PY) scripts/check_floorplan.py --odb $(OUT)/place/$(DESIGN).odb --stage detail \
		--settings $(FLOW_SETUP) --synth-stat $(OUT)/synth/stat.json

# Demonstrate the floorplan check on a macro moved to the core edge (expected to fail)
BAD := build/flow/bad
check-floorplan-bad: synth
	@mkdir -p $(BAD)
	sed 's/^set row_end_gap .*/set row_end_gap 4.6/' $(FLOW_SETUP) > $(BAD)/setup.tcl
	env FLOW_SETUP=$(BAD)/setup.tcl STAGE_OUT=$(BAD) NETLIST=$(OUT)/synth/$(DESIGN).v \
		$(OPENROAD) -log $(BAD)/floorplan.log $(FLOORPLAN_TCL) > /dev/null
	$(OPENROAD_PY) scripts/check_floorplan.py --odb $(BAD)/$(DESIGN).odb --stage floorplan \
		--settings $(BAD)/setup.tcl --synth-stat $(OUT)/synth/stat.json

# Early sign-off on the globally placed database
early: place_global
	$(SIGNOFF) run signoff/$(DESIGN).toml --early $(OUT)/place/$(DESIGN)_global.odb --out $(OUT)/early

# Scan shift through every chain, on the stitched netlist after global placement and on the final one
$(OUT)/place/$(DESIGN)_global.v: $(OUT)/place/$(DESIGN)_global.odb
	echo "read_db $<; write_verilog $@" | $(OPENROAD) > /dev/null
scan-shift-placed: place_global $(OUT)/place/$(DESIGN)_global.v
	$(PYTHON) scripts/scan_shift.py --netlist $(OUT)/place/$(DESIGN)_global.v
scan-shift: final
	$(PYTHON) scripts/scan_shift.py --netlist $(OUT)/final/$(DESIGN).v

# Break chain 3 in two copies of the netlist and expect the check to fail on it alone
scan-shift-bad: place_global $(OUT)/place/$(DESIGN)_global.v
	$(PYTHON) scripts/scan_shift.py --netlist $(OUT)/place/$(DESIGN)_global.v --break scd
	$(PYTHON) scripts/scan_shift.py --netlist $(OUT)/place/$(DESIGN)_global.v --break sce

# Continuous integration through global placement
ci-flow: place_global
	$(MAKE) --no-print-directory check-sdc check-floorplan early scan-shift-placed

# Picture of the routed block
layout-png: final
	$(PYTHON) scripts/layout_png.py --odb $(OUT)/final/$(DESIGN).odb --png runs/routed.png \
		--lef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
		--lef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
		--lef $(OUT)/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef \
		--lef $(OUT)/kit/sky130_sram_1kbyte_1rw1r_32x256_8.lef
