# Mataram-DSLASH build

SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

FLOW_HOME ?= /opt/orfs/flow
THREADS ?= 8
BUILD := build
LEVELS := dslash_rhs dslash_tile

# Stage records
# Each stage keeps the SHA-256 of its inputs in build/LEVEL/STAGE.inputs. The file is rewritten only
# when that hash changes, so make reruns a stage when the content of an input changes and never for a
# date alone. A stage's inputs include the record of the stage before it.
define record_inputs
	@mkdir -p $(dir $@)
	@{ for file in $(1); do test -f "$$file" || { echo "missing input $$file" >&2; exit 1; }; sha256sum "$$file"; done; \
	   printf '%s\n' $(2); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $@ changed"; fi
endef

.PHONY: all kit ci help FORCE
all: place-dslash_rhs

ci:
	THREADS=$(THREADS) bash scripts/ci/checks.sh

help:
	@echo "make ci                       the checks that CI runs"
	@echo "make kit                      end-of-life Liberty, transition limits, clock layers"
	@echo "make synth-LEVEL              synthesis of dslash_rhs or dslash_tile"
	@echo "make floorplan-LEVEL          floorplan, macros, pins, taps and power grid"
	@echo "make place-LEVEL              global placement"
	@echo "make abstract-dslash_rhs      the partition's views for the top, from its final database (PARTITION_VIEWS_FROM=place: placed)"
	@echo "make resize-LEVEL             slew repair and detailed placement after global placement"
	@echo "make report-resized-LEVEL     the same report on the repaired placement"
	@echo "make four-state               four-state run of the top after reset; test-four-state shows it failing"
	@echo "make power-up                 the bench's power_up test from 64 random start states; test-power-up shows it failing"
	@echo "make scan-shift               shift through every chain of both placed levels; test-scan-shift shows it failing"
	@echo "make scan-shift-final         the same on the final netlists"
	@echo "make cts-LEVEL, grt-LEVEL, route-LEVEL, eco-LEVEL, final-LEVEL   the stages after placement"
	@echo "make handoff                  the hand-off views and reports in build/handoff, read back; test-handoff breaks each read-back"
	@echo "make signoff                  rebuilds to GDS, runs every sign-off check, then the hand-off"
	@echo "make clock-slew               clock transitions at SS_EOL on both final databases; test-clock-slew shows it failing"
	@echo "make bench-lanes3             the testbench's workload and pointsource runs on a copy of the RTL at LANES = 3"
	@echo "make input-hold               hold of the top's stream and AXI inputs at FF in func mode, on its clock-tree database"
	@echo "make report-LEVEL             timing at SS_EOL, congestion, a layout picture and stage run times"
	@echo "make pictures                 the routed layout pictures in doc/pictures, from both final databases"
	@echo "make check-floorplan          floorplan and scan targets on the placed partition"
	@echo "make test-floorplan-check     the floorplan check on a bad case, which must fail"
	@echo "make test-place-checks        the placement stage checks on a bad case, which must fail"
	@echo "make test-kit-compare         the kit's scaling comparison on unscaled views, which must fail"
	@echo "make bump-sources             the top's bump feed points for sign-off; check-bump-sources compares them with the grid"

# Kit set-up
KIT_SCRIPT := scripts/kit/setup.tcl
KIT_DONE := $(BUILD)/kit/done

kit: $(KIT_DONE)

KIT_SOURCES := $(foreach flavour,LVT RVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,\
	$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(flavour)_SS_nldm_*.lib*))) \
	$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x*.lib)

$(BUILD)/kit/kit.inputs: FORCE
	$(call record_inputs,$(KIT_SCRIPT) $(KIT_SOURCES),)

$(KIT_DONE): $(BUILD)/kit/kit.inputs
	tclsh $(KIT_SCRIPT) $(BUILD)/kit
	cp $< $@

# ORFS runs
# ORFS runs from the project root, so that the constraints find their sourced files by relative path.
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(CURDIR)/$(BUILD)/$(1) \
	FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(THREADS) DESIGN_JSON=$(CURDIR)/$(call design_json,$(1)) \
	PARTITION_JSON=$(CURDIR)/$(call design_json,dslash_rhs) $(2)
