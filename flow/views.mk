# Hand-off views for chip integration

VIEWS_ODB ?= $(OUT)/final/$(DESIGN).odb
VIEWS_GDS ?= $(OUT)/final/$(DESIGN).gds
VIEWS_OUT ?= $(OUT)/views
VIEWS_RUN = $(VIEWS_OUT)/run
VIEWS_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
VIEWS_THREADS := 4

# Build the views on cores 9 to 12 unless FLOW_CPUS is given, since other work holds 0 to 8 and 13 to 14
ifeq ($(origin FLOW_CPUS),file)
VIEWS_CPUS := 9-12
else
VIEWS_CPUS := $(FLOW_CPUS)
endif
VIEWS_OPENROAD = taskset -c $(VIEWS_CPUS) openroad -exit -no_init -no_splash
VIEWS_STA = taskset -c $(VIEWS_CPUS) sta -no_init -no_splash -exit

VIEWS_TCL = flow/lib/views.tcl $(FLOW_SETUP)
VIEWS_ENV = env VIEWS_ODB=$(VIEWS_ODB) VIEWS_OUT=$(VIEWS_OUT) VIEWS_THREADS=$(VIEWS_THREADS) VIEWS_CORNERS="$(VIEWS_CORNERS)"
VIEWS_SPEF = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_OUT)/$(DESIGN)_$(corner).spef)
VIEWS_MACRO_LIBS = $(filter %.lib,$(KIT_VIEWS))
MODEL_SDC = $(VIEWS_RUN)/$(DESIGN)_model.sdc

.PHONY: views views-check

# Views of the final database
# The target reads whatever final database is there and does not rebuild it: run 'make final views'.
views:
	@mkdir -p $(VIEWS_RUN)
	@$(STAMP) $(VIEWS_RUN)/gds.stamp --name views_gds \
		--inputs $(VIEWS_GDS) --outputs $(VIEWS_OUT)/$(DESIGN).gds \
		-- cp $(VIEWS_GDS) $(VIEWS_OUT)/$(DESIGN).gds
	@$(STAMP) $(VIEWS_RUN)/netlist.stamp --name views_netlist --log $(VIEWS_RUN)/netlist.log --echo views: \
		--inputs $(VIEWS_ODB) $(VIEWS_TCL) --outputs $(VIEWS_OUT)/$(DESIGN).v \
		-- $(VIEWS_ENV) VIEWS_STEP=netlist $(VIEWS_OPENROAD) flow/lib/views.tcl
	@$(STAMP) $(VIEWS_RUN)/spef.stamp --name views_spef --log $(VIEWS_RUN)/spef.log --echo views: \
		--inputs $(VIEWS_ODB) $(VIEWS_TCL) --outputs $(VIEWS_SPEF) \
		-- $(VIEWS_ENV) VIEWS_STEP=spef $(VIEWS_OPENROAD) flow/lib/views.tcl
	@$(STAMP) $(VIEWS_RUN)/model_sdc.stamp --name views_model_sdc \
		--inputs $(FUNC_SDC) --outputs $(MODEL_SDC) \
		-- sh -c "sed '/^set_driving_cell/d' $(FUNC_SDC) > $(MODEL_SDC)"
	@for corner in $(VIEWS_CORNERS); do \
		$(STAMP) $(VIEWS_RUN)/model_$$corner.stamp --name views_model_$$corner --log $(VIEWS_RUN)/model_$$corner.log --echo views: \
			--inputs $(VIEWS_ODB) $(VIEWS_TCL) $(MODEL_SDC) $(VIEWS_OUT)/$(DESIGN)_$$corner.spef $(VIEWS_MACRO_LIBS) \
				$(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$$corner.lib /opt/signoff/sdc.tcl \
			--outputs $(VIEWS_OUT)/$(DESIGN)_$$corner.lib \
			-- $(VIEWS_ENV) VIEWS_STEP=model VIEWS_CORNER=$$corner VIEWS_SDC=$(MODEL_SDC) $(VIEWS_OPENROAD) flow/lib/views.tcl || exit 1; \
	done
	@for sdc in $(FUNC_SDC) $(SHIFT_SDC); do \
		mode=$$(basename $$sdc .sdc | sed 's/^$(DESIGN)_//'); \
		$(STAMP) $(VIEWS_RUN)/sdc_$$mode.stamp --name views_sdc_$$mode --log $(VIEWS_RUN)/sdc_$$mode.log --echo views: \
			--inputs $(VIEWS_ODB) $(VIEWS_TCL) $$sdc $(VIEWS_SPEF) $(VIEWS_MACRO_LIBS) /opt/signoff/sdc.tcl \
				$(foreach corner,$(VIEWS_CORNERS),$(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$(corner).lib) \
			--outputs $(VIEWS_OUT)/$(DESIGN)_$$mode.sdc \
			-- $(VIEWS_ENV) VIEWS_STEP=sdc VIEWS_MODE=$$mode VIEWS_SDC=$$sdc $(VIEWS_OPENROAD) flow/lib/views.tcl || exit 1; \
	done
# The abstract comes last, so that a block whose abstract is refused still gets its other views
	@$(STAMP) $(VIEWS_RUN)/abstract.stamp --name views_abstract --log $(VIEWS_RUN)/abstract.log --echo views: \
		--inputs $(VIEWS_ODB) $(VIEWS_TCL) --outputs $(VIEWS_OUT)/$(DESIGN).lef \
		-- $(VIEWS_ENV) VIEWS_STEP=abstract $(VIEWS_OPENROAD) flow/lib/views.tcl

# Read the views back: the abstract in OpenROAD, the timing models in OpenSTA
views-check:
	$(VIEWS_ENV) $(VIEWS_OPENROAD) -log $(VIEWS_RUN)/check_abstract.log scripts/check_abstract.tcl
	$(VIEWS_ENV) $(VIEWS_STA) scripts/check_timing_model.tcl | tee $(VIEWS_RUN)/check_timing_model.log

# Time the hand-off netlist and SPEF at tt under each mode's source SDC and its written copy, which should agree
	@for mode in func shift; do \
		for sdc in $(dir $(FUNC_SDC))$(DESIGN)_$$mode.sdc $(VIEWS_OUT)/$(DESIGN)_$$mode.sdc; do \
			log=$(VIEWS_RUN)/check_sdc_$$(echo $$sdc | tr / _).log; \
			$(VIEWS_ENV) VIEWS_SDC=$$sdc $(VIEWS_STA) scripts/check_sdc_view.tcl > $$log 2>&1 || { tail $$log; exit 1; }; \
			grep '^check_sdc_view: .* setup' $$log; \
		done; \
	done

# Views of revision mcs_eco, from the ECO stage's final database
.PHONY: eco-views eco-views-check
eco-views:
	$(MAKE) --no-print-directory views VIEWS_ODB=$(ECO_OUT)/final/$(DESIGN).odb VIEWS_GDS=$(ECO_OUT)/final/$(DESIGN).gds VIEWS_OUT=$(ECO_OUT)/views
eco-views-check:
	$(MAKE) --no-print-directory views-check VIEWS_ODB=$(ECO_OUT)/final/$(DESIGN).odb VIEWS_GDS=$(ECO_OUT)/final/$(DESIGN).gds VIEWS_OUT=$(ECO_OUT)/views
