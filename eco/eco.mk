# Miyazaki-MCS revision mcs_eco

PYTHON ?= python3
SIGNOFF ?= signoff
ECO_SOURCE := build/eco/src

.PHONY: eco-rtl eco-bench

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
	$(SIGNOFF) run signoff/mcs_eco_bench.toml --only lock,design,bench,mutants,coverage --out build/signoff/eco_bench