results = $(BUILD)/$(1)/results/asap7/$(1)/base
logs = $(BUILD)/$(1)/logs/asap7/$(1)/base

# Inputs by level
design_json = $(or $(DESIGN_JSON_$(1)),$(if $(filter dslash_rhs,$(1)),designs/dslash_rhs.json,design.json))
rtl_files = $(addprefix ./,$(shell jq -r '.files[]' $(call design_json,$(1)) 2>/dev/null))
flow_settings := flow/common/settings.mk
flow_floorplan := flow/common/fastroute.tcl flow/common/procs.tcl flow/common/scan.tcl
flow_place = flow/common/place_checks.tcl flow/common/scan.tcl $(wildcard flow/$(1)/place_*.tcl)
sdc_files = sdc/$(1).tcl sdc/$(1)_flow.sdc

# The database that the final stage takes: the useful-skew step's where the level has one
final_source = $(if $(wildcard flow/$(1)/eco_skew.tcl),skew,eco)

# Stage rules for one level
define level_rules
.PHONY: synth-$(1) floorplan-$(1) place-$(1) clean-$(1)
synth-$(1): $(BUILD)/$(1)/synth.done
floorplan-$(1): $(BUILD)/$(1)/floorplan.done
place-$(1): $(BUILD)/$(1)/place.done

$(BUILD)/$(1)/synth.inputs: FORCE $(KIT_DONE)
	$$(call record_inputs,$(call design_json,$(1)) $$(call rtl_files,$(1)) $(KIT_DONE) $(flow_settings) flow/common/synth.tcl flow/$(1)/config.mk flow/$(1)/setup.tcl $(call sdc_files,$(1)) $$(filter %.done,$$^),$(THREADS))

$(BUILD)/$(1)/synth.done: $(BUILD)/$(1)/synth.inputs
	@echo "synth-$(1): started $$$$(date +%T)"
	rm -f $(call results,$(1))/1_* $(call results,$(1))/clock_period.txt
	$$(call orfs,$(1),do-yosys-canonicalize do-yosys do-1_synth)
	cp $(call results,$(1))/1_2_yosys.v $(BUILD)/$(1)/synth.v
	cp $(call results,$(1))/1_synth.odb $(BUILD)/$(1)/synth.odb
	@grep -E "Number of cells|Chip area" $(BUILD)/$(1)/reports/asap7/$(1)/base/synth_stat.txt | tail -2
	cp $$< $$@

$(BUILD)/$(1)/floorplan.inputs: FORCE $(BUILD)/$(1)/synth.done
	$$(call record_inputs,$(BUILD)/$(1)/synth.done $(flow_floorplan) flow/$(1)/floorplan.tcl flow/$(1)/pdn.tcl,)

$(BUILD)/$(1)/floorplan.done: $(BUILD)/$(1)/floorplan.inputs
	@echo "floorplan-$(1): started $$$$(date +%T)"
	$$(call orfs,$(1),do-2_1_floorplan do-2_2_floorplan_macro do-2_3_floorplan_tapcell do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc)
	cp $(call results,$(1))/2_floorplan.odb $(BUILD)/$(1)/floorplan.odb
	cp $$< $$@

$(BUILD)/$(1)/place.inputs: FORCE $(BUILD)/$(1)/floorplan.done
	$$(call record_inputs,$(BUILD)/$(1)/floorplan.done $(call flow_place,$(1)),)

$(BUILD)/$(1)/place.done: $(BUILD)/$(1)/place.inputs
	@echo "place-$(1): started $$$$(date +%T)"
	$$(call orfs,$(1),do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)
	cp $(call results,$(1))/3_3_place_gp.odb $(BUILD)/$(1)/placed.odb
	cp $$< $$@

# Repair the slews and legalize
.PHONY: resize-$(1) report-resized-$(1)
resize-$(1): $(BUILD)/$(1)/resize.done

$(BUILD)/$(1)/resize.inputs: FORCE $(BUILD)/$(1)/place.done
	$$(call record_inputs,$(BUILD)/$(1)/place.done,)

