# Miyazaki-MCS block build

PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/mcs.toml

.PHONY: all test lock-check bench xcheck check-macro-resets ci signoff outline antenna-test check-gds-antenna eco-gds-antenna

all: ci

-include flow/flow.mk
-include model/model.mk
-include flow/views.mk
-include eco/eco.mk

# Check the lock copy against the specification
lock-check:
	$(SIGNOFF) run $(CONFIG) --only lock --out build/signoff/lock

# Run the testbench, mutants and coverage through sign-off
bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff/bench

# Run the four-state reset check
xcheck:
	$(PYTHON) tests/xcheck/run_xcheck.py

# Check that no asynchronously reset flop reaches a macro input
check-macro-resets: synth
	$(PYTHON) scripts/check_macro_resets.py --netlist build/mcs/synth/mcs.v \
		--lib $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
		--lib build/mcs/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lib \
		--lib build/mcs/kit/sky130_sram_1kbyte_1rw1r_32x256_8.lib

# Check the GDS antenna check itself on small layouts that it must fail and pass
antenna-test:
	$(PYTHON) tests/antenna/run_antenna_test.py

# Check the partial antenna ratios of a final GDS, with the metal and gates inside every cell and macro
# The failing gates are then named from the database that the GDS came from.
GDS_ANTENNA = $(PYTHON) scripts/gds_antenna.py $(1)/final/$(DESIGN).gds --top $(DESIGN) --jobs 4 --threads 4 \
	--report $(1)/final/gds_antenna.lyrdb --log $(1)/final/gds_antenna.log > $(1)/final/gds_antenna.txt; status=$$?; \
	cat $(1)/final/gds_antenna.txt; \
	if [ $$status -eq 1 ]; then \
		env ANTENNA_ODB=$(1)/final/$(DESIGN).odb ANTENNA_LIST=$(1)/final/gds_antenna.txt ANTENNA_OUT=$(1)/final/gds_antenna_names.txt \
		$(OPENROAD) -log $(1)/final/antenna_names.log scripts/antenna_names.tcl > /dev/null && cat $(1)/final/gds_antenna_names.txt || status=2; \
	fi; \
	test $$status -eq 0
check-gds-antenna:
	$(call GDS_ANTENNA,build/mcs)
eco-gds-antenna:
	$(call GDS_ANTENNA,build/eco)

# Run everything that CI runs
test: bench eco-bench model-test xcheck ci-flow check-macro-resets antenna-test

ci: test

# Compute the core and die outline from the synthesized area
outline: synth
	$(PYTHON) scripts/outline.py --stat build/mcs/synth/stat.json \
		--macro build/mcs/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef:sky130_sram_2kbyte_1rw1r_32x512_8:6 \
		--macro build/mcs/kit/sky130_sram_1kbyte_1rw1r_32x256_8.lef:sky130_sram_1kbyte_1rw1r_32x256_8:2

# Rebuild both revisions from a clean checkout and sign each off
# The base is signed off while the ECO is built on its routed database, so the two runs end apart, since each one
# with --record rewrites runs/signoff.csv.
SIGNOFF_JOBS ?= 7
SIGNOFF_FLAGS ?=
ECO_CONFIG := signoff/mcs_eco.toml
.PHONY: signoff-base signoff-eco
signoff: final
	$(MAKE) --no-print-directory -j2 --output-sync=line signoff-base signoff-eco

signoff-base:
	$(MAKE) --no-print-directory scan-shift check-reset-bypass
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS); base=$$?; \
	$(MAKE) --no-print-directory check-gds-antenna && test $$base -eq 0

signoff-eco:
	$(MAKE) --no-print-directory eco-final
	$(MAKE) --no-print-directory eco-held-wires eco-scan-shift
	$(SIGNOFF) run $(ECO_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS); eco=$$?; \
	$(MAKE) --no-print-directory eco-dout-load; dout=$$?; \
	$(MAKE) --no-print-directory eco-gds-antenna && test $$eco -eq 0 && test $$dout -eq 0
