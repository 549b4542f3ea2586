# Miyazaki-MCS revision mcs_eco

PYTHON ?= python3
SIGNOFF ?= signoff
ECO_OUT ?= build/eco
ECO_SOURCE := $(ECO_OUT)/src
ECO_RTL_FILES = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(ECO_SOURCE)/design.json"))["files"]))')

.PHONY: eco-rtl eco-bench eco-synth eco-final eco-scan-shift eco-dout-load eco-held-wires

# Copy the base sources and apply the ECO patches
# The design file is written last, so a patch that fails leaves none for sign-off to run on the base sources.
eco-rtl:
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r rtl tb model doc tests $(ECO_SOURCE)/
	patch -d $(ECO_SOURCE) -p1 --batch --forward --no-backup-if-mismatch < eco/rtl.patch
	if [ -f eco/tb.patch ]; then \
		patch -d $(ECO_SOURCE) -p1 --batch --forward --no-backup-if-mismatch < eco/tb.patch; \
	else \
		echo "eco: no eco/tb.patch, the testbench and model are the base revision's"; \
	fi
	$(PYTHON) eco/design_json.py --base design.json --source $(ECO_SOURCE)

# Run the testbench, mutants and coverage on the patched copies
eco-bench: eco-rtl
	$(SIGNOFF) run signoff/mcs_eco.toml --only lock,design,bench,mutants,coverage --out build/signoff/eco_bench

# Synthesize the patched RTL with the base flow's script
eco-synth: eco-rtl kit
	@$(STAMP) $(ECO_OUT)/synth/stamp --name eco_synth --log $(ECO_OUT)/synth/yosys.log $(ECHO) \
		--inputs $(ECO_RTL_FILES) flow/lib/synth.tcl $(FLOW_SETUP) $(KIT_VIEWS) \
		--outputs $(ECO_OUT)/synth/$(DESIGN).v $(ECO_OUT)/synth/stat.json \
		-- env STAGE_OUT=$(ECO_OUT)/synth RTL_FILES="$(ECO_RTL_FILES)" $(YOSYS) -c flow/lib/synth.tcl

# Apply the change to the routed base before fill, then fill and write the outputs
# The route stage's output is taken rather than the final database, so that fill is placed once, around the new cells.
ECO_BASE ?= $(OUT)/route/$(DESIGN)_hold.odb
# One diode round, as each took 6 to 8 minutes on the run3 base (run eco-held)
ECO_ROUTE_ITERATIONS ?= 16
ECO_ANTENNA_ROUNDS ?= 1
# Eight threads: the ECO's held routes took 106 minutes on four in run25, and its clean-up route adds up to three more
ECO_THREADS ?= 8
eco-final: eco-synth
	@$(STAMP) $(ECO_OUT)/final/stamp --name eco_final --echo eco: detail: \
		--inputs $(ECO_BASE) flow/lib/eco.tcl flow/lib/names.tcl flow/lib/eco_route.tcl flow/lib/eco_wires.tcl flow/lib/held_route.tcl flow/lib/hold_delay.tcl flow/lib/routed.tcl flow/lib/reroute.tcl $(HOLD_SETUP) $(LIB_TCL) $(FLOW_SDC) $(FUNC_SDC) $(KIT_VIEWS) \
		--outputs $(ECO_OUT)/final/$(DESIGN).odb $(ECO_OUT)/final/$(DESIGN).def $(ECO_OUT)/final/$(DESIGN).v \
		-- env STAGE_IN=$(ECO_BASE) STAGE_OUT=$(ECO_OUT)/final ECO_ROUTE_ITERATIONS=$(ECO_ROUTE_ITERATIONS) ECO_ANTENNA_ROUNDS=$(ECO_ANTENNA_ROUNDS) \
		ECO_THREADS=$(ECO_THREADS) $(OPENROAD) -log $(ECO_OUT)/final/eco.log flow/lib/eco.tcl
	@$(STAMP) $(ECO_OUT)/final/gds.stamp --name eco_gds --echo stream_gds: \
		--inputs $(ECO_OUT)/final/$(DESIGN).def scripts/stream_gds.py $(KIT_GDS) $(KIT_VIEWS) \
		--outputs $(ECO_OUT)/final/$(DESIGN).gds \
		-- $(PYTHON) scripts/stream_gds.py --def $(ECO_OUT)/final/$(DESIGN).def --design $(DESIGN) \
		--lyt $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt \
		--lef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef --lef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
		--lef $(OUT)/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef --lef $(OUT)/kit/sky130_sram_1kbyte_1rw1r_32x256_8.lef \
		$(foreach gds,$(KIT_GDS),--gds $(gds)) --out $(ECO_OUT)/final/$(DESIGN).gds

# Shift through every chain of the present ECO netlist, the lengthened one included
eco-scan-shift:
	$(PYTHON) scripts/scan_shift.py --netlist $(ECO_OUT)/final/$(DESIGN).v --out $(ECO_OUT)/scan_shift

# Check the load on the seek copies' dout pins after the ECO against their Liberty limit (27.56 fF)
# The wires come from the ss extraction of the mcs_eco sign-off run, so run it after that run.
ECO_DOUT_SPEF ?= build/signoff/mcs_eco/parasitics/ss_100C_1v60.spef
ECO_DOUT_LIMIT_FF ?= 27.56
eco-dout-load:
	env FLOW_SETUP=$(FLOW_SETUP) DOUT_ODB=$(ECO_OUT)/final/$(DESIGN).odb DOUT_SPEF=$(ECO_DOUT_SPEF) DOUT_LIMIT_FF=$(ECO_DOUT_LIMIT_FF) \
		$(OPENROAD) -log $(ECO_OUT)/dout_load.log scripts/dout_load.tcl

# Hold every base net that the ECO did not route to its base wires, word for word
eco-held-wires:
	$(OPENROAD_PY) scripts/compare_wires.py --base $(ECO_BASE) --result $(ECO_OUT)/final/$(DESIGN).odb \
		--routed $(ECO_OUT)/final/routed_nets.txt