$(BUILD)/$(1)/resize.done: $(BUILD)/$(1)/resize.inputs
	@echo "resize-$(1): started $$$$(date +%T)"
	$$(call orfs,$(1),do-3_4_place_resized do-3_5_place_dp)
	cp $(call results,$(1))/3_5_place_dp.odb $(BUILD)/$(1)/resized.odb
	cp $$< $$@

# Clock tree, routing and the final views
.PHONY: cts-$(1) grt-$(1) route-$(1) final-$(1)
cts-$(1): $(BUILD)/$(1)/cts.done
grt-$(1): $(BUILD)/$(1)/grt.done
route-$(1): $(BUILD)/$(1)/route.done
final-$(1): $(BUILD)/$(1)/final.done

$(BUILD)/$(1)/cts.inputs: FORCE $(BUILD)/$(1)/resize.done
	$$(call record_inputs,$(BUILD)/$(1)/resize.done flow/common/sram_clock.tcl flow/common/clock_drivers.tcl $(wildcard flow/$(1)/clock*.tcl flow/$(1)/ctrl_clock.tcl flow/$(1)/control_paths.tcl) flow/common/scan_order.tcl,)

$(BUILD)/$(1)/cts.done: $(BUILD)/$(1)/cts.inputs
	@echo "cts-$(1): started $$$$(date +%T)"
	$$(call orfs,$(1),do-3_place do-3_place.sdc do-4_1_cts do-4_cts)
	cp $(call results,$(1))/4_cts.odb $(BUILD)/$(1)/cts.odb
	cp $$< $$@

$(BUILD)/$(1)/grt.inputs: FORCE $(BUILD)/$(1)/cts.done
	$$(call record_inputs,$(BUILD)/$(1)/cts.done flow/common/fastroute.tcl flow/common/grt_slew.tcl $(sort $(wildcard flow/$(1)/grt*.tcl)) $(if $(wildcard flow/$(1)/grt_after.tcl),flow/common/guides.tcl),)

$(BUILD)/$(1)/grt.done: $(BUILD)/$(1)/grt.inputs
	@echo "grt-$(1): started $$$$(date +%T)"
	$$(call orfs,$(1),do-5_1_grt)
	cp $(call results,$(1))/5_1_grt.odb $(BUILD)/$(1)/grt.odb
	cp $$< $$@

$(BUILD)/$(1)/route.inputs: FORCE $(BUILD)/$(1)/grt.done
	$$(call record_inputs,$(BUILD)/$(1)/grt.done,)

$(BUILD)/$(1)/route.done: $(BUILD)/$(1)/route.inputs
	@echo "route-$(1): started $$$$(date +%T)"
	$$(call orfs,$(1),do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)
	cp $(call results,$(1))/5_route.odb $(BUILD)/$(1)/routed.odb
	cp $$< $$@

# ECO on the routed database
# It starts from the routed copy each time and writes eco.odb, which the useful-skew step or the
# final stage takes. With nothing to repair, eco.odb is the routed database unchanged. A level with
# flow/LEVEL/eco_before.tcl runs it on the routed copy first, and one with flow/LEVEL/eco_after.tcl
# runs that script on the result with the slow corner alone, then flow/LEVEL/eco_hold.tcl with the
# fast corner alone, once in each mode.
.PHONY: eco-$(1)
eco-$(1): $(BUILD)/$(1)/eco.done

$(BUILD)/$(1)/eco.inputs: FORCE $(BUILD)/$(1)/route.done
	$$(call record_inputs,$(BUILD)/$(1)/route.done flow/common/eco.tcl flow/common/eco_procs.tcl flow/common/eco_route.tcl flow/common/extract.tcl $(wildcard flow/$(1)/eco_before.tcl flow/$(1)/eco_after.tcl flow/$(1)/eco_hold.tcl) $(if $(wildcard flow/$(1)/eco_after.tcl),flow/common/guides.tcl),)

