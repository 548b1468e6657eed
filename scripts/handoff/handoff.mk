# Hand-off views

# The views come from the final databases and the reports from the closing sign-off runs. These
# targets never start the flow, so a missing database, view or report fails them instead.
HANDOFF := $(BUILD)/handoff
HANDOFF_TEST := $(BUILD)/handoff_test
HANDOFF_MODES := func shift
# Hand-off corner names and the flow's names for them
HANDOFF_CORNERS := SS_EOL:slow TT:typ FF:fast
PYTHON_EXE ?= python3
comma := ,
handoff_spef = $(call results,$(1))/6_final.spef
handoff_libs = $(foreach corner,SS_EOL TT FF,READBACK_LIB_$(corner)=$(HANDOFF)/$(1)/$(1)_$(corner).lib)

# Write a level's constraints of each mode, $(1) level
define handoff_sdc
	for mode in $(HANDOFF_MODES); do \
	  $(call orfs,$(1),run RUN_SCRIPT=$(CURDIR)/scripts/handoff/mode_sdc.tcl RUN_LOG_NAME_STEM=handoff_sdc_$$mode \
	    HANDOFF_ODB=$(CURDIR)/$(BUILD)/$(1)/final.odb HANDOFF_SPEF=$(CURDIR)/$(call handoff_spef,$(1)) \
	    HANDOFF_MODE_SDC=sdc/$(1)_$$mode.sdc HANDOFF_OUTPUT=$(CURDIR)/$(HANDOFF)/$(1)/$(1)_$$mode.sdc) > /dev/null \
	    || { tail -n 20 $(call logs,$(1))/handoff_sdc_$$mode.log; exit 1; }; \
	  grep "^handoff:" $(call logs,$(1))/handoff_sdc_$$mode.log; \
	done
endef

# Read back a level's LEF and Liberty against one mode's constraints
# $(1) level, $(2) mode, $(3) views that replace the hand-off's
readback = LEVEL=$(1) READBACK_LEF=$(HANDOFF)/$(1)/$(1).lef $(call handoff_libs,$(1)) \
	READBACK_SDC=$(HANDOFF)/$(1)/$(1)_$(2).sdc READBACK_DIR=$(BUILD)/$(1)/readback_$(2) \
	READBACK_OUTLINE=$(if $(filter dslash_tile,$(1)),$(BUILD)/dslash_tile/final.def) KIT_DIR=$(BUILD)/kit FLOW_HOME=$(FLOW_HOME) \
	$(3) openroad -no_splash -threads $(THREADS) -exit scripts/handoff/readback.tcl

.PHONY: handoff handoff-views handoff-reports handoff-readback handoff-manifest
handoff:
	@echo "handoff: started $$(date +%T)"
	$(MAKE) --no-print-directory handoff-views
	$(MAKE) --no-print-directory handoff-reports
	$(MAKE) --no-print-directory handoff-readback
	$(MAKE) --no-print-directory handoff-manifest
	@echo "handoff: done $$(date +%T), $(HANDOFF)"

# Views
# The partition's abstract must come from its final database, since the top was built with it.
handoff-views:
# Check the sources
	@for level in $(LEVELS); do \
	  for file in $(BUILD)/$$level/final.odb $(BUILD)/$$level/final.gds $(BUILD)/$$level/final.v \
	      $(BUILD)/$$level/final.def $(BUILD)/$$level/results/asap7/$$level/base/6_final.spef; do \
	    test -s $$file || { echo "handoff: FAIL missing $$file"; exit 1; }; \
	  done; \
	done
	@for corner in slow typ fast; do \
	  grep -q "^abstract: dslash_rhs_$$corner.lib and dslash_rhs.lef from 6_final" $(call logs,dslash_rhs)/abstract_$$corner.log \
	    || { echo "handoff: FAIL the partition's $$corner view is not from its final database, run make abstract-dslash_rhs"; exit 1; }; \
	done
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/dslash_rhs $(HANDOFF)/dslash_tile

# Copy the layouts, netlists and parasitics
	for level in $(LEVELS); do \
	  cp $(BUILD)/$$level/final.gds $(HANDOFF)/$$level/$$level.gds; \
	  cp $(BUILD)/$$level/final.v $(HANDOFF)/$$level/$$level.v; \
	  cp $(BUILD)/$$level/results/asap7/$$level/base/6_final.spef $(HANDOFF)/$$level/$$level.spef; \
	done

