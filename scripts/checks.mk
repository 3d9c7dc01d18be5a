# The project's own sign-off checks, beside the sign-off command's
CHECKS := build/checks
PDK_ROOT ?= /opt/pdk
KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
KIT_MODELS := $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v \
	$(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v
KIT_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	$(PLATFORM_DIR)/lef/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef $(PLATFORM_DIR)/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef

# Netlists and layouts
# Each check takes a level's final netlist once it exists and the placed one until then, and says which.
CHECK_PART_NETLIST ?= $(firstword $(wildcard $(PART)/sos_part.v) $(PART)/6_detail_place.v)
CHECK_TOP_NETLIST ?= $(firstword $(wildcard $(TOP_FINAL)/sos_top.v) $(TOP)/6_detail_place.v)
SCAN_PART_NETLIST ?= $(firstword $(wildcard $(PART)/sos_part.v) $(PART)/5_scan_stitch.v)
CHECK_PART_DEF ?= $(PART)/sos_part.def
CHECK_TOP_DEF ?= $(TOP_FINAL)/sos_top.def
SIGNOFF_PART_RUN ?= build/signoff/sos_part
SIGNOFF_TOP_RUN ?= build/signoff/sos_top
ALL_RTL := $(COMMON_RTL) $(sort $(wildcard rtl/part/*.sv)) $(sort $(wildcard rtl/top/*.sv))
TOP_ONLY_RTL := $(COMMON_RTL) $(sort $(wildcard rtl/top/*.sv))

# $(call require,CHECK,FILES)
define require
	@for file in $(2); do test -r $$file || { echo "FAIL $(1): cannot read $$file"; exit 1; }; done
endef

.PHONY: checks checks-bad checks-ci
.PHONY: scan-shift-part scan-shift-top scan-shift-bad
.PHONY: reset-state-rtl reset-state-part reset-state-top reset-state-bad reset-state-chain-end-bad
.PHONY: idle-power idle-power-bad em-part em-top em-bad
.PHONY: clock-trunks-part clock-trunks-top clock-trunks-bad flat-timing flat-timing-bad
.PHONY: antenna-top antenna-bad views-sdc-bad parasitics-part parasitics-top parasitics-bad
.PHONY: reset-trees-part reset-trees-top reset-trees-bad
.PHONY: base-layers base-layers-bad spare-cells-part spare-cells-top spare-cells-bad

checks: scan-shift-part scan-shift-top reset-state-rtl reset-state-part reset-state-top clock-gates-rtl idle-power \
	em-part em-top clock-trunks-part clock-trunks-top reset-trees-part reset-trees-top flat-timing antenna-top \
	parasitics-part parasitics-top
checks-bad: scan-shift-bad reset-state-bad reset-state-chain-end-bad idle-power-bad em-bad clock-trunks-bad reset-trees-bad \
	flat-timing-bad antenna-bad power-integrity-bad views-sdc-bad parasitics-bad views-parasitics-bad \
	base-layers-bad spare-cells-bad clock-gates-bad

# Scan shift
# $(call scan_chains,NAME,TOP_MODULE,NETLISTS)
define scan_chains
	@mkdir -p $(CHECKS)/$(1)
	@echo "scan shift of $(2) on $(3)"
	python3 scripts/scan_chains.py --top $(2) --plusargs $(CHECKS)/$(1)/lengths.f $(3)
endef

# $(call scan_shift,NAME,NETLISTS,DEFINES)
define scan_shift
	$(call simulate,scan_shift_tb,$(KIT_MODELS) $(2) scripts/scan_shift_tb.sv,FUNCTIONAL $(3),-f $(CHECKS)/$(1)/lengths.f,$(CHECKS)/$(1)/sim.log)
endef

scan-shift-part:
	$(call scan_chains,scan_part,sos_part,$(SCAN_PART_NETLIST))
	$(call scan_shift,scan_part,$(SCAN_PART_NETLIST))

scan-shift-top:
	$(call scan_chains,scan_top,sos_top,$(CHECK_TOP_NETLIST) $(CHECK_PART_NETLIST))
	$(call scan_shift,scan_top,$(CHECK_TOP_NETLIST) $(CHECK_PART_NETLIST),SCAN_TOP)

# One flop of a copy of the stitched partition loses its scan enable, which the structure keeps
# but the shift must not survive.
scan-shift-bad: tests/cases/checks_scan_enable_cut.sed
	@mkdir -p $(CHECKS)/scan_bad
	sed -f $< $(SCAN_PART_NETLIST) > $(CHECKS)/scan_bad/sos_part.v
	! cmp -s $(SCAN_PART_NETLIST) $(CHECKS)/scan_bad/sos_part.v
	$(call scan_chains,scan_bad,sos_part,$(CHECKS)/scan_bad/sos_part.v)
	! $(call scan_shift,scan_bad,$(CHECKS)/scan_bad/sos_part.v)
	grep -q '^FAIL scan_chain_' $(CHECKS)/scan_bad/sim.log
	@echo "the shift caught the flop without scan enable"

# Four-state reset
# $(call reset_state,NAME,FILES)
define reset_state
	$(call simulate,reset_state_tb,$(KIT_MODELS) $(2) scripts/reset_state_tb.sv,FUNCTIONAL,-I rtl/common,$(CHECKS)/$(1)/sim.log)
endef

reset-state-rtl:
	@mkdir -p $(CHECKS)/reset_rtl
	$(call reset_state,reset_rtl,$(ALL_RTL))

reset-state-part:
	$(call require,reset_state,$(CHECK_PART_NETLIST))
	@mkdir -p $(CHECKS)/reset_part
	@echo "partition netlist $(CHECK_PART_NETLIST) inside the top's RTL"
	$(call reset_state,reset_part,$(TOP_ONLY_RTL) $(CHECK_PART_NETLIST))

reset-state-top:
	$(call require,reset_state,$(CHECK_TOP_NETLIST) $(CHECK_PART_NETLIST))
	@mkdir -p $(CHECKS)/reset_top
	@echo "top netlist $(CHECK_TOP_NETLIST) with partition netlist $(CHECK_PART_NETLIST)"
	$(call reset_state,reset_top,$(CHECK_TOP_NETLIST) $(CHECK_PART_NETLIST))

# A copy of the RTL whose result stream keeps res_valid out of its reset
reset-state-bad: tests/cases/checks_reset_removed.sed
	@rm -rf $(CHECKS)/reset_bad && mkdir -p $(CHECKS)/reset_bad/rtl
	cp $(ALL_RTL) $(CHECKS)/reset_bad/rtl/
	sed -i -f $< $(CHECKS)/reset_bad/rtl/top_results.sv
	! cmp -s rtl/top/top_results.sv $(CHECKS)/reset_bad/rtl/top_results.sv
	! $(call reset_state,reset_bad,$(addprefix $(CHECKS)/reset_bad/rtl/,$(notdir $(ALL_RTL))))
	grep -q '^FAIL res_valid:' $(CHECKS)/reset_bad/sim.log
	@echo "the four-state run caught res_valid without its reset"

# A copy of the stitched partition whose chains end one flop early, where the cut left them on flops
# without reset. Repair later puts buffers in front of the scan_out buffers, so the copy is taken
# before it.
STITCHED_PART_NETLIST ?= $(PART)/5_scan_stitch.v
reset-state-chain-end-bad: tests/cases/checks_chain_end_early.awk
	$(call require,reset_state,$(STITCHED_PART_NETLIST))
	@mkdir -p $(CHECKS)/reset_chain_end_bad
	awk -f $< $(STITCHED_PART_NETLIST) $(STITCHED_PART_NETLIST) > $(CHECKS)/reset_chain_end_bad/sos_part.v
	! cmp -s $(STITCHED_PART_NETLIST) $(CHECKS)/reset_chain_end_bad/sos_part.v
	! $(call reset_state,reset_chain_end_bad,$(TOP_ONLY_RTL) $(CHECKS)/reset_chain_end_bad/sos_part.v)
	grep -q '^FAIL u_part0\.scan_out\[' $(CHECKS)/reset_chain_end_bad/sim.log
	@echo "the four-state run caught the chains that end on flops without reset"

# Clock gates
# The bench with an assertion file bound into every partition. The
# sign-off command refuses a bench with a bind, so the assertions run here.
.PHONY: clock-gates-rtl clock-gates-bad
CLOCK_GATES := $(CHECKS)/clock_gates
BOUND_BENCH := tb/sos_tb_pkg.sv tb/sos_ring_host.sv tb/sos_tb.sv

CLOCK_GATE_RUNS := workload core_reset
bound_bench_files = $(KIT_MODELS) $(TOP_RTL) $(filter-out $(COMMON_RTL),$(1)) $(BOUND_BENCH) $(2)

# $(call bound_bench_run,FOLDER,PARTITION_RTL,ASSERTIONS,RUN[,MESSAGE]): a passing run, or with
# MESSAGE a run that must fail on it
define bound_bench_run
	$(call simulate_bench_expect,sos_tb,$(call bound_bench_files,$(2),$(3)),FUNCTIONAL,+test=$(4),$(1)/$(4).log,$(5))

endef

# $(call clock_gate_run,FOLDER,PARTITION_RTL,RUN[,MESSAGE]) with the clock gate assertions
clock_gate_run = $(call bound_bench_run,$(1),$(2),tb/sos_clock_checks.sv,$(3),$(4))

clock-gates-rtl:
	@mkdir -p $(CLOCK_GATES)/rtl
	$(foreach run,$(CLOCK_GATE_RUNS),$(call clock_gate_run,$(CLOCK_GATES)/rtl,$(PART_RTL),$(run)))

# $(call clock_gate_mutant,NAME,SED_EXPRESSION,MESSAGE)
define clock_gate_mutant
	@rm -rf $(CLOCK_GATES)/$(1) && mkdir -p $(CLOCK_GATES)/$(1)
	sed -e $(2) rtl/part/sos_part.sv > $(CLOCK_GATES)/$(1)/sos_part.sv
	! cmp -s rtl/part/sos_part.sv $(CLOCK_GATES)/$(1)/sos_part.sv
	$(foreach run,$(CLOCK_GATE_RUNS),$(call clock_gate_run,$(CLOCK_GATES)/$(1),$(patsubst rtl/part/sos_part.sv,$(CLOCK_GATES)/$(1)/sos_part.sv,$(PART_RTL)),$(run),$(3)))
endef

# Copies of the partition with the lanes' gate always open and with the bank's gate closed in reset,
# the two mutants that survived the sign-off command's draws, and with the history groups' gates
# open in every pass, which changes no result
clock-gates-bad:
	$(call clock_gate_mutant,lanes_open,"s/(lane_enable || core_in_reset)/(1'b1)/",lanes' gated clock ran with no multiply step in stages 4 to 6 and no reset)
	$(call clock_gate_mutant,bank_reset_lost,"s/(copy || core_in_reset)/(copy || 1'b0)/",bank's gated clock stopped at a copy or in reset)
	$(call clock_gate_mutant,history_open,"s/(shift \&\& shift_groups\[g\])/(shift)/",history group [02]'s gated clock ran with no row due for it and no reset)
	@echo "the clock gate assertions caught the open lanes' gate, the bank's gate closed in reset and the history groups' gates open in every pass"

# Idle power
# The bench runs twice on the netlists for each window: whole, for its verdict and the window's
# FIGURE lines, then again up to the window's end while the simulator counts toggles in it.
# Every step reads copies of the netlists, since a layout run may write them meanwhile.
POWER := $(CHECKS)/power
POWER_CORNER ?= slow_1p08V_125C
POWER_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(POWER_CORNER).lib \
	$(PLATFORM_DIR)/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_$(POWER_CORNER).lib \
	$(PLATFORM_DIR)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_$(POWER_CORNER).lib
POWER_NETLISTS := $(POWER)/sos_top.v $(POWER)/sos_part.v
POWER_BENCH := rtl/common/sos_pkg.sv $(POWER_NETLISTS) tb/sos_tb_pkg.sv tb/sos_ring_host.sv tb/sos_tb.sv
# The top's and the partition's sign-off parasitics, once routed: POWER_TOP_PARASITICS=DIR POWER_PART_PARASITICS=DIR
POWER_PARASITICS ?=

$(POWER)/sos_top.v: $(CHECK_TOP_NETLIST)
	@mkdir -p $(POWER)
	@echo "top netlist $<"
	cp $< $@

$(POWER)/sos_part.v: $(CHECK_PART_NETLIST)
	@mkdir -p $(POWER)
	@echo "partition netlist $<"
	cp $< $@

$(POWER)/%_run.log: $(POWER_NETLISTS) tb/sos_tb.sv
	$(call simulate,sos_tb,$(KIT_MODELS) $(POWER_BENCH),FUNCTIONAL,+test=$*,$@.new)
	grep -q '^BENCH PASS' $@.new
	mv $@.new $@

# $(call power_window,RUN,START_FIGURE,END_FIGURE)
define power_window
	start=$$(awk '$$1 == "FIGURE" && $$2 == "$(2)" {print $$3}' $<); \
	end=$$(awk '$$1 == "FIGURE" && $$2 == "$(3)" {print $$3}' $<); \
	if [ -z "$$start" ] || [ -z "$$end" ]; then echo "FAIL idle_power: no FIGURE $(2) and $(3) in $<"; exit 1; fi; \
	echo "activity of the $(1) run from $$start to $$end ns"; \
	$(call simulate_activity,sos_tb,$(KIT_MODELS) $(POWER_BENCH),FUNCTIONAL,+test=$(1),sos_tb.dut,$$((start * 1000)),$$((end * 1000)),$(POWER)/$(1).saif,$(POWER)/$(1)_activity.log)
	python3 scripts/saif_pins.py --top sos_top --scope sos_tb/dut $(addprefix --liberty ,$(POWER_LIBS)) \
		--saif $(POWER)/$(1).saif --out $@ $(POWER_NETLISTS)
endef

$(POWER)/idle_pins.saif: $(POWER)/idle_run.log scripts/saif_pins.py
	$(call power_window,idle,idle_start_ns,idle_end_ns)

$(POWER)/workload_pins.saif: $(POWER)/workload_run.log scripts/saif_pins.py
	$(call power_window,workload,peak_start_ns,peak_end_ns)

# The static timer reads one partition netlist under four instance paths, with parasitics, which the
# layout tools' own reader of a hierarchy does not.
STA ?= sta

# $(call power,IDLE_SAIF,PEAK_SAIF,TOP_NETLIST,PART_NETLIST,SDC,LOG)
define power
	PLATFORM_DIR=$(PLATFORM_DIR) POWER_CORNER=$(POWER_CORNER) POWER_SCOPE=sos_tb/dut POWER_SDC=$(5) \
	POWER_TOP_NETLIST=$(3) POWER_PART_NETLIST=$(4) POWER_IDLE_SAIF=$(1) POWER_PEAK_SAIF=$(2) $(POWER_PARASITICS) \
	$(STA) -no_splash -threads $(CHECK_THREADS) -exit scripts/idle_power.tcl 2>&1 | tee $(6)
endef

idle-power: $(POWER)/idle_pins.saif $(POWER)/workload_pins.saif
	$(call power,$(POWER)/idle_pins.saif,$(POWER)/workload_pins.saif,$(POWER)/sos_top.v,$(POWER)/sos_part.v,$(TOP_SDC),$(POWER)/power.log)

# A two-register stand-in whose idle activity is as busy as its full load
POWER_BAD_CASES := tests/cases/checks_power_top.v tests/cases/checks_power_part.v tests/cases/checks_power.sdc \
	tests/cases/checks_power_idle.saif tests/cases/checks_power_peak.saif
idle-power-bad: $(POWER_BAD_CASES)
	@mkdir -p $(CHECKS)/power_bad
	for window in idle peak; do \
		python3 scripts/saif_pins.py --top sos_top --scope sos_tb/dut $(addprefix --liberty ,$(POWER_LIBS)) \
			--saif tests/cases/checks_power_$$window.saif --out $(CHECKS)/power_bad/$${window}_pins.saif \
			tests/cases/checks_power_top.v tests/cases/checks_power_part.v || exit 1; \
	done
	! $(call power,$(CHECKS)/power_bad/idle_pins.saif,$(CHECKS)/power_bad/peak_pins.saif,tests/cases/checks_power_top.v,tests/cases/checks_power_part.v,tests/cases/checks_power.sdc,$(CHECKS)/power_bad/power.log)
	grep -q '^FAIL idle_power: standard-cell power idle' $(CHECKS)/power_bad/power.log
	@echo "the idle power limit caught an idle window as busy as full load"

# Electromigration
# $(call em,RUN,DEF,LEFS,LOG,SRAM_MASTERS)
define em
	EM_RUN=$(1) EM_DEF=$(2) EM_LEF="$(3)" EM_SRAMS="$(5)" $(OPENROAD) -threads $(CHECK_THREADS) -exit scripts/em_check.tcl 2>&1 | tee $(4)
endef

EM_SRAMS := RM_IHPSG13_1P_*

em-part:
	@mkdir -p $(CHECKS)/em
	$(call em,$(SIGNOFF_PART_RUN),$(CHECK_PART_DEF),$(KIT_LEFS),$(CHECKS)/em/part.log,$(EM_SRAMS))

em-top:
	@mkdir -p $(CHECKS)/em
	$(call em,$(SIGNOFF_TOP_RUN),$(CHECK_TOP_DEF),$(KIT_LEFS) $(PART)/sos_part.lef,$(CHECKS)/em/top.log,$(EM_SRAMS))

# A via array of four cuts at 0.8 mA passes unscaled and must fail at 1.25 times. The passing
# array lies 5 um west of a block, which must be listed as beside it, and a search for SRAMs
# that finds none must fail.
em-bad: tests/cases/checks_em_tech.lef tests/cases/checks_em_grid.def
	@mkdir -p $(CHECKS)/em
	$(call em,tests/cases/checks_em_pass,tests/cases/checks_em_grid.def,tests/cases/checks_em_tech.lef,$(CHECKS)/em/good.log,checks_em_sram)
	grep -qE '^u_sram +west +Via4 +4 +0\.1875 mA/cut +46\.9%  \(50\.00, 50\.00\), 10\.0 um' $(CHECKS)/em/good.log
	! $(call em,tests/cases/checks_em_fail,tests/cases/checks_em_grid.def,tests/cases/checks_em_tech.lef,$(CHECKS)/em/bad.log)
	grep -q '^FAIL em: worst 62.5% of the DC limit on Via4' $(CHECKS)/em/bad.log
	! $(call em,tests/cases/checks_em_pass,tests/cases/checks_em_grid.def,tests/cases/checks_em_tech.lef,$(CHECKS)/em/no_sram.log,RM_*)
	grep -q '^FAIL em: no instance of RM_\* in checks_em_grid' $(CHECKS)/em/no_sram.log
	@echo "the density limit caught the hot via array, and the via beside the block was listed"

# Power integrity reports
# Each level's IR and EM report and drop map come from its latest sign-off run and final layout,
# and the top's report adds the partition's drop to its own.
REPORTS := build/power_integrity
BLOCK_LEFS := $(PLATFORM_DIR)/lef/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef $(PLATFORM_DIR)/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef

# $(call drop_map,FOLDER)
define drop_map
	$(KLAYOUT) -zz -rd map=$(1)/drop_map.json -rd png=$(1)/drop_map.png -r scripts/drop_map.py 2>&1 | tee $(1)/drop_map.log
	test -s $(1)/drop_map.png
endef

# $(call em_report,RUN,DEF,LEFS,FOLDER)
define em_report
	$(call em,$(1),$(2),$(3),$(4)/em.log,$(EM_SRAMS))
	sed -n '/^current scaled/,$$p' $(4)/em.log > $(4)/em.txt
endef

.PHONY: power-integrity power-integrity-part power-integrity-top power-integrity-bad
power-integrity: power-integrity-part power-integrity-top
	@echo "reports in $(REPORTS)/sos_part and $(REPORTS)/sos_top: ir.txt, em.txt, drop_map.png"

power-integrity-part:
	@rm -rf $(REPORTS)/sos_part && mkdir -p $(REPORTS)/sos_part
	python3 scripts/ir_report.py --run $(SIGNOFF_PART_RUN) --def $(CHECK_PART_DEF) $(addprefix --lef ,$(BLOCK_LEFS)) \
		--out $(REPORTS)/sos_part
	$(call drop_map,$(REPORTS)/sos_part)
	$(call em_report,$(SIGNOFF_PART_RUN),$(CHECK_PART_DEF),$(KIT_LEFS),$(REPORTS)/sos_part)

power-integrity-top:
	@rm -rf $(REPORTS)/sos_top && mkdir -p $(REPORTS)/sos_top
	python3 scripts/ir_report.py --run $(SIGNOFF_TOP_RUN) --def $(CHECK_TOP_DEF) $(addprefix --lef ,$(BLOCK_LEFS) $(PART)/sos_part.lef) \
		--part-run $(SIGNOFF_PART_RUN) --part-def $(CHECK_PART_DEF) --out $(REPORTS)/sos_top
	$(call drop_map,$(REPORTS)/sos_top)
	$(call em_report,$(SIGNOFF_TOP_RUN),$(CHECK_TOP_DEF),$(KIT_LEFS) $(PART)/sos_part.lef,$(REPORTS)/sos_top)

# A partition at 0.55% and a top at 1.1% of the supply at peak add up to 2.06% at 1.25 times peak
IR_CASES := tests/cases/checks_ir_top/report.json tests/cases/checks_ir_part/report.json \
	tests/cases/checks_ir_top.def tests/cases/checks_ir_part.def tests/cases/checks_ir_block.lef
power-integrity-bad: $(IR_CASES)
	@mkdir -p $(CHECKS)/ir_bad
	! python3 scripts/ir_report.py --run tests/cases/checks_ir_top --def tests/cases/checks_ir_top.def \
		--lef tests/cases/checks_ir_block.lef --part-run tests/cases/checks_ir_part --part-def tests/cases/checks_ir_part.def \
		--out $(CHECKS)/ir_bad > $(CHECKS)/ir_bad/report.log
	grep -q '^FAIL ir_report: both levels' $(CHECKS)/ir_bad/report.log
	grep -qE '^  VDD +1\.375 +0\.688 +2\.063' $(CHECKS)/ir_bad/report.log
	@echo "the sum of the levels' drops caught the top and partition that miss 2% together"

# Clock trunks
# $(call clock_trunks,LEVEL,DEF,LEFS,LOG)
define clock_trunks
	TRUNK_LEVEL=$(1) TRUNK_DEF=$(2) TRUNK_LEF="$(3)" $(OPENROAD) -threads $(CHECK_THREADS) -exit scripts/clock_trunks.tcl 2>&1 | tee $(4)
endef

clock-trunks-part:
	@mkdir -p $(CHECKS)/trunks
	$(call clock_trunks,part,$(CHECK_PART_DEF),$(KIT_LEFS),$(CHECKS)/trunks/part.log)

clock-trunks-top:
	@mkdir -p $(CHECKS)/trunks
	$(call clock_trunks,top,$(CHECK_TOP_DEF),$(KIT_LEFS) $(PART)/sos_part.lef,$(CHECKS)/trunks/top.log)

# Pin access of every trunk pin, closest to the allowance first
# $(call trunk_pins,LEVEL,DEF,LEFS,REPORT)
define trunk_pins
	TRUNK_LEVEL=$(1) TRUNK_DEF=$(2) TRUNK_LEF="$(3)" TRUNK_PIN_REPORT=$(4) $(OPENROAD) -threads $(CHECK_THREADS) -exit scripts/trunk_pin_access.tcl
endef

.PHONY: trunk-pins
trunk-pins:
	@mkdir -p $(CHECKS)/trunks
	$(call trunk_pins,part,$(CHECK_PART_DEF),$(KIT_LEFS),$(CHECKS)/trunks/part_pins.csv)
	$(call trunk_pins,top,$(CHECK_TOP_DEF),$(KIT_LEFS) $(PART)/sos_part.lef,$(CHECKS)/trunks/top_pins.csv)

# Each level's fragment passes as drawn, and fails with a Metal2 or minimum-width run on either clock's trunk,
# without a ring_clk port, or without a layout
TRUNK_CASE_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef tests/cases/checks_trunk_block.lef
TRUNK_CASES := $(addprefix tests/cases/checks_trunk_,part_good.def part_bad.def part_ring_bad.def top_good.def top_bad.def \
	top_root_bad.def top_ring_bad.def top_no_ring.def)
clock-trunks-bad: $(TRUNK_CASES)
	@mkdir -p $(CHECKS)/trunks
	$(call clock_trunks,part,tests/cases/checks_trunk_part_good.def,$(TRUNK_CASE_LEFS),$(CHECKS)/trunks/part_good.log)
	$(call clock_trunks,top,tests/cases/checks_trunk_top_good.def,$(TRUNK_CASE_LEFS),$(CHECKS)/trunks/top_good.log)
	! $(call clock_trunks,part,tests/cases/checks_trunk_part_bad.def,$(TRUNK_CASE_LEFS),$(CHECKS)/trunks/part_bad.log)
	! $(call clock_trunks,part,tests/cases/checks_trunk_part_ring_bad.def,$(TRUNK_CASE_LEFS),$(CHECKS)/trunks/part_ring_bad.log)
	! $(call clock_trunks,top,tests/cases/checks_trunk_top_bad.def,$(TRUNK_CASE_LEFS),$(CHECKS)/trunks/top_bad.log)
	! $(call clock_trunks,top,tests/cases/checks_trunk_top_root_bad.def,$(TRUNK_CASE_LEFS),$(CHECKS)/trunks/top_root_bad.log)
	! $(call clock_trunks,top,tests/cases/checks_trunk_top_ring_bad.def,$(TRUNK_CASE_LEFS),$(CHECKS)/trunks/top_ring_bad.log)
	! $(call clock_trunks,top,tests/cases/checks_trunk_top_no_ring.def,$(TRUNK_CASE_LEFS),$(CHECKS)/trunks/top_no_ring.log)
	! $(call clock_trunks,top,$(CHECKS)/trunks/missing.def,$(TRUNK_CASE_LEFS),$(CHECKS)/trunks/top_missing.log)
	grep -q 'PASS clock_trunks' $(CHECKS)/trunks/part_good.log
	grep -q 'PASS clock_trunks' $(CHECKS)/trunks/top_good.log
	grep -q 'clock_trunk_0: .* on Metal2 .*below Metal3' $(CHECKS)/trunks/part_bad.log
	grep -q 'clock_trunk_0: .* on Metal3 .*1.0 times the minimum' $(CHECKS)/trunks/part_bad.log
	grep -q 'ring_trunk: .* on Metal3 .*1.0 times the minimum' $(CHECKS)/trunks/part_ring_bad.log
	grep -q 'clock_trunk_part0: .* on Metal2 .*below Metal3' $(CHECKS)/trunks/top_bad.log
	grep -q 'clk: .* on Metal2 .*below Metal3' $(CHECKS)/trunks/top_root_bad.log
	grep -q 'ring_clk: .* on Metal2 .*below Metal3' $(CHECKS)/trunks/top_ring_bad.log
	grep -q 'no trunk leads from the ring_clk port' $(CHECKS)/trunks/top_no_ring.log
	grep -q 'cannot read' $(CHECKS)/trunks/top_missing.log
	@echo "the trunk rules caught the low and the narrow runs of both clocks, from the root pins on, and the missing ring clock and layout"

# Reset trees
# Each level's sign-off extraction at the slow corner, unless RESET_PART_SPEF or RESET_TOP_SPEF names another
RESET_PART_SPEF ?= $(SIGNOFF_PART_RUN)/parasitics/slow_1p08V_125C.spef
RESET_TOP_SPEF ?= $(SIGNOFF_TOP_RUN)/parasitics/slow_1p08V_125C.spef
RESET_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(PLATFORM_DIR)/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib \
	$(PLATFORM_DIR)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
RESET_PART_SYNCS := u_core_reset u_ring_reset
RESET_TOP_SYNCS := u_sync_rst_core u_sync_rst_ring u_sync_rst_segment u_sync_rst_status u_sync_rst_freeze_core \
	u_sync_rst_freeze_ring

# $(call reset_trees,DEF,LEFS,LIBS,SPEF,SDC,SYNCS,PORTS,LOG)
define reset_trees
	RESET_DEF=$(1) RESET_LEF="$(2)" RESET_LIB="$(3)" RESET_SPEF=$(4) RESET_SDC=$(5) RESET_SYNCS="$(6)" RESET_PORTS="$(7)" \
	$(OPENROAD) -threads $(CHECK_THREADS) -exit scripts/reset_trees.tcl 2>&1 | tee $(8)
endef

reset-trees-part:
	@mkdir -p $(CHECKS)/reset_trees
	$(call reset_trees,$(CHECK_PART_DEF),$(KIT_LEFS),$(RESET_LIBS),$(RESET_PART_SPEF),$(PART_SDC),$(RESET_PART_SYNCS),,$(CHECKS)/reset_trees/part.log)

reset-trees-top:
	@mkdir -p $(CHECKS)/reset_trees
	$(call reset_trees,$(CHECK_TOP_DEF),$(KIT_LEFS) $(PART)/sos_part.lef,$(RESET_LIBS) $(PART)/sos_part.lib,$(RESET_TOP_SPEF),$(TOP_SDC),$(RESET_TOP_SYNCS),rst_n ring_rst_n,$(CHECKS)/reset_trees/top.log)

# A copy of the routed partition whose ring synchronizer lost its second flop's net
reset-trees-bad: tests/cases/checks_reset_tree_lost.sed
	@mkdir -p $(CHECKS)/reset_trees
	sed -f $< $(CHECK_PART_DEF) > $(CHECKS)/reset_trees/lost.def
	! cmp -s $(CHECK_PART_DEF) $(CHECKS)/reset_trees/lost.def
	! $(call reset_trees,$(CHECKS)/reset_trees/lost.def,$(KIT_LEFS),$(RESET_LIBS),$(RESET_PART_SPEF),$(PART_SDC),$(RESET_PART_SYNCS),,$(CHECKS)/reset_trees/bad.log)
	grep -q '^FAIL reset_tree_u_ring_reset: no net u_ring_reset.held' $(CHECKS)/reset_trees/bad.log
	@echo "the reset tree check caught the missing synchronizer net"

# Flat timing
# The top's and the partition's sign-off parasitics, once routed: FLAT_PARASITICS="FLAT_TOP_PARASITICS=DIR FLAT_PART_PARASITICS=DIR"
FLAT_PARASITICS ?=
FLAT_NETLISTS = FLAT_TOP_NETLIST=$(CHECK_TOP_NETLIST) FLAT_PART_NETLIST=$(CHECK_PART_NETLIST)

flat-timing:
	$(call require,flat_timing,$(CHECK_TOP_NETLIST) $(CHECK_PART_NETLIST))
	@mkdir -p $(CHECKS)/flat
	@echo "top netlist $(CHECK_TOP_NETLIST) with partition netlist $(CHECK_PART_NETLIST)"
	status=0; \
	for mode in func shift; do \
		$(call flat_timing,$$mode,$(CHECKS)/flat/$$mode.log,$(FLAT_NETLISTS) FLAT_SDC=$(TOP_SDC) $(FLAT_PARASITICS)) | grep -E '^(PASS|FAIL|FLAT|flat timing)' || status=1; \
	done; \
	exit $$status

# The top's constraints with u_part0's clock 1 ns late, which the neighbor bus's hold must not survive
flat-timing-bad: tests/cases/checks_flat_late_clock.sdc
	@mkdir -p $(CHECKS)/flat
	! $(call flat_timing,func,$(CHECKS)/flat/bad.log,$(FLAT_NETLISTS) FLAT_SDC=$<)
	grep -q '^FAIL neighbor_hold_u_part0_fast' $(CHECKS)/flat/bad.log
	@echo "the flat timing caught the late clock at u_part0"

# Strict antennas
# The partitions' abstracts carry no antenna values, so the top's nets into them are judged in the GDS.
# The derived deck counts a driver as the gate's diode only from the layer that joins it.
ANTENNA := $(CHECKS)/antenna
ANTENNA_GDS ?= $(TOP_FINAL)/sos_top.gds
ANTENNA_TOP_CELL ?= sos_top
ANTENNA_REPORT ?= $(ANTENNA)/sos_top.lyrdb
ANTENNA_TIMEOUT ?= 10800

# $(call antenna,GDS,TOP_CELL,REPORT)
define antenna
	PDK_ROOT=$(PDK_ROOT) KLAYOUT=$(KLAYOUT) python3 scripts/antenna_strict.py --gds $(1) --top-cell $(2) \
		--report $(3) --threads $(CHECK_THREADS) --timeout $(ANTENNA_TIMEOUT) 2>&1 | tee $(basename $(3)).log
endef

antenna-top:
	@mkdir -p $(dir $(ANTENNA_REPORT))
	$(call antenna,$(ANTENNA_GDS),$(ANTENNA_TOP_CELL),$(ANTENNA_REPORT))

# A gate at 210 passes with a note. Gates at 400 fail where the driver joins on Metal2 or not at all,
# and pass where it joins on Metal1.
antenna-bad: tests/cases/checks_antenna_gds.py
	@mkdir -p $(ANTENNA)/cases
	python3 $< $(ANTENNA)/cases
	$(call antenna,$(ANTENNA)/cases/antenna_note.gds,antenna_note,$(ANTENNA)/cases/antenna_note.lyrdb)
	grep -q '^note 210.0 on Ant.b_Metal1 .* at (1.000, 0.500)' $(ANTENNA)/cases/antenna_note.log
	! $(call antenna,$(ANTENNA)/cases/antenna_bad.gds,antenna_bad,$(ANTENNA)/cases/antenna_bad.lyrdb)
	grep -q '^FAIL antenna_strict: 2 of 2 gates marked' $(ANTENNA)/cases/antenna_bad.log
	grep -q '^over 400.0 on Ant.b_Metal1 .* at (21.000, 0.500)' $(ANTENNA)/cases/antenna_bad.log
	grep -q '^over 400.0 on Ant.b_Metal1 .* at (41.000, 0.500)' $(ANTENNA)/cases/antenna_bad.log
	@echo "the strict deck caught the gate whose driver joins on Metal2 and the gate with none"

# Boundary constraints
# A small block's own constraints give boundary constraints that pass. A copy whose din budget still
# counts from the registers, with no case analysis and the reset's exception kept, must fail.
VIEWS_CASE_LATENCY := tests/cases/checks_views_latency_slow.txt tests/cases/checks_views_latency_fast.txt
views-sdc-bad: tests/cases/checks_views_block.lef tests/cases/checks_views_block.sdc tests/cases/checks_views_bad.sdc \
		$(VIEWS_CASE_LATENCY)
	@mkdir -p $(CHECKS)/views_sdc
	tclsh flow/views_sdc.tcl checks_views_block tests/cases/checks_views_block.sdc func $(VIEWS_CASE_LATENCY) \
		"of the failure case" $(CHECKS)/views_sdc/good.sdc
	tclsh scripts/check_views_sdc.tcl $< tests/cases/checks_views_block.sdc $(CHECKS)/views_sdc/good.sdc func \
		$(VIEWS_CASE_LATENCY) | tee $(CHECKS)/views_sdc/good.log
	! tclsh scripts/check_views_sdc.tcl $< tests/cases/checks_views_block.sdc tests/cases/checks_views_bad.sdc func \
		$(VIEWS_CASE_LATENCY) > $(CHECKS)/views_sdc/bad.log
	grep -q "^FAIL views_sdc: delay 'din\[0\] set_input_delay clk -max' is 4.000, against 5.5 " $(CHECKS)/views_sdc/bad.log
	grep -q "^FAIL views_sdc: case 'scan_en' is missing" $(CHECKS)/views_sdc/bad.log
	grep -q "^FAIL views_sdc: the boundary constraints hold 1 path exceptions" $(CHECKS)/views_sdc/bad.log
	@echo "the boundary constraint check caught the unmoved budget, the missing case analysis and the kept exception"

# Parasitics
# The worst 100 setup paths of a level at the slow corner, on sign-off's extraction of the final
# layout and on the flow's own (PARASITICS_ESTIMATE=placement or global_routing for its estimates).
# A path may read at most 0.05 ns better in the flow and at most 0.25 ns worse.
PARASITICS := $(CHECKS)/parasitics
PARASITICS_ESTIMATE ?= extraction
PARASITICS_BOUNDS := COMPARE_PATHS=100 COMPARE_OPTIMISM=0.05 COMPARE_PESSIMISM=0.25
CHECK_PART_DB ?= $(PART)/sos_part.odb
CHECK_TOP_DB ?= $(TOP_FINAL)/sos_top.odb
SIGNOFF_SLOW_SPEF := parasitics/slow_1p08V_125C.spef

parasitics-part:
	$(call require,parasitics,$(CHECK_PART_DB) $(SIGNOFF_PART_RUN)/$(SIGNOFF_SLOW_SPEF))
	@mkdir -p $(PARASITICS)
	$(call parasitics_compare,part,$(CHECK_PART_DB),$(SIGNOFF_PART_RUN)/$(SIGNOFF_SLOW_SPEF),$(PARASITICS_ESTIMATE),$(PARASITICS)/part_$(PARASITICS_ESTIMATE),FLOW_SDC=$(PART_SDC) $(PARASITICS_BOUNDS))

parasitics-top:
	$(call require,parasitics,$(CHECK_TOP_DB) $(SIGNOFF_TOP_RUN)/$(SIGNOFF_SLOW_SPEF) $(PART)/sos_part.lef $(PART)/sos_part.lib)
	@mkdir -p $(PARASITICS)
	$(call parasitics_compare,top,$(CHECK_TOP_DB),$(SIGNOFF_TOP_RUN)/$(SIGNOFF_SLOW_SPEF),$(PARASITICS_ESTIMATE),$(PARASITICS)/top_$(PARASITICS_ESTIMATE),FLOW_SDC=$(TOP_SDC) $(TOP_VIEWS) $(PARASITICS_BOUNDS))

# A copy of the partition's sign-off file with twice its capacitance, against which the flow reads optimistic
parasitics-bad: tests/cases/checks_parasitics_double_cap.sed
	$(call require,parasitics,$(CHECK_PART_DB) $(SIGNOFF_PART_RUN)/$(SIGNOFF_SLOW_SPEF))
	@mkdir -p $(PARASITICS)
	sed -f $< $(SIGNOFF_PART_RUN)/$(SIGNOFF_SLOW_SPEF) > $(PARASITICS)/bad_signoff.spef
	! cmp -s $(SIGNOFF_PART_RUN)/$(SIGNOFF_SLOW_SPEF) $(PARASITICS)/bad_signoff.spef
	! $(call parasitics_compare,part,$(CHECK_PART_DB),$(PARASITICS)/bad_signoff.spef,extraction,$(PARASITICS)/part_bad,FLOW_SDC=$(PART_SDC) $(PARASITICS_BOUNDS))
	grep -q '^FAIL parasitics: 100 paths, extraction' $(PARASITICS)/part_bad.log
	grep -q '^most optimistic path' $(PARASITICS)/part_bad.log
	@echo "the comparison caught the flow reading the doubled capacitance as optimistic"

# Base layers
# A metal-only ECO may change the metals, the vias and their pin and text layers, and nothing else.
# $(call base_layers,BEFORE,AFTER,LOG)
define base_layers
	python3 scripts/base_layers.py --pdk-root $(PDK_ROOT) --threads $(CHECK_THREADS) $(1) $(2) 2>&1 | tee $(3)
endef

BASE_GDS_BEFORE ?=
BASE_GDS_AFTER ?=
base-layers:
	@test -n "$(BASE_GDS_BEFORE)" -a -n "$(BASE_GDS_AFTER)" || { echo "FAIL base_layers: BASE_GDS_BEFORE and BASE_GDS_AFTER must name two GDS files"; exit 1; }
	@mkdir -p $(CHECKS)/base_layers
	$(call base_layers,$(BASE_GDS_BEFORE),$(BASE_GDS_AFTER),$(CHECKS)/base_layers/compare.log)

# Copies of the top's final GDS with one logic cell moved a site, one filler removed and one Metal2
# box added. The first two must fail on their base layers and the third must pass.
BASE_BAD_GDS ?= $(TOP)/sos_top.gds
BASE_BAD := $(CHECKS)/base_layers_bad
base-layers-bad: tests/cases/checks_base_layers_copies.py
	$(call require,base_layers,$(BASE_BAD_GDS))
	@mkdir -p $(BASE_BAD)
	python3 $< $(BASE_BAD_GDS) $(BASE_BAD)
	! $(call base_layers,$(BASE_BAD_GDS),$(BASE_BAD)/moved.gds,$(BASE_BAD)/moved.log)
	grep -q '^FAIL base_layers: [0-9]* of [0-9]* base layers differ: .*Activ.drawing 1/0' $(BASE_BAD)/moved.log
	! $(call base_layers,$(BASE_BAD_GDS),$(BASE_BAD)/filler.gds,$(BASE_BAD)/filler.log)
	grep -q '^FAIL base_layers: [0-9]* of [0-9]* base layers differ: .*Cont.drawing 6/0' $(BASE_BAD)/filler.log
	$(call base_layers,$(BASE_BAD_GDS),$(BASE_BAD)/metal.gds,$(BASE_BAD)/metal.log)
	grep -q '^allowed layers that differ: Metal2.drawing 10/0 (0.400 um2, 0 texts)$$' $(BASE_BAD)/metal.log
	@echo "the base layer comparison caught the moved cell and the removed filler, and let the Metal2 box pass"

# Spare cells
# $(call spare_cells,LEVEL,DEF,MAP,USED,LOG,EXTRA_ENVIRONMENT)
define spare_cells
	FLOW_LEVEL=$(1) FLOW_DEF=$(2) SPARE_MAP=$(3) $(if $(4),SPARE_USED=$(4)) PLATFORM_DIR=$(PLATFORM_DIR) $(6) \
	$(OPENROAD) -threads $(CHECK_THREADS) -exit scripts/check_spare_cells.tcl 2>&1 | tee $(5)
endef

SPARE_PART_DEF ?= $(CHECK_PART_DEF)
SPARE_PART_MAP ?= $(PART)/spare_cells.csv
SPARE_PART_USED ?=
SPARE_TOP_DEF ?= $(CHECK_TOP_DEF)
SPARE_TOP_MAP ?= $(TOP)/spare_cells.csv
SPARE_TOP_USED ?= $(wildcard $(TOP_FINAL)/spares_used.txt)

spare-cells-part:
	@mkdir -p $(CHECKS)/spare_cells
	$(call spare_cells,part,$(SPARE_PART_DEF),$(SPARE_PART_MAP),$(SPARE_PART_USED),$(CHECKS)/spare_cells/part.log)

spare-cells-top:
	@mkdir -p $(CHECKS)/spare_cells
	$(call spare_cells,top,$(SPARE_TOP_DEF),$(SPARE_TOP_MAP),$(SPARE_TOP_USED),$(CHECKS)/spare_cells/top.log,PART_LEF=$(PART)/sos_part.lef)

# Copies of the partition's final DEF with one spare moved a site, one spare input open, one spare
# output on a design net and one tie net also on a design pin. Each must fail on its own rule, and
# the output case must pass once its spare is listed as used. While the floorplan writes no map,
# two islands are first added to a copy of the DEF, with their map.
SPARE_BAD := $(CHECKS)/spare_cells_bad
SPARE_BAD_DEF ?= $(CHECK_PART_DEF)
SPARE_BAD_MAP ?= $(wildcard $(PART)/spare_cells.csv)
SPARE_BAD_SOURCE := $(if $(SPARE_BAD_MAP),$(SPARE_BAD_DEF),$(SPARE_BAD)/islands.def)
SPARE_BAD_SOURCE_MAP := $(or $(SPARE_BAD_MAP),$(SPARE_BAD)/islands.csv)

# $(call spare_bad,COPY,PATTERN)
define spare_bad
	! $(call spare_cells,part,$(SPARE_BAD)/$(1).def,$(SPARE_BAD_SOURCE_MAP),,$(SPARE_BAD)/$(1).log)
	grep -q '$(2)' $(SPARE_BAD)/$(1).log
	test $$(grep -c '^FAIL ' $(SPARE_BAD)/$(1).log) -eq 2
endef

spare-cells-bad: tests/cases/checks_spare_islands.tcl tests/cases/checks_spare_copies.tcl
	$(call require,spare_cells,$(SPARE_BAD_DEF))
	@rm -rf $(SPARE_BAD) && mkdir -p $(SPARE_BAD)
	$(if $(SPARE_BAD_MAP),,FLOW_LEVEL=part FLOW_DEF=$(SPARE_BAD_DEF) SPARE_DEF_OUT=$(SPARE_BAD)/islands.def \
		SPARE_MAP_OUT=$(SPARE_BAD)/islands.csv PLATFORM_DIR=$(PLATFORM_DIR) \
		$(OPENROAD) -threads $(CHECK_THREADS) -exit tests/cases/checks_spare_islands.tcl 2>&1 | tee $(SPARE_BAD)/islands.log)
	$(call spare_cells,part,$(SPARE_BAD_SOURCE),$(SPARE_BAD_SOURCE_MAP),,$(SPARE_BAD)/source.log)
	FLOW_LEVEL=part FLOW_DEF=$(SPARE_BAD_SOURCE) SPARE_BAD=$(SPARE_BAD) PLATFORM_DIR=$(PLATFORM_DIR) \
		$(OPENROAD) -threads $(CHECK_THREADS) -exit tests/cases/checks_spare_copies.tcl 2>&1 | tee $(SPARE_BAD)/copies.log
	$(call spare_bad,moved,^FAIL spare_place: spare_.* at (.*) [A-Z]*$(comma) the map says (.*) [A-Z]*$$)
	$(call spare_bad,input_open,^FAIL spare_input: spare_.* is unconnected$$)
	$(call spare_bad,output_design,^FAIL spare_output: spare_.* drives )
	$(call spare_bad,tie_design,^FAIL spare_tie: spare_.* also drives the design pin )
	$(call spare_cells,part,$(SPARE_BAD)/output_design.def,$(SPARE_BAD_SOURCE_MAP),$(SPARE_BAD)/used.txt,$(SPARE_BAD)/output_used.log)
	grep -q '^used spare_.* drives ' $(SPARE_BAD)/output_used.log
	! $(call spare_cells,part,$(SPARE_BAD_SOURCE),$(SPARE_BAD_SOURCE_MAP),,$(SPARE_BAD)/reach.log,SPARE_REACH_UM=20)
	grep -q '^FAIL spare_reach: [0-9]* of [0-9]* logic cells lie more than 20 um from an island' $(SPARE_BAD)/reach.log
	@echo "the spare cell check caught the moved spare, the open input, the connected output and the loaded tie net, and passed the output once listed as used, and failed a reach of 20 um"

# CI: the scan shift of the stitched partition, the reset and the clock gates of the RTL, and every
# failure case that needs no layout of the top
checks-ci: scan-shift-part reset-state-rtl clock-gates-rtl scan-shift-bad reset-state-bad reset-state-chain-end-bad idle-power-bad em-bad clock-trunks-bad antenna-bad \
	power-integrity-bad views-sdc-bad views-parasitics-bad clock-gates-bad
CI_TARGETS += checks-ci