$(BUILD)/$(1)/eco.done: $(BUILD)/$(1)/eco.inputs
	@echo "eco-$(1): started $$$$(date +%T)"
	cp $(BUILD)/$(1)/routed.odb $(call results,$(1))/5_route.odb
	$(if $(wildcard flow/$(1)/eco_before.tcl),$$(call orfs,$(1),run RUN_SCRIPT=$(CURDIR)/flow/$(1)/eco_before.tcl RUN_LOG_NAME_STEM=5_4_eco_guides))
	$$(call orfs,$(1),run RUN_SCRIPT=$(CURDIR)/flow/common/eco.tcl RUN_LOG_NAME_STEM=5_4_eco)
	grep -q "^eco: after" $(call logs,$(1))/5_4_eco.log
	$(if $(wildcard flow/$(1)/eco_after.tcl),$$(call orfs,$(1),run RUN_SCRIPT=$(CURDIR)/flow/$(1)/eco_after.tcl RUN_LOG_NAME_STEM=5_5_eco_slow CORNERS=slow))
	$(if $(wildcard flow/$(1)/eco_after.tcl),grep -q "^eco at the slow corner: \(setup slack\|nothing to repair\)" $(call logs,$(1))/5_5_eco_slow.log)
	$(if $(wildcard flow/$(1)/eco_hold.tcl),$$(call orfs,$(1),run RUN_SCRIPT=$(CURDIR)/flow/$(1)/eco_hold.tcl RUN_LOG_NAME_STEM=5_6_eco_hold_func CORNERS=fast ECO_HOLD_MODE=func))
	$(if $(wildcard flow/$(1)/eco_hold.tcl),grep -q "^eco hold: .* cells swapped in func mode" $(call logs,$(1))/5_6_eco_hold_func.log)
	$(if $(wildcard flow/$(1)/eco_hold.tcl),$$(call orfs,$(1),run RUN_SCRIPT=$(CURDIR)/flow/$(1)/eco_hold.tcl RUN_LOG_NAME_STEM=5_6_eco_hold CORNERS=fast ECO_HOLD_MODE=shift))
	$(if $(wildcard flow/$(1)/eco_hold.tcl),grep -q "^eco hold: .* cells swapped in shift mode" $(call logs,$(1))/5_6_eco_hold.log)
	cp $(call results,$(1))/5_route.odb $(BUILD)/$(1)/eco.odb
	cp $$< $$@

# Useful skew on the ECO's database
# A level with flow/LEVEL/eco_skew.tcl runs it with the slow corner alone on the ECO's database and
# writes skew.odb, which the final stage then takes. With nothing to move, skew.odb is the ECO's
# database unchanged.
.PHONY: skew-$(1)
skew-$(1): $(BUILD)/$(1)/skew.done

$(BUILD)/$(1)/skew.inputs: FORCE $(BUILD)/$(1)/eco.done
	$$(call record_inputs,$(BUILD)/$(1)/eco.done flow/$(1)/eco_skew.tcl flow/common/eco_procs.tcl flow/common/eco_route.tcl flow/common/extract.tcl,)

$(BUILD)/$(1)/skew.done: $(BUILD)/$(1)/skew.inputs
	@echo "skew-$(1): started $$$$(date +%T)"
	cp $(BUILD)/$(1)/eco.odb $(call results,$(1))/5_route.odb
	$$(call orfs,$(1),run RUN_SCRIPT=$(CURDIR)/flow/$(1)/eco_skew.tcl RUN_LOG_NAME_STEM=5_7_eco_skew CORNERS=slow)
	grep -q "^eco skew: \(setup slack\|nothing to repair\)" $(call logs,$(1))/5_7_eco_skew.log
	cp $(call results,$(1))/5_route.odb $(BUILD)/$(1)/skew.odb
	cp $$< $$@

# Final views from the ECO's database, or from the useful-skew step's where the level has one
$(BUILD)/$(1)/final.inputs: FORCE $(BUILD)/$(1)/$(call final_source,$(1)).done
	$$(call record_inputs,$(BUILD)/$(1)/$(call final_source,$(1)).done,)