# Copy the partition's abstract
	cp $(PARTITION_ABSTRACT)/dslash_rhs.lef $(HANDOFF)/dslash_rhs/
	for pair in $(HANDOFF_CORNERS); do \
	  cp $(PARTITION_ABSTRACT)/dslash_rhs_$${pair#*:}.lib $(HANDOFF)/dslash_rhs/dslash_rhs_$${pair%%:*}.lib; \
	done

# Write each mode's constraints
	$(call handoff_sdc,dslash_rhs)
	$(call handoff_sdc,dslash_tile)

# Write the top's abstract of the L outline
	HANDOFF_ODB=$(BUILD)/dslash_tile/final.odb HANDOFF_DEF=$(BUILD)/dslash_tile/final.def \
	  HANDOFF_LEF=$(HANDOFF)/dslash_tile/dslash_tile.lef openroad -no_splash -exit scripts/handoff/tile_lef.tcl \
	  > $(BUILD)/dslash_tile/handoff_lef.log 2>&1 || { tail -n 20 $(BUILD)/dslash_tile/handoff_lef.log; exit 1; }
	grep "^tile lef:" $(BUILD)/dslash_tile/handoff_lef.log

# Write the top's timing model at each corner, in a session of its own
# With several corners loaded, the fast view would get the slow corner's delays.
	for pair in $(HANDOFF_CORNERS); do \
	  corner=$${pair%%:*}; flow_corner=$${pair#*:}; \
	  $(call orfs,dslash_tile,run RUN_SCRIPT=$(CURDIR)/scripts/handoff/tile_model.tcl RUN_LOG_NAME_STEM=handoff_model_$$flow_corner \
	    CORNERS=$$flow_corner HANDOFF_ODB=$(CURDIR)/$(BUILD)/dslash_tile/final.odb \
	    HANDOFF_SPEF=$(CURDIR)/$(call handoff_spef,dslash_tile) HANDOFF_MODE_SDC=$(CURDIR)/$(HANDOFF)/dslash_tile/dslash_tile_func.sdc \
	    HANDOFF_PARTITION_LIB=$(CURDIR)/$(PARTITION_ABSTRACT)/dslash_rhs_$$flow_corner.lib \
	    HANDOFF_OUTPUT=$(CURDIR)/$(HANDOFF)/dslash_tile/dslash_tile_$$corner.lib) > /dev/null \
	    || { tail -n 20 $(call logs,dslash_tile)/handoff_model_$$flow_corner.log; exit 1; }; \
	  grep "^tile model:" $(call logs,dslash_tile)/handoff_model_$$flow_corner.log; \
	done

# Copy the sign-off reports
handoff-reports:
	for level in $(LEVELS); do \
	  bash scripts/handoff/reports.sh $$level $(BUILD)/signoff/$$level $(HANDOFF)/reports/$$level $(HANDOFF_MODES); \
	done

# Read the views back
handoff-readback:
	@mkdir -p $(HANDOFF)/readback
	$(call run_report,handoff-readback,$(HANDOFF)/readback/dslash_rhs_func.log,readback,$(call readback,dslash_rhs,func))
	$(call run_report,handoff-readback,$(HANDOFF)/readback/dslash_rhs_shift.log,readback,$(call readback,dslash_rhs,shift))
	$(call run_report,handoff-readback,$(HANDOFF)/readback/dslash_tile_func.log,readback,$(call readback,dslash_tile,func))
	$(call run_report,handoff-readback,$(HANDOFF)/readback/dslash_tile_shift.log,readback,$(call readback,dslash_tile,shift))
	$(call run_report,handoff-readback,$(HANDOFF)/readback/dslash_rhs_gds.log,gds cells,\
	  $(PYTHON_EXE) scripts/handoff/gds_cells.py $(HANDOFF)/dslash_rhs/dslash_rhs.gds dslash_rhs=$(HANDOFF)/dslash_rhs/dslash_rhs.v)
	$(call run_report,handoff-readback,$(HANDOFF)/readback/dslash_tile_gds.log,gds cells,\
	  $(PYTHON_EXE) scripts/handoff/gds_cells.py $(HANDOFF)/dslash_tile/dslash_tile.gds \
	    dslash_tile=$(HANDOFF)/dslash_tile/dslash_tile.v dslash_rhs=$(HANDOFF)/dslash_rhs/dslash_rhs.v)

handoff-manifest:
	bash scripts/handoff/manifest.sh $(HANDOFF)

# Broken views
# Each read-back is given one broken view, written from the hand-off, and must fail on it: a LEF
# without a pin, a typical Liberty without an arc, the top's GDS without one partition and the top's
# abstract as write_abstract_lef leaves it, with the notch obstructed. The report copy is given a
# sign-off run without one of its timing reports.
.PHONY: test-handoff test-handoff-lef test-handoff-lib test-handoff-gds test-handoff-notch test-handoff-reports
test-handoff: test-handoff-lef test-handoff-lib test-handoff-gds test-handoff-notch test-handoff-reports

test-handoff-lef:
	@mkdir -p $(HANDOFF_TEST)
	@tclsh tests/cases/handoff_broken_view.tcl lef-pin $(HANDOFF)/dslash_rhs/dslash_rhs.lef $(HANDOFF_TEST)/dslash_rhs.lef site_go
	$(call run_bad_case,test-handoff-lef,$(HANDOFF_TEST)/lef.log,\
	  ^readback: FAIL 1 pins of dslash_rhs_SS_EOL.lib are not in the LEF: site_go$$,\
	  $(call readback,dslash_rhs,func,READBACK_LEF=$(HANDOFF_TEST)/dslash_rhs.lef READBACK_DIR=$(HANDOFF_TEST)/lef))

test-handoff-lib:
	@mkdir -p $(HANDOFF_TEST)
	@tclsh tests/cases/handoff_broken_view.tcl lib-arc $(HANDOFF)/dslash_rhs/dslash_rhs_TT.lib $(HANDOFF_TEST)/dslash_rhs_TT.lib site_go
	$(call run_bad_case,test-handoff-lib,$(HANDOFF_TEST)/lib.log,\
	  ^readback: FAIL 1 arcs of the SS_EOL view are not in the TT view: \(hold core_clk site_go\)$$,\
	  $(call readback,dslash_rhs,func,READBACK_LIB_TT=$(HANDOFF_TEST)/dslash_rhs_TT.lib READBACK_DIR=$(HANDOFF_TEST)/lib))

test-handoff-gds:
	@mkdir -p $(HANDOFF_TEST)
	@$(PYTHON_EXE) tests/cases/handoff_broken_gds.py $(HANDOFF)/dslash_tile/dslash_tile.gds $(HANDOFF_TEST)/dslash_tile.gds \
	  dslash_tile dslash_rhs
	$(call run_bad_case,test-handoff-gds,$(HANDOFF_TEST)/gds.log,\
	  ^gds cells: FAIL dslash_tile: 1 masters differ: dslash_rhs 3 in the GDS$(comma) 4 in the netlist$$,\
	  $(PYTHON_EXE) scripts/handoff/gds_cells.py $(HANDOFF_TEST)/dslash_tile.gds \
	    dslash_tile=$(HANDOFF)/dslash_tile/dslash_tile.v dslash_rhs=$(HANDOFF)/dslash_rhs/dslash_rhs.v)

test-handoff-notch:
	@mkdir -p $(HANDOFF_TEST)
	@HANDOFF_ODB=$(BUILD)/dslash_tile/final.odb HANDOFF_DEF=$(BUILD)/dslash_tile/final.def \
	  HANDOFF_LEF=$(HANDOFF_TEST)/dslash_tile.lef HANDOFF_UNCUT=1 openroad -no_splash -exit scripts/handoff/tile_lef.tcl \
	  > $(HANDOFF_TEST)/notch_lef.log 2>&1 || { tail -n 20 $(HANDOFF_TEST)/notch_lef.log; exit 1; }
	$(call run_bad_case,test-handoff-notch,$(HANDOFF_TEST)/notch.log,\
	  ^readback: FAIL [0-9]+ shapes of the LEF lie in the notch,\
	  $(call readback,dslash_tile,func,READBACK_LEF=$(HANDOFF_TEST)/dslash_tile.lef READBACK_DIR=$(HANDOFF_TEST)/notch))

test-handoff-reports:
	@rm -rf $(HANDOFF_TEST)/signoff && mkdir -p $(HANDOFF_TEST)/signoff
	@cp -a $(BUILD)/signoff/dslash_rhs/report.json $(BUILD)/signoff/dslash_rhs/timing $(BUILD)/signoff/dslash_rhs/ir $(HANDOFF_TEST)/signoff/
	@rm $(HANDOFF_TEST)/signoff/timing/func/FF/hold.rpt
	$(call run_bad_case,test-handoff-reports,$(HANDOFF_TEST)/reports.log,\
	  ^reports: FAIL dslash_rhs no hold.rpt of mode func at FF$$,\
	  bash scripts/handoff/reports.sh dslash_rhs $(HANDOFF_TEST)/signoff $(HANDOFF_TEST)/reports $(HANDOFF_MODES))
