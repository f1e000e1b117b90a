# Tonalite-MDU build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := help

-include tests/route_check/route_check.mk
-include murphi/murphi.mk
-include tb/bench.mk
-include tests/xcheck/xcheck.mk
-include flow/top.mk
-include ci.mk
-include scripts/scan_shift/scan_shift.mk
-include scripts/shift_ir/shift_ir.mk
-include scripts/flat_timing/flat_timing.mk
-include signoff.mk

# Tools and kit
THREADS ?= 8
YOSYS ?= yosys
OPENROAD ?= openroad
KLAYOUT ?= klayout
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
RTL_FILES := $(sort $(wildcard rtl/*.sv rtl/cells/*.sv))
CLOCK_PERIOD_PS := 888.8
TOOL_VERSIONS := $(shell $(YOSYS) -V 2>/dev/null; $(OPENROAD) -version 2>/dev/null)

# Content stamps
# A stage reruns when the content of its inputs changes, not their dates.
# Each stage has a stamp holding the hash of its input files, their names and
# the settings given as the second argument. The stamp is rewritten only when
# that hash changes, so make sees a newer prerequisite exactly then.
define stamp
	@mkdir -p $(@D)
	@{ for file in $(1); do echo "$$file $$(sha256sum < $$file)"; done; echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Running a stage
# The tool's log goes to build/LEVEL/logs. A stage that fails prints the
# FAIL lines of its log, or else the log's end.
define run_stage
	@mkdir -p build/$*/logs
	@echo "$* $(1)"
	@start=$$(date +%s); \
	LEVEL=$* BUILD_DIR=build/$* PLATFORM_DIR=$(PLATFORM_DIR) SDC=$(3) CHECKPOINT=$(4) \
	RTL_FILES="$(RTL_FILES)" CLOCK_PERIOD_PS=$(CLOCK_PERIOD_PS) \
	$(2) > build/$*/logs/$(1).log 2>&1 || { \
	  grep -h '^FAIL' build/$*/logs/$(1).log || tail -20 build/$*/logs/$(1).log; \
	  echo "FAIL: $* $(1) stopped, log in build/$*/logs/$(1).log"; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s" >> build/$*/logs/runtime.txt
endef

OPENROAD_RUN = $(OPENROAD) -no_init -threads $(THREADS) -exit
FLOW_SDC = constraints/$*.flow.sdc
FUNC_SDC = constraints/$*.func.sdc
COMMON_TCL = flow/load.tcl flow/$*.cfg.tcl flow/partition.cfg.tcl

# Keep every stamp and checkpoint that make builds on the way
.SECONDARY:

.PHONY: FORCE
FORCE:

# Synthesis
build/%/stamps/1_synth: FORCE
	$(call stamp,flow/synth.tcl $(RTL_FILES),$* $(CLOCK_PERIOD_PS) $(TOOL_VERSIONS))

build/%/1_synth.v: build/%/stamps/1_synth
	$(call run_stage,1_synth,$(YOSYS) -c flow/synth.tcl)

# Floorplan: outline, SRAMs, taps, power grid, pins and scan flops
build/%/stamps/2_floorplan: build/%/1_synth.v FORCE
	$(call stamp,flow/floorplan.tcl flow/halo_straps.tcl scripts/scan_swap.tcl $(COMMON_TCL) build/$*/1_synth.v,$(TOOL_VERSIONS))

build/%/2_floorplan.odb: build/%/stamps/2_floorplan
	$(call run_stage,2_floorplan,$(OPENROAD_RUN) flow/floorplan.tcl)

# Abstract for the top
build/%/stamps/abstract: build/%/2_floorplan.odb FORCE
	$(call stamp,flow/abstract.tcl $(COMMON_TCL) build/$*/2_floorplan.odb,$(TOOL_VERSIONS))

build/%/abstract.done: build/%/stamps/abstract
	$(call run_stage,abstract,$(OPENROAD_RUN) flow/abstract.tcl)
	@touch $@

# Placement: global placement, scan chains, repair and legalization
build/%/stamps/3_place: build/%/2_floorplan.odb FORCE
	$(call stamp,flow/place.tcl scripts/scan_stitch.tcl $(COMMON_TCL) $(FLOW_SDC) build/$*/2_floorplan.odb,$(TOOL_VERSIONS))

build/%/3_place.odb: build/%/stamps/3_place
	$(call run_stage,3_place,$(OPENROAD_RUN) flow/place.tcl,$(FLOW_SDC))

# Clock tree and repair on propagated clocks
build/%/stamps/4_cts: build/%/3_place.odb FORCE
	$(call stamp,flow/cts.tcl flow/partition_edits.tcl $(COMMON_TCL) $(FLOW_SDC) build/$*/3_place.odb,$(TOOL_VERSIONS))

build/%/4_cts.odb: build/%/stamps/4_cts
	$(call run_stage,4_cts,$(OPENROAD_RUN) flow/cts.tcl,$(FLOW_SDC))

# Global route and repair on its parasitics
build/%/stamps/5_1_global_route: build/%/4_cts.odb FORCE
	$(call stamp,flow/global_route.tcl $(COMMON_TCL) $(FLOW_SDC) build/$*/4_cts.odb,$(TOOL_VERSIONS))

build/%/5_1_global_route.odb: build/%/stamps/5_1_global_route
	$(call run_stage,5_1_global_route,$(OPENROAD_RUN) flow/global_route.tcl,$(FLOW_SDC))

# Detailed route and fill
build/%/stamps/5_route: build/%/5_1_global_route.odb FORCE
	$(call stamp,flow/route.tcl $(COMMON_TCL) build/$*/5_1_global_route.odb,$(TOOL_VERSIONS))

build/%/5_route.odb: build/%/stamps/5_route
	$(call run_stage,5_route,$(OPENROAD_RUN) flow/route.tcl)

# ECO on the routed database
# ECO_PARASITICS may name a folder of sign-off's SPEF of this layout (SS.spef
# and FF.spef), which the repair then reads in place of an extraction.
# Without it the routed database is extracted first, in a session apart
# from the ECO's (see flow/eco.tcl). The repair writes 5_2_eco_placed.odb,
# and a second session routes it in full, which keeps the router's memory
# apart from the timing data. With ECO=1 the final stage takes the ECO's
# database in place of the routed one.
ECO ?= 0
ECO_PARASITICS ?=
build/%/stamps/5_2_eco: build/%/5_route.odb FORCE
	$(call stamp,flow/eco.tcl flow/eco_route.tcl flow/route_mend.tcl flow/eco_figures.tcl flow/extract.tcl flow/partition_edits.tcl $(COMMON_TCL) $(FLOW_SDC) build/$*/5_route.odb $(wildcard $(ECO_PARASITICS)/*.spef),$(TOOL_VERSIONS))

build/%/5_2_eco.odb: build/%/stamps/5_2_eco
	$(if $(ECO_PARASITICS),,$(call run_stage,5_2_eco_extract,SPEF=build/$*/5_2_eco_before.spef $(OPENROAD_RUN) flow/extract.tcl,,build/$*/5_route.odb))
	$(call run_stage,5_2_eco,ECO_PARASITICS=$(ECO_PARASITICS) $(OPENROAD_RUN) flow/eco.tcl,$(FLOW_SDC))
	$(call run_stage,5_2_eco_route,$(OPENROAD_RUN) flow/eco_route.tcl,$(FLOW_SDC))

# Patch on the ECO's routed database
# PATCH_PARASITICS names the folder of sign-off's SPEF of the ECO's layout
# (SS.spef and FF.spef, from a sign-off run on the final stage made with
# ECO=1). The stage mends the slew and hold misses that sign-off reads there
# and routes the changed nets alone. With PATCH=1 the final stage takes its
# database. PATCH_SETUP_MARGIN (ps) is the setup margin of its repair.
PATCH ?= 0
PATCH_PARASITICS ?=
PATCH_SETUP_MARGIN ?= 5
build/%/stamps/5_3_patch: build/%/5_2_eco.odb FORCE
	$(call stamp,flow/patch.tcl flow/route_mend.tcl flow/eco_figures.tcl $(COMMON_TCL) $(FLOW_SDC) build/$*/5_2_eco.odb $(wildcard $(PATCH_PARASITICS)/*.spef),$(TOOL_VERSIONS)$(if $(filter-out 5,$(PATCH_SETUP_MARGIN)), setup $(PATCH_SETUP_MARGIN)))

build/%/5_3_patch.odb: build/%/stamps/5_3_patch
	$(call run_stage,5_3_patch,PATCH_PARASITICS=$(PATCH_PARASITICS) PATCH_SETUP_MARGIN=$(PATCH_SETUP_MARGIN) $(OPENROAD_RUN) flow/patch.tcl,$(FLOW_SDC))

# Final database, netlist and GDS
FINAL_SOURCE := $(if $(filter 1,$(PATCH)),5_3_patch,$(if $(filter 0,$(ECO)),5_route,5_2_eco))
build/%/stamps/6_final: build/%/$(FINAL_SOURCE).odb FORCE
	$(call stamp,flow/final.tcl flow/gds.py $(COMMON_TCL) build/$*/$(FINAL_SOURCE).odb,$(FINAL_SOURCE) $(TOOL_VERSIONS))

build/%/6_final.odb: build/%/stamps/6_final
	$(call run_stage,6_final,$(OPENROAD_RUN) flow/final.tcl,,build/$*/$(FINAL_SOURCE).odb)
	@LEVEL=$* DEF=build/$*/6_final.def GDS=build/$*/6_final.gds $(KLAYOUT) -b -r flow/gds.py > build/$*/logs/6_gds.log 2>&1 \
	  || { tail -5 build/$*/logs/6_gds.log; echo "FAIL: $* GDS merge, log in build/$*/logs/6_gds.log"; exit 1; }

build/%/6_final.gds: build/%/6_final.odb ;

# Hand-off views
# Abstract, netlist, SPEF and timing model, one corner a session, then each
# mode's SDC as the timer writes it from the constraints, on the SS
# extraction. They go to build/LEVEL/views, beside the GDS in build/LEVEL.
build/%/stamps/views: build/%/6_final.odb FORCE
	$(call stamp,flow/views.tcl flow/views_sdc.tcl $(COMMON_TCL) $(wildcard constraints/$*.*.sdc constraints/mdu_port.*.tcl) build/$*/6_final.odb,$(TOOL_VERSIONS))

build/%/views.done: build/%/stamps/views
	$(call run_stage,views_ss,CORNER=ss $(OPENROAD_RUN) flow/views.tcl,$(FLOW_SDC))
	$(call run_stage,views_tt,CORNER=tt $(OPENROAD_RUN) flow/views.tcl,$(FLOW_SDC))
	$(call run_stage,views_ff,CORNER=ff $(OPENROAD_RUN) flow/views.tcl,$(FLOW_SDC))
	$(call run_stage,sdc_func,MODE=func SPEF=build/$*/views/$*_ss.spef $(OPENROAD_RUN) flow/views_sdc.tcl,constraints/$*.func.sdc,build/$*/6_final.odb)
	$(call run_stage,sdc_capture,MODE=capture SPEF=build/$*/views/$*_ss.spef $(OPENROAD_RUN) flow/views_sdc.tcl,constraints/$*.capture.sdc,build/$*/6_final.odb)
	$(call run_stage,sdc_shift,MODE=shift SPEF=build/$*/views/$*_ss.spef $(OPENROAD_RUN) flow/views_sdc.tcl,constraints/$*.shift.sdc,build/$*/6_final.odb)
	@touch $@

# Reports in function mode, with a layout picture
define stage_report
build/%/stamps/report_$(1): build/%/$(1).odb FORCE
	$$(call stamp,flow/report.tcl flow/picture.py $$(COMMON_TCL) $$(FUNC_SDC) build/$$*/$(1).odb,$$(TOOL_VERSIONS))

build/%/reports/$(1).txt: build/%/stamps/report_$(1)
	$$(call run_stage,report_$(1),$$(OPENROAD_RUN) flow/report.tcl,$$(FUNC_SDC),build/$$*/$(1).odb)
	@DEF=build/$$*/$(1).def PNG=build/$$*/$(1).png $$(KLAYOUT) -b -r flow/picture.py > build/$$*/logs/picture_$(1).log 2>&1 \
	  || { tail -5 build/$$*/logs/picture_$(1).log; echo "FAIL: $$* layout picture"; exit 1; }
	@head -14 $$@
endef
$(foreach stage,3_place 4_cts 5_route 6_final,$(eval $(call stage_report,$(stage))))

# Targets by level
define level_targets
.PHONY: synth-$(1) floorplan-$(1) abstract-$(1) place-$(1) cts-$(1) route-$(1) eco-$(1) final-$(1)
build/$(2)/$(2).lef: build/$(2)/abstract.done ;
abstract-$(1): build/$(2)/$(2).lef
synth-$(1): build/$(2)/1_synth.v
floorplan-$(1): build/$(2)/2_floorplan.odb
place-$(1): build/$(2)/reports/3_place.txt
cts-$(1): build/$(2)/reports/4_cts.txt
route-$(1): build/$(2)/reports/5_route.txt
eco-$(1): build/$(2)/5_2_eco.odb
final-$(1): build/$(2)/6_final.gds build/$(2)/reports/6_final.txt build/$(2)/views.done
endef
$(eval $(call level_targets,ns,mdu_port_ns))
$(eval $(call level_targets,ew,mdu_port_ew))

.PHONY: partitions
partitions: place-ns place-ew

.PHONY: help
help:
	@echo "make place-ns | place-ew    flow of one partition through placement, with its report"
	@echo "make synth-ns | floorplan-ns | cts-ns and so on, one stage"
	@echo "make final-ns | final-ew    one partition to GDS"
	@echo "make partitions             both partitions through placement"