$(BUILD)/$(1)/final.done: $(BUILD)/$(1)/final.inputs
	@echo "final-$(1): started $$$$(date +%T)"
	cp $(BUILD)/$(1)/$(call final_source,$(1)).odb $(call results,$(1))/5_route.odb
	$$(call orfs,$(1),do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds)
	for suffix in odb gds v sdc def; do cp $(call results,$(1))/6_final.$$$$suffix $(BUILD)/$(1)/final.$$$$suffix; done
	cp $$< $$@

report-resized-$(1): $(BUILD)/$(1)/resize.done
	$$(call orfs,$(1),run RUN_SCRIPT=$(CURDIR)/flow/common/report_placed.tcl RUN_LOG_NAME_STEM=report_resized \
	  ODB=$(CURDIR)/$(BUILD)/$(1)/resized.odb REPORT_DIR=$(BUILD)/$(1)/report_resized)

.PHONY: report-cts-$(1) report-grt-$(1)
# These reports read the stage's database as it stands and never start the flow.
report-cts-$(1):
	$$(call orfs,$(1),run RUN_SCRIPT=$(CURDIR)/flow/common/report_placed.tcl RUN_LOG_NAME_STEM=report_cts \
	  ODB=$(CURDIR)/$(BUILD)/$(1)/cts.odb REPORT_DIR=$(BUILD)/$(1)/report_cts CLOCKED=1)

report-grt-$(1):
	$$(call orfs,$(1),run RUN_SCRIPT=$(CURDIR)/flow/common/report_placed.tcl RUN_LOG_NAME_STEM=report_grt \
	  ODB=$(CURDIR)/$(BUILD)/$(1)/grt.odb REPORT_DIR=$(BUILD)/$(1)/report_grt CLOCKED=1)

.PHONY: report-$(1)
report-$(1): $(BUILD)/$(1)/place.done
	$$(call orfs,$(1),run RUN_SCRIPT=$(CURDIR)/flow/common/report_placed.tcl RUN_LOG_NAME_STEM=report_placed)
	QT_QPA_PLATFORM=offscreen IMAGE_ODB=$(BUILD)/$(1)/placed.odb IMAGE_FILE=$(CURDIR)/$(BUILD)/$(1)/report/placed.png \
	  openroad -no_splash -exit flow/common/layout_image.tcl
	python3 $(FLOW_HOME)/util/genElapsedTime.py -d $(call logs,$(1)) | grep -v "No elapsed time"

clean-$(1):
	rm -rf $(BUILD)/$(1)
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# Hold of the top's stream and AXI inputs at the fast corner in func mode, on the clock-tree database
# (INPUT_HOLD_ODB for another); it reads the database as it stands and never starts the flow. Shift
# mode is left out: with scan_en held at 1, OpenSTA passes no clock through the inferred clock gates,
# so the registers behind them, the AXI input registers among them, would go untimed.
INPUT_HOLD_ODB ?= $(BUILD)/dslash_tile/cts.odb
.PHONY: input-hold
input-hold:
	@for mode in func; do \
	  $(call orfs,dslash_tile,run RUN_SCRIPT=$(CURDIR)/scripts/report/input_hold.tcl RUN_LOG_NAME_STEM=input_hold_$$mode \
	    CORNERS=fast INPUT_HOLD_ODB=$(abspath $(INPUT_HOLD_ODB)) INPUT_HOLD_MODE=$$mode) > /dev/null || exit 1; \
	  grep "^input hold:" $(call logs,dslash_tile)/input_hold_$$mode.log; \
	done

# Partition abstract for the top
# The views come from the routed partition. PARTITION_VIEWS_FROM=place takes them from the placed
# database instead, so that the top can be placed early, and the top's timing through them is then
# an estimate. Each corner's view is written in a session of its own, because with several corners
# loaded the fast view gets the slow clock-to-output.
PARTITION_VIEWS_FROM ?= final
PARTITION_ABSTRACT := $(BUILD)/dslash_rhs/abstract
abstract_stage := $(if $(filter place,$(PARTITION_VIEWS_FROM)),place,final)
abstract_stem := $(if $(filter place,$(PARTITION_VIEWS_FROM)),3_3_place_gp,6_final)
# The files that the stage writes for each corner, recorded with its inputs
abstract_views := lib insertion
.PHONY: abstract-dslash_rhs
abstract-dslash_rhs: $(BUILD)/dslash_rhs/abstract.done

