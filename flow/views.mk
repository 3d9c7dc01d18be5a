# Hand-off views of both levels
# The views are made from the final databases as they stand and never run
# the flow: a level without its final database fails here, and make
# route-part or route-top builds it. A view is made again when the
# database, its scripts or the commit changes.
VIEWS := build/views
VIEWS_WORK := $(VIEWS)/work

# A view is stamped dirty only when a design file differs from the commit.
# Run records and documents do not count, because make signoff records its
# figures in runs/signoff.csv before it makes the views.
VIEW_SOURCES := rtl sdc flow scripts tools designs Makefile ':(glob)**/*.mk' 'signoff/*.toml'
VIEW_CHANGES := $(shell git status --porcelain -- $(VIEW_SOURCES) 2>/dev/null)
VIEWS_COMMIT := $(or $(shell git rev-parse HEAD 2>/dev/null),no commit)$(if $(VIEW_CHANGES),$(space)dirty)
VIEW_CORNERS := slow typ fast
VIEW_MODES := func shift

signoff_corner_slow := slow_1p08V_125C
signoff_corner_typ := typ_1p20V_25C
signoff_corner_fast := fast_1p32V_m40C

# Sign-off's parasitics folder of each level. make signoff passes the folders
# of its own sign-off runs, which hold the same extraction of the same layout.
# Left empty, the views run the extraction themselves.
VIEW_PART_PARASITICS ?=
VIEW_TOP_PARASITICS ?=

# $(call final_database,FILES,MAKE_TARGET)
define final_database
	@for file in $(1); do \
		test -s $$file || { echo "FAIL views: no final database $$file (make $(2) builds it)"; exit 1; }; \
	done
endef

# $(call view_header,COMMENT,FILE,VIEW), with COMMENT as the line's opening and closing marks
define view_header
	{ echo "$(strip $(firstword $(1)) $(3), made from commit $(VIEWS_COMMIT) $(word 2,$(1)))"; cat $(2); } > $@
endef

# $(call reused_parasitics,FILES)
define reused_parasitics
	@for file in $(1); do \
		test -s $$file || { echo "FAIL views: no sign-off parasitics $$file"; exit 1; }; \
	done
endef

# $(call level_views,NAME,LEVEL,FINAL_DIR,SDC,MAKE_TARGET,EXTRA_FILES,SIGNOFF_OPTIONS,PARASITICS_DIR)
define level_views
$(1)_parasitics := $(or $(8),$(VIEWS_WORK)/$(1)/signoff/parasitics)
$(1)_extraction := $(if $(8),$(VIEWS_WORK)/$(1)/views.key,$(VIEWS_WORK)/$(1)/signoff/report.json)
$(1)_spef := $$(foreach corner,$(VIEW_CORNERS),$$($(1)_parasitics)/$$(signoff_corner_$$(corner)).spef)

# A reused extraction goes into the stamp, so a new sign-off run makes the views again.
$(VIEWS_WORK)/$(1)/views.key: FORCE $(6)
	$(if $(8),$$(call reused_parasitics,$$($(1)_spef)))
	$$(call final_database,$(3)/$(1).odb $(3)/$(1).def,$(5))
	$$(call stamp,$$@,$(3)/$(1).odb $(3)/$(1).def flow/views.tcl flow/load.tcl flow/$(2)_settings.tcl $(4) \
		flow/views_sdc.tcl flow/sdc_record.tcl scripts/check_views_sdc.tcl signoff/$(1).toml $(6) \
		$(if $(8),$$($(1)_spef)),$$(VIEWS_COMMIT) $$(TOOL_VERSIONS))

# Sign-off's own extraction of the final layout
$(VIEWS_WORK)/$(1)/signoff/report.json: $(VIEWS_WORK)/$(1)/views.key
	$$(SIGNOFF) run signoff/$(1).toml --only parasitics $(7) --out $(VIEWS_WORK)/$(1)/signoff
	test -s $$@

