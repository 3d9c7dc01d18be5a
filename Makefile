# Siberut-SOS build
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.PHONY: FORCE

THREADS ?= 6
SEED ?= 7
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
BUILD := build/flow

include tools/tools.mk

COMMON_RTL := rtl/common/sos_pkg.sv $(filter-out rtl/common/sos_pkg.sv,$(sort $(wildcard rtl/common/*.sv)))
PART_RTL ?= $(COMMON_RTL) $(sort $(wildcard rtl/part/*.sv))
PART_SDC ?= sdc/sos_part.sdc
TOP_RTL ?= $(COMMON_RTL) $(sort $(wildcard rtl/top/*.sv))
TOP_SDC ?= sdc/sos_top.sdc

# The top's final database for checks and views, which an ECO's may replace
TOP_FINAL ?= build/flow/sos_top

PART := $(BUILD)/sos_part
TOP := $(BUILD)/sos_top
STAGE_VARIABLES = THREADS=$(THREADS) SEED=$(SEED) $(TOOL_VERSIONS)

# Content stamps
# $(call stamp,KEY,FILES,WORDS) rewrites KEY only when the content of FILES or
# WORDS changes, and a stage that depends on KEY is then built again.
define stamp
	@mkdir -p $(dir $(1))
	@{ sha256sum $(2); echo "$(3)"; } | sha256sum > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "stamp: $(1) changed"; fi
endef

# Partition synthesis
$(PART)/synth.key: FORCE
	$(call stamp,$@,$(PART_RTL) $(PART_SDC) tools/synth.tcl tools/tools.mk,$(STAGE_VARIABLES))

$(PART)/synth/sos_part.v: $(PART)/synth.key
	$(call synthesize,sos_part,$(PART_RTL),$(PART_SDC),$(PART)/synth,,$(call sram_lib,RM_IHPSG13_1P_1024x64_c2_bm_bist))

# Top synthesis, with the partition as a hardened block timed by its own view
$(TOP)/synth.key: FORCE | $(PART)/sos_part.lef
	$(call stamp,$@,$(TOP_RTL) $(TOP_SDC) $(PART)/abstract.key tools/synth.tcl tools/tools.mk,$(STAGE_VARIABLES))

$(TOP)/synth/sos_top.v: $(TOP)/synth.key
	$(call synthesize,sos_top,$(TOP_RTL),$(TOP_SDC),$(TOP)/synth,,$(call sram_lib,RM_IHPSG13_1P_256x64_c2_bm_bist) $(PART)/sos_part.lib)

# Layout stages
# $(call stage,LEVEL_DIR,LEVEL,NAME,PREVIOUS_KEY,PREVIOUS_PRODUCT,SCRIPT,EXTRA_FILES,EXTRA_ENVIRONMENT)
define stage
$(1)/$(3).key: FORCE | $(5)
	$$(call stamp,$$@,$(4) $(6) flow/load.tcl flow/$(2)_settings.tcl $(7),$$(STAGE_VARIABLES))

$(1)/$(3).odb: $(1)/$(3).key
	$$(call layout,$(2),$(6),$(5),$(1)/$(3),FLOW_SDC=$(8))
endef

$(eval $(call stage,$(PART),part,1_floorplan,$(PART)/synth.key,$(PART)/synth/sos_part.v,flow/part_floorplan.tcl,flow/spare_cells.tcl,$(PART_SDC)))
$(eval $(call stage,$(PART),part,2_scan_swap,$(PART)/1_floorplan.key,$(PART)/1_floorplan.odb,flow/scan_swap.tcl,,$(PART_SDC)))
$(eval $(call stage,$(PART),part,3_power_grid,$(PART)/2_scan_swap.key,$(PART)/2_scan_swap.odb,flow/part_power_grid.tcl,,$(PART_SDC)))
$(eval $(call stage,$(PART),part,4_global_place,$(PART)/3_power_grid.key,$(PART)/3_power_grid.odb,flow/global_place.tcl,$(PART_SDC) flow/reset_tree.tcl,$(PART_SDC)))
$(eval $(call stage,$(PART),part,5_scan_stitch,$(PART)/4_global_place.key,$(PART)/4_global_place.odb,flow/scan_stitch.tcl,$(PART_SDC),$(PART_SDC)))
$(eval $(call stage,$(PART),part,6_detail_place,$(PART)/5_scan_stitch.key,$(PART)/5_scan_stitch.odb,flow/detail_place.tcl,$(PART_SDC),$(PART_SDC)))
$(eval $(call stage,$(PART),part,7_clock_tree,$(PART)/6_detail_place.key,$(PART)/6_detail_place.odb,flow/clock_tree.tcl,$(PART_SDC) flow/clock_procs.tcl,$(PART_SDC)))
$(eval $(call stage,$(PART),part,8_global_route,$(PART)/7_clock_tree.key,$(PART)/7_clock_tree.odb,flow/global_route.tcl,$(PART_SDC),$(PART_SDC)))
$(eval $(call stage,$(PART),part,9_detail_route,$(PART)/8_global_route.key,$(PART)/8_global_route.odb,flow/detail_route.tcl,$(PART_SDC),$(PART_SDC)))
$(eval $(call stage,$(PART),part,sos_part,$(PART)/9_detail_route.key,$(PART)/9_detail_route.odb,flow/final.tcl,$(PART_SDC),$(PART_SDC)))

PART_MACROS := RM_IHPSG13_1P_1024x64_c2_bm_bist

$(PART)/sos_part.gds: $(PART)/sos_part.odb flow/stream.py
	$(call stream,$(PART)/sos_part.def,$@,$(PART_MACROS))

# Abstract and timing views for the top, from the final database
$(PART)/abstract.key: FORCE | $(PART)/sos_part.odb
	$(call stamp,$@,$(PART)/sos_part.key flow/abstract.tcl flow/load.tcl flow/part_settings.tcl $(PART_SDC),$(STAGE_VARIABLES))

$(PART)/sos_part.lef: $(PART)/abstract.key
	$(call layout,part,flow/abstract.tcl,$(PART)/sos_part.odb,$(PART)/abstract_slow,FLOW_SDC=$(PART_SDC) FLOW_CORNER=slow FLOW_LEF=$@ FLOW_LIB=$(PART)/sos_part.lib)

$(PART)/sos_part_typ.lib: $(PART)/abstract.key
	$(call layout,part,flow/abstract.tcl,$(PART)/sos_part.odb,$(PART)/abstract_typ,FLOW_SDC=$(PART_SDC) FLOW_CORNER=typ FLOW_LIB=$@)

$(PART)/sos_part_fast.lib: $(PART)/abstract.key
	$(call layout,part,flow/abstract.tcl,$(PART)/sos_part.odb,$(PART)/abstract_fast,FLOW_SDC=$(PART_SDC) FLOW_CORNER=fast FLOW_LIB=$@)

TOP_VIEWS := PART_LEF=$(PART)/sos_part.lef PART_LIB=$(PART)/sos_part.lib
$(eval $(call stage,$(TOP),top,1_floorplan,$(TOP)/synth.key,$(TOP)/synth/sos_top.v,flow/top_floorplan.tcl,flow/spare_cells.tcl,$(TOP_SDC) $(TOP_VIEWS)))
$(eval $(call stage,$(TOP),top,2_scan_swap,$(TOP)/1_floorplan.key,$(TOP)/1_floorplan.odb,flow/scan_swap.tcl,,$(TOP_SDC) $(TOP_VIEWS)))
$(eval $(call stage,$(TOP),top,3_power_grid,$(TOP)/2_scan_swap.key,$(TOP)/2_scan_swap.odb,flow/top_power_grid.tcl,,$(TOP_SDC) $(TOP_VIEWS)))
$(eval $(call stage,$(TOP),top,4_global_place,$(TOP)/3_power_grid.key,$(TOP)/3_power_grid.odb,flow/global_place.tcl,$(TOP_SDC) flow/reset_tree.tcl,$(TOP_SDC) $(TOP_VIEWS)))
$(eval $(call stage,$(TOP),top,5_scan_stitch,$(TOP)/4_global_place.key,$(TOP)/4_global_place.odb,flow/scan_stitch.tcl,$(TOP_SDC),$(TOP_SDC) $(TOP_VIEWS)))
$(eval $(call stage,$(TOP),top,6_detail_place,$(TOP)/5_scan_stitch.key,$(TOP)/5_scan_stitch.odb,flow/detail_place.tcl,$(TOP_SDC),$(TOP_SDC) $(TOP_VIEWS)))

$(TOP)/%.png: $(TOP)/%.odb flow/picture.tcl
	$(call picture,top,$(TOP)/$*.def,$@,$(TOP_VIEWS))

$(PART)/%.png: $(PART)/%.odb flow/picture.tcl
	$(call picture,part,$(PART)/$*.def,$@)

# The routed partition's picture in the documents, about 800 pixels high
doc/pictures/sos_part_routed.png: $(PART)/sos_part.odb flow/picture.tcl
	@mkdir -p $(dir $@)
	$(call picture,part,$(PART)/sos_part.def,$@,FLOW_PNG_HEIGHT=800 FLOW_PNG_ROUTED=1)

# The placed top's picture in the documents, about 1,000 pixels wide
doc/pictures/sos_top_placed.png: $(TOP)/6_detail_place.odb flow/picture.tcl
	@mkdir -p $(dir $@)
	$(call picture,top,$(TOP)/6_detail_place.def,$@,$(TOP_VIEWS) FLOW_PNG_HEIGHT=345)

.PHONY: synth-part floorplan-part place-part route-part abstract-part picture-part synth-top floorplan-top place-top picture-top-placed
synth-top: $(TOP)/synth/sos_top.v
floorplan-top: $(TOP)/3_power_grid.odb $(TOP)/3_power_grid.png
place-top: $(TOP)/6_detail_place.odb $(TOP)/6_detail_place.png $(TOP)/floorplan_check.log
synth-part: $(PART)/synth/sos_part.v
floorplan-part: $(PART)/3_power_grid.odb $(PART)/3_power_grid.png
place-part: $(PART)/6_detail_place.odb $(PART)/6_detail_place.png
route-part: $(PART)/sos_part.odb $(PART)/sos_part.gds
abstract-part: $(PART)/sos_part.lef $(PART)/sos_part_typ.lib $(PART)/sos_part_fast.lib
picture-part: doc/pictures/sos_part_routed.png
picture-top-placed: doc/pictures/sos_top_placed.png

# Continuous flow: the partition through global placement and scan stitching,
# with its flow checks, the floorplan and scan rules, bad floorplans that the
# rules must catch, and equivalence of the stitched netlist with the RTL
$(PART)/ci_checks.log: $(PART)/5_scan_stitch.odb flow/ci_checks.tcl
	$(call flow_checks,part,$<,$(PART_SDC),$@)

$(PART)/floorplan_check.log: $(PART)/5_scan_stitch.odb scripts/check_floorplan.tcl
	$(call floorplan_check,part,$(PART)/5_scan_stitch.def,$@)

$(TOP)/floorplan_check.log: $(TOP)/6_detail_place.odb scripts/check_floorplan.tcl
	$(call floorplan_check,top,$(TOP)/6_detail_place.def,$@,$(TOP_VIEWS))

.PHONY: floorplan-check-bad
floorplan-check-bad: scripts/check_floorplan.tcl tests/cases/floorplan_bad_part.def tests/cases/floorplan_bad_top.def
	@mkdir -p $(PART) $(TOP)
	! $(call floorplan_check,part,tests/cases/floorplan_bad_part.def,$(PART)/floorplan_check_bad.log)
	grep -q '^FAIL orientation_u_mem1:' $(PART)/floorplan_check_bad.log
	grep -q '^FAIL pin_sides:' $(PART)/floorplan_check_bad.log
	! $(call floorplan_check,top,tests/cases/floorplan_bad_top.def,$(TOP)/floorplan_check_bad.log,PART_LEF=tests/cases/floorplan_bad_block.lef)
	grep -q '^FAIL scan_chain_0: 1 flops with own flops ahead of u_part0' $(TOP)/floorplan_check_bad.log
	@echo "the floorplan rules caught the flipped SRAM, the misplaced pin and the top's flop ahead of u_part0"

# A design flop that has lost its clock must fail the flow checks
$(PART)/flow_checks_bad.odb: $(PART)/5_scan_stitch.odb tests/cases/flow_checks_bad.tcl
	$(call layout,part,tests/cases/flow_checks_bad.tcl,$<,$(PART)/flow_checks_bad,FLOW_SDC=$(PART_SDC))

.PHONY: flow-checks-bad
flow-checks-bad: $(PART)/flow_checks_bad.odb flow/ci_checks.tcl
	! $(call flow_checks,part,$<,$(PART_SDC),$(PART)/flow_checks_bad.log)
	grep -q '^FAIL register_clocks: 1 registers without a clock' $(PART)/flow_checks_bad.log
	@echo "the flow checks caught the flop without a clock"

$(PART)/equivalence/equivalence.log: $(PART)/5_scan_stitch.odb
	$(call equivalence,sos_part,$(PART_RTL),$(PART)/5_scan_stitch.v,$(PART)/synth/stages,$(PART)/equivalence,$(SYN_CELL_LIB) $(call sram_lib,RM_IHPSG13_1P_1024x64_c2_bm_bist))

.PHONY: ci-flow equivalence-part ci
ci-flow: $(PART)/ci_checks.log $(PART)/floorplan_check.log floorplan-check-bad flow-checks-bad
equivalence-part: $(PART)/equivalence/equivalence.log

# Final netlists against the RTL, through the stitched netlist of each level.
# The top's reference and netlist both take the partition as a cell of its
# timing view, so the four instances are compared at their pins.
PART_EQUIVALENCE_LIBS := $(SYN_CELL_LIB) $(call sram_lib,RM_IHPSG13_1P_1024x64_c2_bm_bist)
TOP_EQUIVALENCE_LIBS := $(SYN_CELL_LIB) $(call sram_lib,RM_IHPSG13_1P_256x64_c2_bm_bist) $(PART)/sos_part.lib

.PHONY: equivalence-final-part equivalence-final-top equivalence-final-bad
equivalence-final-part:
	$(call equivalence_final,sos_part,$(PART_RTL),$(PART)/5_scan_stitch.v,$(PART)/sos_part.v,$(PART)/synth/stages,$(PART)/equivalence_final,$(PART_EQUIVALENCE_LIBS))

equivalence-final-top:
	$(call equivalence_final,sos_top,$(TOP_RTL),$(TOP)/5_scan_stitch.v,$(TOP)/sos_top.v,$(TOP)/synth/stages,$(TOP)/equivalence_final,$(TOP_EQUIVALENCE_LIBS))

# Copies of the routed partition. With spare cells added it must still prove,
# and the report script must refuse the same run once the spare flop loses its
# prefix. One gate's inputs swapped, or the spare NAND driving a gate's input,
# must be proved different.
EQUIVALENCE_CASES := $(PART)/equivalence_cases
equivalence-final-bad: tests/cases/checks_equivalence_spares.sed tests/cases/checks_equivalence_swapped_input.awk \
		tests/cases/checks_equivalence_spare_drives.sed
	@rm -rf $(EQUIVALENCE_CASES) && mkdir -p $(EQUIVALENCE_CASES)
	sed -f tests/cases/checks_equivalence_spares.sed $(PART)/sos_part.v > $(EQUIVALENCE_CASES)/spares.v
	sed 's/ spare_flop_0 / extra_flop_0 /' $(EQUIVALENCE_CASES)/spares.v > $(EQUIVALENCE_CASES)/unnamed.v
	awk -f tests/cases/checks_equivalence_swapped_input.awk $(PART)/sos_part.v > $(EQUIVALENCE_CASES)/swapped.v
	sed -f tests/cases/checks_equivalence_spare_drives.sed $(EQUIVALENCE_CASES)/spares.v > $(EQUIVALENCE_CASES)/drives.v
	! cmp -s $(EQUIVALENCE_CASES)/spares.v $(EQUIVALENCE_CASES)/unnamed.v
	! cmp -s $(PART)/sos_part.v $(EQUIVALENCE_CASES)/swapped.v
	! cmp -s $(EQUIVALENCE_CASES)/spares.v $(EQUIVALENCE_CASES)/drives.v
	$(call equivalence_final,sos_part,$(PART_RTL),$(PART)/5_scan_stitch.v,$(EQUIVALENCE_CASES)/spares.v,$(PART)/synth/stages,$(EQUIVALENCE_CASES)/spares,$(PART_EQUIVALENCE_LIBS))
	grep -q 'in the final one, spare flops added after stitching 1,' $(EQUIVALENCE_CASES)/spares/summary.log
	! python3 tools/equivalence_report.py --top sos_part --rtl-report $(EQUIVALENCE_CASES)/spares/rtl/report.json \
		--layout-report $(EQUIVALENCE_CASES)/spares/layout/report.json --stitched $(PART)/5_scan_stitch.v \
		--final $(EQUIVALENCE_CASES)/unnamed.v > $(EQUIVALENCE_CASES)/unnamed.log
	grep -q '^FAIL layout: [0-9]* registers of the final netlist without partner, but [0-9]* in the stitched netlist and 0 spare cells' $(EQUIVALENCE_CASES)/unnamed.log
	$(call equivalence_layout_differs,sos_part,$(PART)/5_scan_stitch.v,$(EQUIVALENCE_CASES)/swapped.v,$(EQUIVALENCE_CASES)/swapped,$(PART_EQUIVALENCE_LIBS))
	$(call equivalence_layout_differs,sos_part,$(PART)/5_scan_stitch.v,$(EQUIVALENCE_CASES)/drives.v,$(EQUIVALENCE_CASES)/drives,$(PART_EQUIVALENCE_LIBS))
	@echo "the spare cells passed, the unnamed spare flop was refused, and the swapped inputs and the spare driving a gate were proved different"

# Other parts of the project add their own targets to CI_TARGETS
CI_TARGETS := ci-flow equivalence-part
-include model/model.mk tb/tb.mk signoff/signoff.mk
-include scripts/checks.mk scripts/mutant_checks.mk
ci:
	bash scripts/run_ci.sh $(CI_TARGETS)

# Top back end
# From the clock tree on the top is timed at both corners, on the partition's
# final views, and its trunks allow for the clock latency inside the partition.
TOP_CORNER_VIEWS := $(TOP_VIEWS) PART_LIB_SLOW=$(PART)/sos_part.lib PART_LIB_TYP=$(PART)/sos_part_typ.lib \
	PART_LIB_FAST=$(PART)/sos_part_fast.lib
TOP_LATENCY := $(TOP)/part_latency_slow.tcl $(TOP)/part_latency_fast.tcl
TOP_LATENCY_VIEWS := PART_LATENCY_SLOW=$(TOP)/part_latency_slow.tcl PART_LATENCY_FAST=$(TOP)/part_latency_fast.tcl

$(TOP)/part_latency_%.tcl: $(PART)/abstract.key flow/top_part_latency.tcl | $(PART)/sos_part.lef
	@mkdir -p $(TOP)
	$(call layout,part,flow/top_part_latency.tcl,$(PART)/sos_part.odb,$(TOP)/part_latency_$*,FLOW_SDC=$(PART_SDC) FLOW_CORNER=$*)

$(TOP)/7_clock_tree.key: $(TOP_LATENCY)
$(eval $(call stage,$(TOP),top,7_clock_tree,$(TOP)/6_detail_place.key,$(TOP)/6_detail_place.odb,flow/top_clock_tree.tcl,$(TOP_SDC) $(TOP_LATENCY) flow/clock_procs.tcl,$(TOP_SDC) $(TOP_CORNER_VIEWS) $(TOP_LATENCY_VIEWS)))
$(eval $(call stage,$(TOP),top,8_block_diodes,$(TOP)/7_clock_tree.key,$(TOP)/7_clock_tree.odb,flow/top_block_diodes.tcl,,$(TOP_SDC) $(TOP_CORNER_VIEWS)))
$(eval $(call stage,$(TOP),top,9_global_route,$(TOP)/8_block_diodes.key,$(TOP)/8_block_diodes.odb,flow/global_route.tcl,$(TOP_SDC),$(TOP_SDC) $(TOP_CORNER_VIEWS)))
$(eval $(call stage,$(TOP),top,10_detail_route,$(TOP)/9_global_route.key,$(TOP)/9_global_route.odb,flow/detail_route.tcl,$(TOP_SDC),$(TOP_SDC) $(TOP_CORNER_VIEWS)))

# ECO rounds on sign-off's own extraction of the routed top
# The second round sees the wires that the first one routed anew. On the
# layout of runs/top_scan_order.rst the first round left a clock gate's
# enable 0.125 ns short on sign-off's extraction, and the second mended it.
# $(call eco_stage,NAME,PREVIOUS)
define eco_stage
$(TOP)/$(1).key: FORCE | $(TOP)/$(2).odb
	$$(call stamp,$$@,$(TOP)/$(2).key flow/top_eco.tcl flow/load.tcl flow/top_settings.tcl $(TOP_SDC) signoff/sos_top.toml,$$(STAGE_VARIABLES))

$(TOP)/$(1).odb: $(TOP)/$(1).key
	$$(SIGNOFF) run signoff/sos_top.toml --only parasitics -D layout_def=$(TOP)/$(2).def --out $(TOP)/$(1)_signoff
	$$(call layout,top,flow/top_eco.tcl,$(TOP)/$(2).odb,$(TOP)/$(1),FLOW_SDC=$(TOP_SDC) $(TOP_CORNER_VIEWS) \
		ECO_PARASITICS=$(TOP)/$(1)_signoff/parasitics)
endef
$(eval $(call eco_stage,11_eco,10_detail_route))
$(eval $(call eco_stage,12_eco,11_eco))
$(eval $(call stage,$(TOP),top,sos_top,$(TOP)/12_eco.key,$(TOP)/12_eco.odb,flow/final.tcl,$(TOP_SDC),$(TOP_SDC) $(TOP_CORNER_VIEWS)))

TOP_MACROS := RM_IHPSG13_1P_256x64_c2_bm_bist

$(TOP)/sos_top.gds: $(TOP)/sos_top.odb $(PART)/sos_part.gds flow/stream.py
	$(call stream_blocks,$(TOP)/sos_top.def,$@,$(TOP_MACROS),$(PART)/sos_part.lef:$(PART)/sos_part.gds)

# Clock insertion of the top's branches after the tree, the global route and the extraction
CLOCK_PARASITICS_7_clock_tree := placement
CLOCK_PARASITICS_9_global_route := global_routing
$(TOP)/%.clock.log: $(TOP)/%.odb flow/top_clock_report.tcl flow/clock_procs.tcl $(TOP_LATENCY)
	$(call layout,top,flow/top_clock_report.tcl,$<,$(TOP)/$*.clock,FLOW_SDC=$(TOP_SDC) $(TOP_CORNER_VIEWS) $(TOP_LATENCY_VIEWS) \
		FLOW_PARASITICS=$(or $(CLOCK_PARASITICS_$*),extract))

# The routed top's picture in the documents, about 1,000 pixels wide
doc/pictures/sos_top_routed.png: $(TOP)/sos_top.odb flow/picture.tcl
	@mkdir -p $(dir $@)
	$(call picture,top,$(TOP)/sos_top.def,$@,$(TOP_VIEWS) FLOW_PNG_HEIGHT=357 FLOW_PNG_ROUTED=1)

.PHONY: route-top clocks-top picture-top
route-top: $(TOP)/sos_top.odb $(TOP)/sos_top.gds
clocks-top: $(TOP)/7_clock_tree.clock.log $(TOP)/9_global_route.clock.log $(TOP)/sos_top.clock.log
picture-top: doc/pictures/sos_top_routed.png

# Hand-off views of both levels, from their final databases
include flow/views.mk

# Metal-only ECOs on the final databases
include flow/metal_eco.mk

# Proofs against the RTL: an earlier commit's (make equivalence-rtl-part EQUIVALENCE_RTL_BASE=COMMIT)
# and the partition's surviving mutants
include tools/equivalence_rtl.mk tools/equivalence_mutants.mk