$(BUILD)/dslash_rhs/abstract.inputs: FORCE $(BUILD)/dslash_rhs/$(abstract_stage).done
	$(call record_inputs,$(BUILD)/dslash_rhs/$(abstract_stage).done flow/common/abstract.tcl,$(abstract_stem) $(abstract_views))

$(BUILD)/dslash_rhs/abstract.done: $(BUILD)/dslash_rhs/abstract.inputs
	@echo "abstract-dslash_rhs: started $$(date +%T)"
	rm -f $(call results,dslash_rhs)/dslash_rhs.lef $(foreach view,$(abstract_views),$(call results,dslash_rhs)/dslash_rhs_*.$(view))
	for corner in slow typ fast; do \
	  $(call orfs,dslash_rhs,run RUN_SCRIPT=$(CURDIR)/flow/common/abstract.tcl RUN_LOG_NAME_STEM=abstract_$$corner \
	    ABSTRACT_SOURCE=$(abstract_stem) CORNERS=$$corner); \
	done
	mkdir -p $(PARTITION_ABSTRACT)
	cp $(call results,dslash_rhs)/dslash_rhs.lef \
	  $(foreach view,$(abstract_views),$(addprefix $(call results,dslash_rhs)/dslash_rhs_,slow.$(view) typ.$(view) fast.$(view))) \
	  $(PARTITION_ABSTRACT)/
	cp $< $@

$(BUILD)/dslash_tile/synth.inputs: $(BUILD)/dslash_rhs/abstract.done

# Partition floorplan check
.PHONY: check-floorplan test-floorplan-check test-place-checks test-kit-compare
check-floorplan: $(BUILD)/dslash_rhs/place.done
	openroad -no_splash -threads $(THREADS) -exit scripts/check/floorplan_check.tcl \
	  2>&1 | tee $(BUILD)/dslash_rhs/floorplan_check.log

test-floorplan-check: $(BUILD)/dslash_rhs/place.done
	@if CHECK_CASE=tests/cases/floorplan_bad_channel.tcl openroad -no_splash -threads $(THREADS) -exit \
	    scripts/check/floorplan_check.tcl > $(BUILD)/dslash_rhs/floorplan_check_bad.log 2>&1; then \
	  cat $(BUILD)/dslash_rhs/floorplan_check_bad.log; echo "test-floorplan-check: the bad case passed"; exit 1; \
	else \
	  grep -E "^check: (FAIL|ERROR)" $(BUILD)/dslash_rhs/floorplan_check_bad.log; \
	  echo "test-floorplan-check: the bad case failed, as it must"; \
	fi

test-place-checks: $(BUILD)/dslash_rhs/place.done
	@if $(call orfs,dslash_rhs,run RUN_SCRIPT=$(CURDIR)/tests/cases/place_checks_bad.tcl RUN_LOG_NAME_STEM=place_checks_bad) \
	    > $(BUILD)/dslash_rhs/place_checks_bad.log 2>&1; then \
	  echo "test-place-checks: the bad case passed"; exit 1; \
	else \
	  grep -E "^place checks: FAIL" $(BUILD)/dslash_rhs/place_checks_bad.log; \
	  echo "test-place-checks: the bad case failed, as it must"; \
	fi

test-kit-compare: $(KIT_DONE)
	@original=$$(ls $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_LVT_SS_nldm_*.lib*); \
	if tclsh $(KIT_SCRIPT) compare $$original $$original; then \
	  echo "test-kit-compare: an unscaled view passed"; exit 1; \
	else \
	  echo "test-kit-compare: the unscaled view failed, as it must"; \
	fi

FORCE:

# Bump feed points for the top's IR-drop analysis
.PHONY: bump-sources test-bump-sources
bump-sources: $(BUILD)/dslash_tile/floorplan.done
	BUMP_ODB=$(BUILD)/dslash_tile/floorplan.odb BUMP_TOML=signoff/dslash_tile_bumps.toml \
	  openroad -no_splash -exit scripts/power/bump_sources.tcl