$(VIEWS)/$(1)/$(1)_%.spef: $$($(1)_extraction)
	@mkdir -p $$(dir $$@)
	$$(call view_header,//,$$($(1)_parasitics)/$$(signoff_corner_$$*).spef,$(1) parasitics at the $$* corner)

# Timing model of each corner, the slow session with the abstract and netlists
$(VIEWS_WORK)/$(1)/$(1)_slow.lib $(VIEWS_WORK)/$(1)/$(1).lef $(VIEWS_WORK)/$(1)/$(1).v $(VIEWS_WORK)/$(1)/$(1)_supply.v &: \
		$$($(1)_extraction) $(6)
	$$(call layout,$(2),flow/views.tcl,$(3)/$(1).odb,$(VIEWS_WORK)/$(1)/slow,FLOW_SDC=$(4) FLOW_CORNER=slow \
		VIEW_PARASITICS=$$($(1)_parasitics)/$(signoff_corner_slow).spef \
		VIEW_LIB=$(VIEWS_WORK)/$(1)/$(1)_slow.lib VIEW_LATENCY=$(VIEWS_WORK)/$(1)/latency_slow.txt \
		VIEW_LEF=$(VIEWS_WORK)/$(1)/$(1).lef VIEW_NETLIST=$(VIEWS_WORK)/$(1)/$(1).v \
		VIEW_SUPPLY_NETLIST=$(VIEWS_WORK)/$(1)/$(1)_supply.v $(call view_libraries,$(1),slow))

$(VIEWS_WORK)/$(1)/$(1)_typ.lib $(VIEWS_WORK)/$(1)/$(1)_fast.lib: $(VIEWS_WORK)/$(1)/$(1)_%.lib: \
		$$($(1)_extraction) $(6)
	$$(call layout,$(2),flow/views.tcl,$(3)/$(1).odb,$(VIEWS_WORK)/$(1)/$$*,FLOW_SDC=$(4) FLOW_CORNER=$$* \
		VIEW_PARASITICS=$$($(1)_parasitics)/$$(signoff_corner_$$*).spef \
		VIEW_LIB=$$@ VIEW_LATENCY=$(VIEWS_WORK)/$(1)/latency_$$*.txt $$(call view_libraries,$(1),$$*))

$(VIEWS)/$(1)/$(1)_%.lib: $(VIEWS_WORK)/$(1)/$(1)_%.lib
	@mkdir -p $$(dir $$@)
	$$(call view_header,/* */,$$<,$(1) timing model at the $$* corner)

$(VIEWS)/$(1)/$(1).lef: $(VIEWS_WORK)/$(1)/$(1).lef
	@mkdir -p $$(dir $$@)
	$$(call view_header,#,$$<,$(1) abstract)

$(VIEWS)/$(1)/$(1).v: $(VIEWS_WORK)/$(1)/$(1).v
	@mkdir -p $$(dir $$@)
	$$(call view_header,//,$$<,$(1) final netlist)

$(VIEWS)/$(1)/$(1)_supply.v: $(VIEWS_WORK)/$(1)/$(1)_supply.v
	@mkdir -p $$(dir $$@)
	$$(call view_header,//,$$<,$(1) final netlist with supply pins)

# Boundary constraints of each mode, held to the level's own
$(VIEWS)/$(1)/$(1)_%.sdc: $(VIEWS)/$(1)/$(1).lef $(VIEWS_WORK)/$(1)/$(1)_slow.lib $(VIEWS_WORK)/$(1)/$(1)_fast.lib
	tclsh flow/views_sdc.tcl $(1) $(4) $$* $(VIEWS_WORK)/$(1)/latency_slow.txt $(VIEWS_WORK)/$(1)/latency_fast.txt \
		"$$(VIEWS_COMMIT)" $$@.new
	tclsh scripts/check_views_sdc.tcl $$< $(4) $$@.new $$* $(VIEWS_WORK)/$(1)/latency_slow.txt \
		$(VIEWS_WORK)/$(1)/latency_fast.txt | tee $(VIEWS_WORK)/$(1)/check_$$*.log
	mv $$@.new $$@

VIEW_FILES_$(1) := $(VIEWS)/$(1)/$(1).gds $(VIEWS)/$(1)/$(1).lef $(VIEWS)/$(1)/$(1).v $(VIEWS)/$(1)/$(1)_supply.v \
	$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(1)/$(1)_$(corner).lib $(VIEWS)/$(1)/$(1)_$(corner).spef) \
	$(foreach mode,$(VIEW_MODES),$(VIEWS)/$(1)/$(1)_$(mode).sdc)
endef

# The top is timed and streamed with the partition's own views.
view_libraries = $(if $(filter sos_top,$(1)),PART_LEF=$(VIEWS)/sos_part/sos_part.lef PART_LIB=$(VIEWS)/sos_part/sos_part_$(2).lib)
PART_VIEW_FILES := $(VIEWS)/sos_part/sos_part.lef $(VIEWS)/sos_part/sos_part.gds \
	$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/sos_part/sos_part_$(corner).lib)

$(eval $(call level_views,sos_part,part,$(PART),$(PART_SDC),route-part,,,$(VIEW_PART_PARASITICS)))
$(eval $(call level_views,sos_top,top,$(TOP_FINAL),$(TOP_SDC),route-top,$(PART_VIEW_FILES),-D layout_def=$(TOP_FINAL)/sos_top.def,$(VIEW_TOP_PARASITICS)))

$(VIEWS)/sos_part/sos_part.gds: $(VIEWS_WORK)/sos_part/views.key
	@mkdir -p $(dir $@) $(VIEWS_WORK)/sos_part
	$(call stream,$(PART)/sos_part.def,$(VIEWS_WORK)/sos_part/sos_part.gds,$(PART_MACROS))
	mv $(VIEWS_WORK)/sos_part/sos_part.gds $@

$(VIEWS)/sos_top/sos_top.gds: $(VIEWS_WORK)/sos_top/views.key $(VIEWS)/sos_part/sos_part.lef $(VIEWS)/sos_part/sos_part.gds
	@mkdir -p $(dir $@) $(VIEWS_WORK)/sos_top
	$(call stream_blocks,$(TOP_FINAL)/sos_top.def,$(VIEWS_WORK)/sos_top/sos_top.gds,$(TOP_MACROS),$(VIEWS)/sos_part/sos_part.lef:$(VIEWS)/sos_part/sos_part.gds)
	mv $(VIEWS_WORK)/sos_top/sos_top.gds $@

.PHONY: views
views: $(VIEW_FILES_sos_part) $(VIEW_FILES_sos_top)
	@cd $(VIEWS) && ls -l $(patsubst $(VIEWS)/%,%,$^)

# A parasitics folder without its SPEF, which the views must refuse
VIEWS_MISSING_PARASITICS := $(VIEWS_WORK)/missing_parasitics
.PHONY: views-parasitics-bad
views-parasitics-bad:
	@mkdir -p $(VIEWS_WORK)
	! $(MAKE) --no-print-directory $(VIEWS_WORK)/sos_part/views.key VIEW_PART_PARASITICS=$(VIEWS_MISSING_PARASITICS) \
		> $(VIEWS_WORK)/parasitics_bad.log 2>&1
	grep -q '^FAIL views: no sign-off parasitics $(VIEWS_MISSING_PARASITICS)/slow_1p08V_125C.spef' $(VIEWS_WORK)/parasitics_bad.log
	@echo "the views refused a parasitics folder without its SPEF"
