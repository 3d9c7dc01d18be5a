# Sign-off runs that CI makes: the bench and its mutants, and the early
# constraint checks of each level. Each run has its own folder, since a run
# empties the folder it writes.
SIGNOFF ?= signoff
CI_OUT := build/ci

.PHONY: signoff-bench-top signoff-bench-part signoff-early-part signoff-early-top

signoff-bench-top:
	$(SIGNOFF) run signoff/sos_top.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/bench_top

signoff-bench-part:
	$(SIGNOFF) run signoff/sos_part.toml --only lock,design,bench --out $(CI_OUT)/bench_part

# The partition on its placed and stitched DEF, the top on its synthesized
# netlist with the routed partition's timing view of each corner.
signoff-early-part: $(PART)/5_scan_stitch.odb
	$(SIGNOFF) run signoff/sos_part.toml --early $(PART)/5_scan_stitch.def --out $(CI_OUT)/early_part

signoff-early-top: $(TOP)/synth/sos_top.v $(PART)/sos_part_typ.lib $(PART)/sos_part_fast.lib
	$(SIGNOFF) run signoff/sos_top.toml --early $< --out $(CI_OUT)/early_top

CI_TARGETS += signoff-bench-top signoff-bench-part signoff-early-part signoff-early-top

# Full sign-off
# Every level from the checkout to GDS, the top's timing ECO rounds included, then the release's
# metal-only ECO of the top, the sign-off command on the partition and on the ECO's top with their
# figures recorded, then the project's own checks side by side on the ECO's top.
# Only SIGNOFF PASS passes a level: an open item exits 0 from the command but fails its step here.
# Runs outside CI, with the thread count pinned, since the layouts repeat exactly only at one count.
FULL_THREADS := 4
FULL_SIGNOFF_CORES := 12
FULL_JOBS := 4
FULL_LOGS := build/signoff_run
FULL_PART_RUN := build/signoff/sos_part
FULL_TOP_RUN := build/signoff/sos_top

.PHONY: signoff layouts signoff-part signoff-top floorplan-rules-part floorplan-rules-top

layouts: route-part abstract-part route-top

# $(call signoff_level,LEVEL,RUN)
define signoff_level
	@mkdir -p $(2)
	$(SIGNOFF) run signoff/$(1).toml --record -j $(FULL_SIGNOFF_CORES) --out $(2) 2>&1 | tee $(FULL_LOGS)/$(1).verdict
	grep -q '^SIGNOFF PASS' $(FULL_LOGS)/$(1).verdict
endef

signoff-part:
	@mkdir -p $(FULL_LOGS)
	$(call signoff_level,sos_part,$(FULL_PART_RUN))

signoff-top:
	@mkdir -p $(FULL_LOGS)
	$(call signoff_level,sos_top,$(FULL_TOP_RUN))

# The checks run side by side, so they name no stamped prerequisite, whose stamps would race.
floorplan-rules-part:
	$(call floorplan_check,part,$(PART)/5_scan_stitch.def,$(FULL_LOGS)/floorplan_part.log)

floorplan-rules-top:
	$(call floorplan_check,top,$(TOP)/6_detail_place.def,$(FULL_LOGS)/floorplan_top.log,$(TOP_VIEWS))

# The failure cases that need a routed layout run here too, since CI builds none.
FULL_CHECKS := scan-shift-part scan-shift-top reset-state-rtl reset-state-part reset-state-top clock-gates-rtl clock-gates-bad \
	flat-timing em-part em-top clock-trunks-part clock-trunks-top idle-power \
	floorplan-rules-part floorplan-rules-top antenna-top power-integrity-part power-integrity-top \
	reset-trees-part reset-trees-top parasitics-part parasitics-top views \
	equivalence-final-part equivalence-final-top spare-cells-part spare-cells-top \
	reset-trees-bad parasitics-bad flat-timing-bad equivalence-final-bad spare-cells-bad base-layers-bad eco-bad

signoff:
	@rm -rf $(FULL_LOGS) && mkdir -p $(FULL_LOGS)
	@echo "full sign-off at commit $$(git rev-parse HEAD)$$(git diff --quiet HEAD || echo ' (with changes)'), $(FULL_THREADS) threads"
	THREADS=$(FULL_THREADS) STEP_JOBS=$(FULL_JOBS) STEP_LOGS=$(FULL_LOGS) \
	FLAT_PARASITICS="FLAT_TOP_PARASITICS=$(FULL_TOP_RUN)/parasitics FLAT_PART_PARASITICS=$(FULL_PART_RUN)/parasitics" \
	POWER_PARASITICS="POWER_TOP_PARASITICS=$(FULL_TOP_RUN)/parasitics POWER_PART_PARASITICS=$(FULL_PART_RUN)/parasitics" \
	VIEW_PART_PARASITICS=$(FULL_PART_RUN)/parasitics VIEW_TOP_PARASITICS=$(FULL_TOP_RUN)/parasitics \
	bash scripts/run_ci.sh layouts :: signoff-part :: signoff-top :: $(FULL_CHECKS)