# The committed feed points must be those of the current grid.
.PHONY: check-bump-sources
check-bump-sources: $(BUILD)/dslash_tile/floorplan.done
	BUMP_ODB=$(BUILD)/dslash_tile/floorplan.odb BUMP_TOML=$(BUILD)/dslash_tile/bumps.toml \
	  openroad -no_splash -exit scripts/power/bump_sources.tcl
	@if cmp -s $(BUILD)/dslash_tile/bumps.toml signoff/dslash_tile_bumps.toml; then \
	  echo "check-bump-sources: signoff/dslash_tile_bumps.toml matches the grid"; \
	else \
	  echo "check-bump-sources: signoff/dslash_tile_bumps.toml is stale, run make bump-sources"; exit 1; \
	fi

test-bump-sources: $(BUILD)/dslash_rhs/floorplan.done
	@if BUMP_ODB=$(BUILD)/dslash_rhs/floorplan.odb BUMP_TOML=$(BUILD)/dslash_rhs/bumps_bad.toml \
	    openroad -no_splash -exit scripts/power/bump_sources.tcl > $(BUILD)/dslash_rhs/bumps_bad.log 2>&1; then \
	  echo "test-bump-sources: the partition, which has no M9 mesh, passed"; exit 1; \
	else \
	  grep "^bump sources: FAIL" $(BUILD)/dslash_rhs/bumps_bad.log; \
	  echo "test-bump-sources: the partition, which has no M9 mesh, failed, as it must"; \
	fi

# Four-state run after reset
.PHONY: four-state test-four-state
four-state:
	FLOW_HOME=$(FLOW_HOME) bash tests/four_state/run.sh

test-four-state:
	@mkdir -p $(BUILD)/four_state
	@if FLOW_HOME=$(FLOW_HOME) bash tests/four_state/run.sh --bad > $(BUILD)/four_state/bad.log 2>&1; then \
	  cat $(BUILD)/four_state/bad.log; echo "test-four-state: the bad case passed"; exit 1; \
	elif grep -E "^four-state: FAIL .*crd_link_up unknown" $(BUILD)/four_state/bad.log; then \
	  echo "test-four-state: the bad case failed, as it must"; \
	else \
	  tail -n 20 $(BUILD)/four_state/bad.log; echo "test-four-state: the bad case failed for another reason"; exit 1; \
	fi

# Response valid outputs from power-up, from random start states
.PHONY: power-up test-power-up
power-up:
	BUILD=$(BUILD) THREADS=$(THREADS) FLOW_HOME=$(FLOW_HOME) bash tests/power_up/run.sh

test-power-up:
	@mkdir -p $(BUILD)/power_up
	@if BUILD=$(BUILD) THREADS=$(THREADS) FLOW_HOME=$(FLOW_HOME) bash tests/power_up/run.sh --bad > $(BUILD)/power_up/bad.log 2>&1 \
	  && grep "^power-up: bad case failed in [1-9][0-9]* of [0-9]* start states, as it must$$" $(BUILD)/power_up/bad.log; then \
	  echo "test-power-up: the bad case failed, as it must"; \
	else \
	  tail -n 20 $(BUILD)/power_up/bad.log; echo "test-power-up: the bad case did not fail as it must"; exit 1; \
	fi

# Scan shift through every chain
# The placed netlists of both levels by default, the final ones with scan-shift-final.
.PHONY: scan-shift scan-shift-final test-scan-shift
scan-shift: $(BUILD)/dslash_rhs/place.done $(BUILD)/dslash_tile/place.done
	FLOW_HOME=$(FLOW_HOME) BUILD=$(BUILD) THREADS=$(THREADS) bash tests/scan_shift/run.sh

scan-shift-final: $(BUILD)/dslash_rhs/final.done $(BUILD)/dslash_tile/final.done
	FLOW_HOME=$(FLOW_HOME) BUILD=$(BUILD) THREADS=$(THREADS) bash tests/scan_shift/run.sh --final

