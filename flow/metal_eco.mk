# Metal-only ECOs of both levels
# A change file goes onto a level's final database as it stands. The stage
# never runs the flow, so a level without its final database fails here and
# make route-part or route-top builds it. Nothing is written under build/flow.
ECO := build/eco
ECO_CHANGE ?=

# $(call eco_need,FILES)
define eco_need
	@for file in $(1); do \
		test -s $$file || { echo "FAIL eco: no file $$file"; exit 1; }; \
	done
endef

# $(call level_eco,NAME,LEVEL,FINAL_DIR,SDC,MAKE_TARGET,ENVIRONMENT)
define level_eco
$(ECO)/$(1)/eco.key: FORCE
	@test -n "$$(ECO_CHANGE)" || { echo "FAIL eco: name the change file, as in make $(5) ECO_CHANGE=eco/NAME.eco"; exit 1; }
	$$(call eco_need,$$(ECO_CHANGE) $(3)/$(1).odb $(3)/$(1).def)
	$$(call stamp,$$@,$(3)/$(1).odb $$(ECO_CHANGE) flow/metal_eco.tcl flow/load.tcl flow/$(2)_settings.tcl $(4),$$(STAGE_VARIABLES) $$(ECO_CHANGE))

$(ECO)/$(1)/$(1).odb: $(ECO)/$(1)/eco.key
	$$(call layout,$(2),flow/metal_eco.tcl,$(3)/$(1).odb,$(ECO)/$(1)/$(1),FLOW_SDC=$(4) ECO_CHANGE=$$(ECO_CHANGE) $(6))

# Setup and hold before and after, on the flow's extraction
$(ECO)/$(1)/timing_before.txt: $(ECO)/$(1)/eco.key flow/eco_timing.tcl
	$$(call layout,$(2),flow/eco_timing.tcl,$(3)/$(1).odb,$(ECO)/$(1)/timing_before,FLOW_SDC=$(4) ECO_CHANGE=$$(ECO_CHANGE) $(6))
	grep '^TIMING eco' $(ECO)/$(1)/timing_before.log > $$@

$(ECO)/$(1)/timing_after.txt: $(ECO)/$(1)/$(1).odb flow/eco_timing.tcl
	$$(call layout,$(2),flow/eco_timing.tcl,$(ECO)/$(1)/$(1).odb,$(ECO)/$(1)/timing_after,FLOW_SDC=$(4) ECO_CHANGE=$$(ECO_CHANGE) $(6))
	grep '^TIMING eco' $(ECO)/$(1)/timing_after.log > $$@
endef

$(eval $(call level_eco,sos_part,part,$(PART),$(PART_SDC),eco-part,))
$(eval $(call level_eco,sos_top,top,$(TOP),$(TOP_SDC),eco-top,$(TOP_CORNER_VIEWS)))

# The top's GDS takes the released partition's
$(ECO)/sos_part/sos_part.gds: $(ECO)/sos_part/sos_part.odb flow/stream.py
	$(call stream,$(ECO)/sos_part/sos_part.def,$@,$(PART_MACROS))

$(ECO)/sos_top/sos_top.gds: $(ECO)/sos_top/sos_top.odb flow/stream.py
	$(call eco_need,$(PART)/sos_part.lef $(PART)/sos_part.gds)
	$(call stream_blocks,$(ECO)/sos_top/sos_top.def,$@,$(TOP_MACROS),$(PART)/sos_part.lef:$(PART)/sos_part.gds)

.PHONY: eco-part eco-top eco-bad
eco-part: $(ECO)/sos_part/sos_part.gds $(ECO)/sos_part/timing_before.txt $(ECO)/sos_part/timing_after.txt
eco-top: $(ECO)/sos_top/sos_top.gds $(ECO)/sos_top/timing_before.txt $(ECO)/sos_top/timing_after.txt

# Change files that the stage must refuse, on the released partition
# $(call eco_bad,RUN,SCRIPT,CASE,MESSAGE)
define eco_bad
	! $(call layout,part,$(2),$(PART)/sos_part.odb,$(ECO)/bad/$(1),FLOW_SDC=$(PART_SDC) ECO_CHANGE=tests/cases/eco_bad_$(3).eco)
	grep -qF '$(4)' $(ECO)/bad/$(1).log
endef

eco-bad: tests/cases/eco_bad_function.eco tests/cases/eco_bad_gate_pin.eco tests/cases/eco_bad_driver.eco \
		tests/cases/eco_bad_connect_pin.eco
	$(call eco_need,$(PART)/sos_part.odb)
	@rm -rf $(ECO)/bad && mkdir -p $(ECO)/bad
	$(call eco_bad,function,flow/metal_eco.tcl,function,ECO FAIL tests/cases/eco_bad_function.eco:2: no free spare of function nand3)
	$(call eco_bad,gate_pin,flow/metal_eco.tcl,gate_pin,has no input pin B)
	$(call eco_bad,driver,flow/metal_eco.tcl,driver,ECO FAIL tests/cases/eco_bad_driver.eco:2: output net lag_valid has a driver already)
	$(call eco_bad,connect_pin,flow/metal_eco.tcl,connect_pin,ECO FAIL tests/cases/eco_bad_connect_pin.eco:2: u_history.taps[9]$$_DFF_P_ has no input pin DX)
	$(call eco_bad,timing_pin,flow/eco_timing.tcl,connect_pin,ECO timing: no pin u_history.taps[9]$$_DFF_P_/DX)
	@echo "the ECO stage refused an unknown function, a gate's and a connection's missing pin and a driven output net, and its timing report the missing pin"

