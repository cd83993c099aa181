SHELL := /bin/bash
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

RTL_DIR ?= rtl
LEVEL ?= bcd_slice
LEVELS := bcd_slice anatase_bcd
PLATFORM := $(FLOW_HOME)/platforms/asap7

# The behavioural clock gate is replaced by the kit's ICG for synthesis.
# The slice reads only its own files, so that a change at the top leaves its netlist alone.
RTL_FILES_anatase_bcd = $(sort $(filter-out $(RTL_DIR)/bcd_clock_gate.sv,$(wildcard $(RTL_DIR)/*.sv)))
RTL_FILES_bcd_slice := $(filter-out $(RTL_DIR)/bcd_clock_gate.sv,$(filter $(RTL_DIR)/%,$(shell python3 -c \
	"import json; print(' '.join(json.load(open('designs/bcd_slice.json'))['files']))")))
CELL_FILES := flow/cells/bcd_clock_gate.v flow/cells/blackboxes.v
views_in = $(1)/bcd_slice.lef $(1)/bcd_slice_ss.lib $(1)/bcd_slice_tt.lib $(1)/bcd_slice_ff.lib
SLICE_EARLY_DIR := build/slice_early
SLICE_VIEW_DIR ?= build/bcd_slice
SLICE_VIEWS := build/bcd_slice/bcd_slice.lef build/bcd_slice/bcd_slice_ss.lib build/bcd_slice/bcd_slice_tt.lib \
	build/bcd_slice/bcd_slice_ff.lib build/bcd_slice/final.gds
OPENROAD := openroad -no_init -threads 4 -exit

.PHONY: FORCE all test model synth floorplan pdn scan global_place resize detail_place place report abstract \
	ci-flow check-targets clean-flow $(foreach level,$(LEVELS),synth-$(level) floorplan-$(level) pdn-$(level) \
	scan-$(level) global_place-$(level) resize-$(level) detail_place-$(level) place-$(level) \
	report-$(level) check-targets-$(level) cts-$(level) global_route-$(level) detail_route-$(level) \
	finish-$(level) gds-$(level) check-targets-cts-$(level) check-targets-final-$(level)) abstract-bcd_slice \
	cts global_route detail_route finish gds fourstate scan-shift flat-timing signoff power-sources
FORCE:

all: report-bcd_slice report-anatase_bcd

# CONTENT HASHES
# A stage's .sum file is rewritten only when the content of one of its inputs changes, so make's
# date comparison against it follows content, not dates.
define hash_inputs
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define run_stage
	@echo "$(1) $(2)"
	@start=$$(date +%s); \
	if LEVEL=$(1) OUT_DIR=build/$(1) SLICE_DIR=$(3) $(OPENROAD) flow/scripts/$(2).tcl \
		> build/$(1)/$(2).log 2>&1; then \
		echo "$(2) $$(( $$(date +%s) - start )) s" >> build/$(1)/runtimes.txt; \
	else \
		tail -20 build/$(1)/$(2).log; exit 1; \
	fi
endef

# SYNTHESIS
define synth_rules
build/$(1)/synth.sum: FORCE
	$$(call hash_inputs,$$(RTL_FILES_$(1)) $$(CELL_FILES) flow/scripts/synth.tcl)

# Yosys caches merged Liberty files under TMPDIR, keyed without their order, so a shared cache
# can hand back a library merged in another order. Each level keeps its own. Its ABC process waits
# forever at the first mapping when TERM is unset or dumb, as in a clean environment, so TERM is set.
build/$(1)/synth.v: build/$(1)/synth.sum
	@echo "$(1) synth"
	@mkdir -p build/$(1)/tmp
	@start=$$$$(date +%s); \
	if TERM=xterm TMPDIR=$$(abspath build/$(1)/tmp) LEVEL=$(1) OUT_DIR=build/$(1) CLOCK_PERIOD=1000 \
		RTL_FILES="$$(RTL_FILES_$(1))" CELL_FILES="$$(CELL_FILES)" yosys -c flow/scripts/synth.tcl \
		> build/$(1)/synth.log 2>&1; then \
		echo "synth $$$$(( $$$$(date +%s) - start )) s" > build/$(1)/runtimes.txt; \
	else \
		tail -20 build/$(1)/synth.log; exit 1; \
	fi

synth-$(1): build/$(1)/synth.v
endef
$(foreach level,$(LEVELS),$(eval $(call synth_rules,$(level))))

# PLACEMENT STAGES
# level, stage, output, previous output, own inputs, slice view folder (top only)
define stage_rules
build/$(1)/$(2).sum: FORCE build/$(1)/$(4) $(if $(filter anatase_bcd,$(1)),$(call views_in,$(6)))
	$$(call hash_inputs,build/$(1)/$(4) flow/scripts/setup.tcl flow/scripts/$(2).tcl constraints/$(1).func.sdc \
		$(5) $(if $(filter anatase_bcd,$(1)),$(call views_in,$(6))))

build/$(1)/$(3): build/$(1)/$(2).sum
	$$(call run_stage,$(1),$(2),$(6))
endef

# The top places against the slice's placement views (ideal clocks; its abstract is the same LEF as
# the routed slice's) and builds its clock tree and routes against SLICE_VIEW_DIR: the routed
# slice's views by default, or build/slice_prov, written from the slice's global route, to start
# the top's tree before the slice is routed.
define level_rules
$(call stage_rules,$(1),floorplan,floorplan.odb,synth.v,flow/$(1)/floorplan.tcl flow/$(1)/pin_order.tcl,$(SLICE_EARLY_DIR))
$(call stage_rules,$(1),pdn,pdn.odb,floorplan.odb,flow/$(1)/pdn_grid.tcl $(wildcard flow/$(1)/pdn_pins.tcl),$(SLICE_EARLY_DIR))
$(call stage_rules,$(1),scan,scan.odb,pdn.odb,,$(SLICE_EARLY_DIR))
$(call stage_rules,$(1),global_place,global_place.odb,scan.odb,,$(SLICE_EARLY_DIR))
$(call stage_rules,$(1),stitch,stitch.odb,global_place.odb,,$(SLICE_EARLY_DIR))
$(call stage_rules,$(1),resize,resize.odb,stitch.odb,,$(SLICE_EARLY_DIR))
$(call stage_rules,$(1),detail_place,detail_place.odb,resize.odb,,$(SLICE_EARLY_DIR))
$(call stage_rules,$(1),repair_timing,placed.odb,detail_place.odb,,$(SLICE_EARLY_DIR))
$(call stage_rules,$(1),report,placed.def,placed.odb,,$(SLICE_EARLY_DIR))
$(call stage_rules,$(1),cts,cts.odb,placed.odb,flow/scripts/corners.tcl $(wildcard flow/$(1)/clock_tree.tcl flow/$(1)/clock_trunk.tcl flow/$(1)/chain_order.tcl),$(SLICE_VIEW_DIR))
$(call stage_rules,$(1),global_route,global_route.odb,cts.odb,flow/scripts/corners.tcl flow/scripts/slew.tcl $(wildcard flow/$(1)/global_route_options.tcl flow/$(1)/global_route_clock.tcl flow/$(1)/global_route_hold.tcl),$(SLICE_VIEW_DIR))
$(call stage_rules,$(1),detail_route,detail_route.odb,global_route.odb,flow/scripts/corners.tcl,$(SLICE_VIEW_DIR))
$(call stage_rules,$(1),eco,eco.odb,detail_route.odb,flow/scripts/corners.tcl flow/scripts/extract.tcl flow/scripts/slew.tcl,$(SLICE_VIEW_DIR))
$(call stage_rules,$(1),finish,final.odb,eco.odb,flow/scripts/corners.tcl flow/scripts/extract.tcl flow/scripts/flavour.tcl flow/scripts/wire_patch.tcl flow/scripts/check_region.tcl flow/scripts/route_one_net.sh flow/scripts/route_one_net.py flow/scripts/route_one_net.tcl,$(SLICE_VIEW_DIR))

build/$(1)/final.gds: build/$(1)/final.odb flow/scripts/gds.sh $(if $(filter anatase_bcd,$(1)),$(SLICE_VIEWS))
	@echo "$(1) gds"
	$(if $(filter anatase_bcd,$(1)),@for dir in $(SLICE_EARLY_DIR) $(SLICE_VIEW_DIR); do \
		cmp -s <(awk '$$$$1 == "OBS" {skip = 1} !skip; skip && $$$$1 == "END" {skip = 0}' $$$$dir/bcd_slice.lef) \
			<(awk '$$$$1 == "OBS" {skip = 1} !skip; skip && $$$$1 == "END" {skip = 0}' build/bcd_slice/bcd_slice.lef) || \
			{ echo "$$$$dir/bcd_slice.lef has other pins or size than the routed slice's abstract"; exit 1; }; \
		cmp -s $$$$dir/bcd_slice.lef build/bcd_slice/bcd_slice.lef || \
			echo "note: $$$$dir/bcd_slice.lef has other obstructions than the routed slice's abstract"; done)
	@start=$$$$(date +%s); \
	if flow/scripts/gds.sh $(1) > build/$(1)/gds.log 2>&1; then \
		echo "gds $$$$(( $$$$(date +%s) - start )) s" >> build/$(1)/runtimes.txt; \
	else \
		tail -20 build/$(1)/gds.log; exit 1; \
	fi

build/$(1)/placed.png: build/$(1)/placed.def flow/scripts/layout_image.py
	klayout -zz -rd def_file=build/$(1)/placed.def -rd png_file=$$@ -rd width=1600 \
		-rd height_ratio=$(if $(filter bcd_slice,$(1)),0.9,0.55) \
		-rd layer_properties=$(PLATFORM)/KLayout/asap7.lyp \
		-rd lef_files=$$(subst $$(space),$$(comma),$$(strip $$(LEF_FILES_$(1)))) \
		-r flow/scripts/layout_image.py > build/$(1)/image.log 2>&1

floorplan-$(1): build/$(1)/floorplan.odb
pdn-$(1): build/$(1)/pdn.odb
scan-$(1): build/$(1)/scan.odb
global_place-$(1): build/$(1)/global_place.odb
stitch-$(1): build/$(1)/stitch.odb
resize-$(1): build/$(1)/resize.odb
detail_place-$(1): build/$(1)/detail_place.odb
place-$(1): build/$(1)/placed.odb
cts-$(1): build/$(1)/cts.odb
global_route-$(1): build/$(1)/global_route.odb
detail_route-$(1): build/$(1)/detail_route.odb
eco-$(1): build/$(1)/eco.odb
finish-$(1): build/$(1)/final.odb
gds-$(1): build/$(1)/final.gds
report-$(1): build/$(1)/placed.def build/$(1)/placed.png
	@cat build/$(1)/runtimes.txt
	@head -2 build/$(1)/report.txt

check-targets-$(1): build/$(1)/placed.odb
	LEVEL=$(1) ODB=build/$(1)/placed.odb $(OPENROAD) scripts/check_targets.tcl

check-targets-cts-$(1): build/$(1)/cts.odb
	LEVEL=$(1) ODB=build/$(1)/cts.odb $(OPENROAD) scripts/check_targets.tcl

check-targets-final-$(1): build/$(1)/final.odb
	LEVEL=$(1) ODB=build/$(1)/final.odb $(OPENROAD) scripts/check_targets.tcl
endef
$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

comma := ,
empty :=
space := $(empty) $(empty)
LEF_FILES_bcd_slice := $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(PLATFORM)/lef/fakeram7_128x64.lef $(PLATFORM)/lef/fakeram7_64x28.lef
LEF_FILES_anatase_bcd := $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(abspath build/bcd_slice/bcd_slice.lef)

# SLICE VIEWS FOR THE TOP
# One session a corner, so that no corner's model takes another's delays.
build/bcd_slice/views.sum: FORCE build/bcd_slice/final.odb
	$(call hash_inputs,build/bcd_slice/final.odb build/bcd_slice/final.spef flow/scripts/views.tcl \
		constraints/bcd_slice.func.sdc)

build/bcd_slice/bcd_slice.lef build/bcd_slice/bcd_slice_ss.lib build/bcd_slice/bcd_slice_tt.lib \
build/bcd_slice/bcd_slice_ff.lib &: build/bcd_slice/views.sum
	@echo "bcd_slice views"
	@for corner in ss tt ff; do \
		VIEW_CORNER=$$corner LEVEL=bcd_slice OUT_DIR=build/bcd_slice $(OPENROAD) flow/scripts/views.tcl \
			> build/bcd_slice/views_$$corner.log 2>&1 || { tail -20 build/bcd_slice/views_$$corner.log; exit 1; }; \
	done

abstract-bcd_slice: $(SLICE_VIEWS)

# Early slice views for the top: from the placed slice (ideal clocks) and from its global route.
# folder, VIEW_STAGE, database and its other inputs
define early_view_rules
$(1)/views.sum: FORCE $(3)
	$$(call hash_inputs,$(3) flow/scripts/views.tcl constraints/bcd_slice.func.sdc)

$(call views_in,$(1)) &: $(1)/views.sum
	@echo "bcd_slice views from $(2)"
	@for corner in ss tt ff; do \
		VIEW_CORNER=$$$$corner VIEW_STAGE=$(2) VIEW_DIR=$(1) LEVEL=bcd_slice OUT_DIR=build/bcd_slice \
			$$(OPENROAD) flow/scripts/views.tcl > $(1)/views_$$$$corner.log 2>&1 || \
			{ tail -20 $(1)/views_$$$$corner.log; exit 1; }; \
	done
endef
$(eval $(call early_view_rules,$(SLICE_EARLY_DIR),placed,build/bcd_slice/placed.odb))
$(eval $(call early_view_rules,build/slice_prov,global_route,build/bcd_slice/global_route.odb))

# LEVEL SHORTHANDS
synth floorplan pdn scan global_place resize detail_place place report check-targets cts global_route \
	detail_route finish gds: %: %-$(LEVEL)
abstract: abstract-bcd_slice

# CHECKS
test:
	bash tests/ci.sh

fourstate:
	bash tests/fourstate/run.sh

scan-shift: build/bcd_slice/final.v build/anatase_bcd/final.v
	SCAN_WORK=$(abspath build/scan_shift/bcd_slice) bash tests/scan/run.sh build/bcd_slice/final.v \
		build/bcd_slice/scan_chains.txt
	SCAN_WORK=$(abspath build/scan_shift/anatase_bcd) bash tests/scan/run.sh build/anatase_bcd/final.v \
		build/anatase_bcd/scan_chains.txt build/bcd_slice/final.v build/bcd_slice/scan_chains.txt

# Flat timing reads the netlists and parasitics that the sign-off runs leave under build/signoff.
flat-timing:
	@mkdir -p build/checks/flat_timing; status=0; \
	for corner in ss ff; do for mode in func shift; do \
		CORNER=$$corner MODE=$$mode sta -no_init -exit scripts/flat_timing.tcl \
			> build/checks/flat_timing/$${mode}_$$corner.log 2>&1 || status=1; \
		grep '^flat:' build/checks/flat_timing/$${mode}_$$corner.log || echo "flat: $$mode $$corner did not run FAIL"; \
	done; done; exit $$status

# POWER SOURCES
# The top's power grid stage places the bumps and the slice landings; sign-off reads them as
# power sources from committed copies, so that a configuration never names a build file.
power-sources: build/anatase_bcd/pdn.odb
	{ echo "# Written by flow/anatase_bcd/pdn_grid.tcl, copied by make power-sources."; \
		cat build/anatase_bcd/bumps.toml; } > signoff/anatase_bcd.sources.toml
	{ echo "# Written by flow/anatase_bcd/pdn_grid.tcl, copied by make power-sources."; \
		cat build/anatase_bcd/slice_landings.toml; } > signoff/bcd_slice.sources.toml

# SIGN-OFF
# Every level to GDS, the sign-off command at each level, slice first, then the project's own checks
# and the hand-off views.
# A failing check does not stop the others; the target fails at the end if any did.
signoff: abstract-bcd_slice gds-anatase_bcd
	@status=0; \
	for level in anatase_bcd bcd_slice; do \
		tail -n +2 signoff/$$level.sources.toml | cmp -s - build/anatase_bcd/$$( [ $$level = anatase_bcd ] \
			&& echo bumps || echo slice_landings).toml || { echo "signoff/$$level.sources.toml is out of date: make power-sources"; status=1; }; \
	done; \
	signoff run signoff/bcd_slice.toml -j 8 || status=1; \
	signoff run signoff/anatase_bcd.toml -j 8 || status=1; \
	$(MAKE) --no-print-directory scan-shift || status=1; \
	$(MAKE) --no-print-directory fourstate || status=1; \
	$(MAKE) --no-print-directory flat-timing || status=1; \
	$(MAKE) --no-print-directory check-targets-final-bcd_slice || status=1; \
	$(MAKE) --no-print-directory check-targets-final-anatase_bcd || status=1; \
	$(MAKE) --no-print-directory handoff || status=1; \
	exit $$status

model:
	$(MAKE) -C model

# CI
ci-flow: build/bcd_slice/global_place.odb
	@LEVEL=bcd_slice OUT_DIR=build/bcd_slice STAGE=global_place $(OPENROAD) flow/scripts/ci_checks.tcl \
		> build/bcd_slice/ci_checks.log 2>&1; status=$$?; grep "^ci:" build/bcd_slice/ci_checks.log; \
	if grep -E "\[WARNING STA-[0-9]+\].*not found" build/bcd_slice/ci_checks.log; then \
		echo "ci: FAIL the SDC names objects that don't exist"; exit 1; fi; \
	exit $$status
	LEVEL=bcd_slice ODB=build/bcd_slice/global_place.odb STAGE=global_place $(OPENROAD) scripts/check_targets.tcl

clean-flow:
	rm -rf $(foreach level,$(LEVELS),build/$(level))
include flow/handoff.mk