test-scan-shift: $(BUILD)/dslash_rhs/place.done $(BUILD)/dslash_tile/place.done
	@mkdir -p $(BUILD)/scan_shift
	@if FLOW_HOME=$(FLOW_HOME) BUILD=$(BUILD) THREADS=$(THREADS) bash tests/scan_shift/run.sh --bad > $(BUILD)/scan_shift/bad.log 2>&1; then \
	  cat $(BUILD)/scan_shift/bad.log; echo "test-scan-shift: the bad case passed"; exit 1; \
	elif grep -qx "scan-shift: dslash_rhs FAIL in chains 0" $(BUILD)/scan_shift/bad.log \
	    && grep -qx "scan-shift: dslash_tile FAIL in chains 8" $(BUILD)/scan_shift/bad.log; then \
	  grep -E "^scan-shift: (bad case|dslash_(rhs|tile) FAIL)" $(BUILD)/scan_shift/bad.log; \
	  echo "test-scan-shift: each level failed in its broken chain alone, as it must"; \
	else \
	  tail -n 20 $(BUILD)/scan_shift/bad.log; echo "test-scan-shift: the bad case failed for another reason"; exit 1; \
	fi

# Reports on routed databases
include scripts/report/reports.mk

# Layout pictures
# The routed pictures in doc/pictures are written from the final databases; a run record keeps a
# copy of the one from its run under runs/pictures.
PICTURE_RESOLUTION_dslash_rhs = 0.37
PICTURE_RESOLUTION_dslash_tile = 1.04
.PHONY: pictures
pictures: $(BUILD)/dslash_rhs/final.done $(BUILD)/dslash_tile/final.done
	for level in dslash_rhs dslash_tile; do \
	  QT_QPA_PLATFORM=offscreen IMAGE_ODB=$(BUILD)/$$level/final.odb IMAGE_FILE=$(CURDIR)/doc/pictures/$${level}_routed.png \
	    IMAGE_RESOLUTION=$$(if [ $$level = dslash_rhs ]; then echo $(PICTURE_RESOLUTION_dslash_rhs); else echo $(PICTURE_RESOLUTION_dslash_tile); fi) \
	    openroad -no_splash -exit flow/common/layout_image.tcl || exit 1; \
	done

# Hand-off views
include scripts/handoff/handoff.mk

# Testbench at three lanes
include tests/lanes3/lanes3.mk

# Full sign-off
# Rebuilds both levels to GDS, then runs the sign-off command at each level, the hand-off, which
# copies the sign-off reports, and the project's own scripts. It takes hours and runs outside CI.
# Every step runs, and the target fails at the end if any of them failed or a level is not signed
# off. The command exits 0 on SIGNOFF OPEN and PARTIAL as well, so each level's verdict is read from
# the last line of its output, and only SIGNOFF PASS counts.
.PHONY: signoff
signoff:
	@status=0; \
	for step in final-dslash_rhs abstract-dslash_rhs final-dslash_tile check-bump-sources; do \
	  echo "signoff: make $$step"; $(MAKE) --no-print-directory $$step || exit 1; \
	done; \
	for level in dslash_rhs dslash_tile; do \
	  echo "signoff: signoff run signoff/$$level.toml"; \
	  log=$$(mktemp); \
	  signoff run signoff/$$level.toml 2>&1 | tee $$log || status=1; \
	  verdict=$$(tail -n 1 $$log | awk '$$1 == "SIGNOFF" {print $$2}'); \
	  rm -f $$log; \
	  if [ "$$verdict" = PASS ]; then \
	    echo "signoff: $$level SIGNOFF PASS"; \
	  elif [ -n "$$verdict" ]; then \
	    echo "signoff: $$level SIGNOFF $$verdict, not signed off"; status=1; \
	  else \
	    echo "signoff: $$level gave no verdict, not signed off"; status=1; \
	  fi; \
	done; \
	for step in handoff test-handoff four-state power-up scan-shift-final clock-layers clock-slew vt-share flat-timing; do \
	  echo "signoff: make $$step"; $(MAKE) --no-print-directory $$step || status=1; \
	done; \
	echo "signoff: $$([ $$status = 0 ] && echo 'every level SIGNOFF PASS and every step passed' || echo 'not signed off, see above')"; \
	exit $$status