# Checks of an ECO's layout
# The base layers against the level's released GDS, and the spare cells
# against the floorplan's map with the ECO's used spares let through. The
# lengths of the nets routed again close the report.
# $(call eco_layout_checks,NAME,LEVEL,EXTRA_ENVIRONMENT)
define eco_layout_checks
	$(call eco_need,$(ECO)/$(1)/$(1).gds $(ECO)/$(1)/$(1).def $(ECO)/$(1)/spares_used.txt $(ECO)/$(1)/nets_routed.txt \
		$(BUILD)/$(1)/$(1).gds $(BUILD)/$(1)/spare_cells.csv)
	$(call base_layers,$(BUILD)/$(1)/$(1).gds,$(ECO)/$(1)/$(1).gds,$(ECO)/$(1)/base_layers.log)
	$(call spare_cells,$(2),$(ECO)/$(1)/$(1).def,$(BUILD)/$(1)/spare_cells.csv,$(ECO)/$(1)/spares_used.txt,$(ECO)/$(1)/spare_cells.log,$(3))
	python3 scripts/net_lengths.py --def before=$(BUILD)/$(1)/$(1).def --def after=$(ECO)/$(1)/$(1).def \
		--nets-file $(ECO)/$(1)/nets_routed.txt | tee $(ECO)/$(1)/net_lengths.txt
endef

# Equivalence of an ECO's netlist with the RTL, through the level's stitched netlist as for the released one
.PHONY: eco-equivalence-part eco-equivalence-top
eco-equivalence-part:
	$(call equivalence_final,sos_part,$(PART_RTL),$(PART)/5_scan_stitch.v,$(ECO)/sos_part/sos_part.v,$(PART)/synth/stages,$(ECO)/sos_part/equivalence,$(PART_EQUIVALENCE_LIBS))

eco-equivalence-top:
	$(call equivalence_final,sos_top,$(TOP_RTL),$(TOP)/5_scan_stitch.v,$(ECO)/sos_top/sos_top.v,$(TOP)/synth/stages,$(ECO)/sos_top/equivalence,$(TOP_EQUIVALENCE_LIBS))

# Sign-off of an ECO's layout, in its own folder. Only SIGNOFF PASS passes.
# The rehearsal records the ECO configurations' figures in runs/signoff.csv,
# and the record check then holds a later ECO of the same layout to them.
ECO_SIGNOFF_CORES := 4
ECO_SIGNOFF_OPTIONS ?=

# $(call eco_signoff,NAME)
define eco_signoff
	$(call eco_need,$(ECO)/$(1)/$(1).def $(ECO)/$(1)/$(1).gds)
	$(SIGNOFF) run signoff/$(1)_eco.toml -D layout_def=$(ECO)/$(1)/$(1).def -D layout_gds=$(ECO)/$(1)/$(1).gds \
		-j $(ECO_SIGNOFF_CORES) $(ECO_SIGNOFF_OPTIONS) --out $(ECO)/$(1)/signoff 2>&1 | tee $(ECO)/$(1)/signoff.verdict
	grep -q '^SIGNOFF PASS' $(ECO)/$(1)/signoff.verdict
endef

.PHONY: eco-checks-part eco-checks-top eco-signoff-part eco-signoff-top
eco-checks-part:
	$(call eco_layout_checks,sos_part,part)

eco-checks-top:
	$(call eco_layout_checks,sos_top,top,PART_LEF=$(PART)/sos_part.lef)

eco-signoff-part:
	$(call eco_signoff,sos_part)

# The top's levels check reads the released partition's own run in build/signoff/sos_part.
eco-signoff-top:
	$(call eco_need,build/signoff/sos_part/report.json)
	$(call eco_signoff,sos_top)

# Rehearsal
# A change that keeps the function, from each level's final database through
# the stage and every check of a metal-only ECO. It runs outside CI and
# leaves build/flow as it is.
.PHONY: eco-rehearsal eco-rehearsal-part eco-rehearsal-top
eco-rehearsal-part:
	$(MAKE) eco-part ECO_CHANGE=eco/rehearsal_part.eco
	$(MAKE) eco-equivalence-part
	$(MAKE) eco-checks-part
	$(MAKE) eco-signoff-part ECO_SIGNOFF_OPTIONS=--record

eco-rehearsal-top:
	$(MAKE) eco-top ECO_CHANGE=eco/rehearsal_top.eco
	$(MAKE) eco-equivalence-top
	$(MAKE) eco-checks-top
	$(MAKE) eco-signoff-top ECO_SIGNOFF_OPTIONS=--record

eco-rehearsal:
	$(MAKE) eco-rehearsal-part
	$(MAKE) eco-rehearsal-top
