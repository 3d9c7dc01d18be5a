# Synthesis, layout, simulation and equivalence tools of the flow
GATESYN  ?= gatesyn
LAYPNR   ?= laypnr
OPENROAD ?= openroad
EQCHECK  ?= eqcheck
POPPY    ?= poppy

# Tool versions go into every stage's stamp, so a new tool rebuilds the stage
TOOL_VERSIONS := $(shell $(GATESYN) --version 2>/dev/null | head -1; $(LAYPNR) -version 2>/dev/null | head -1)

# Cells that synthesis must not choose. Scan flops come in at the scan swap,
# latches and tri-state drivers have no place in the design, delay cells are
# left to hold repair, and the clock gates are only instantiated.
SYN_DONT_USE := sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf* \
	sg13g2_dlh* sg13g2_dll* sg13g2_dlygate* sg13g2_ebufn* sg13g2_einvn* sg13g2_antennanp

# The constraints source the sign-off command's procedures for port arrivals
SIGNOFF_HOME ?= /opt/signoff

# high builds at medium too and keeps the faster netlist
SYN_EFFORT ?= high

SYN_TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
SYN_CELL_LIB := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
sram_lib = $(PLATFORM_DIR)/lib/$(1)_slow_1p08V_125C.lib

# $(call synthesize,TOP,FILES,SDC,OUT_DIR,BLACK_BOXES,MACRO_LIBS)
define synthesize
	@mkdir -p $(4)
	SYN_TOP=$(1) SYN_FILES="$(2)" SYN_SDC=$(3) SYN_SDC_DIR=$(SIGNOFF_HOME) SYN_OUT=$(4) SYN_BLACKBOX="$(5)" \
	SYN_LIBS="$(SYN_CELL_LIB) $(6)" SYN_TECH_LEF=$(SYN_TECH_LEF) SYN_INCLUDE="rtl/common" \
	SYN_DONT_USE="$(SYN_DONT_USE)" SYN_EFFORT=$(SYN_EFFORT) THREADS=$(THREADS) \
	$(GATESYN) tools/synth.tcl 2>&1 | tee $(4)/synth.log
endef

# $(call layout,LEVEL,SCRIPT,INPUT,OUTPUT,EXTRA_ENVIRONMENT)
# INPUT is a netlist for the floorplan and a database after it.
define layout
	FLOW_LEVEL=$(1) $(if $(filter %.v,$(3)),FLOW_NETLIST=$(3),FLOW_IN=$(3)) FLOW_OUT=$(4) \
	PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) SEED=$(SEED) $(5) \
	$(LAYPNR) -threads $(THREADS) -exit $(2) 2>&1 | tee $(4).log
endef

# $(call picture,LEVEL,DEF,PNG,EXTRA_ENVIRONMENT)
# The log stays beside the DEF, so a picture for the documents leaves none there.
define picture
	QT_QPA_PLATFORM=offscreen FLOW_LEVEL=$(1) FLOW_DEF=$(2) FLOW_PNG=$(3) PLATFORM_DIR=$(PLATFORM_DIR) $(4) \
	THREADS=$(THREADS) $(OPENROAD) -threads $(THREADS) -exit flow/picture.tcl > $(dir $(2))$(notdir $(3)).log 2>&1
endef

# $(call stream,DEF,GDS,MACROS)
KLAYOUT ?= klayout
define stream
	$(KLAYOUT) -zz -rd def_file=$(1) -rd gds_file=$(2) -rd platform=$(PLATFORM_DIR) -rd masters="$(3)" \
		-r flow/stream.py 2>&1 | tee $(2).log
endef

# $(call equivalence,TOP,RTL_FILES,NETLIST,STAGES_DIR,WORK_DIR,LIBRARIES)
# The reference is the RTL as read, with the scan outputs taken off both
# sides, because stitching drives them in the netlist alone. scan_en is held
# at 0, so the scan flops act as plain ones. The checker refuses inputs in
# its working folder and paths through links, so it runs in the real folder
# with its inputs one folder below. An x that the RTL leaves (a constant x or
# a read past the end of an array) may take any value in the netlist.
define equivalence
	rm -rf $(5) && mkdir -p $(5)/in
	$(GATESYN) ref --top $(1) $(foreach lib,$(6),--lib $(lib)) --remove-port scan_out --threads $(THREADS) \
		-I rtl/common -o $(5)/in/ref.v --findings $(5)/in/ref.findings $(2)
	sed -e '/^    scan_out,$$/d' -e 's/^ output \[4:0\] scan_out;$$/ wire [4:0] scan_out;/' $(3) > $(5)/in/net.v
	cp -r $(4) $(5)/in/stages
	cp $(6) $(5)/in/
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(1)'"; \
	  echo "verilog_design2_top: '$(1)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(foreach lib,$(6),'in/$(notdir $(lib))')))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: dont_care"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk', 'ring_clk']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(THREADS)"; \
	  echo "report_json: report.json"; \
	  echo "budget_wall_s: 1800"; } > $(5)/job.yaml
	cd $$(readlink -f $(5)) && $(EQCHECK) --config job.yaml 2>&1 | tee equivalence.log
endef

# Final netlists
# A routed netlist is proved in two steps: the RTL against the stitched netlist
# as above, then the stitched netlist against the routed one register by
# register, with scan_en free and the scan ports kept. The routed top proved
# directly against its RTL stays undecided on 279 points of the fit
# (runs/final_equivalence.rst). A spare flop has no partner and drives nothing,
# which the checker accepts, so the report script holds the count of registers
# without partner to the spare_ flops of the netlists.
# $(call equivalence_final,TOP,RTL_FILES,STITCHED,FINAL,STAGES_DIR,WORK_DIR,LIBRARIES)
define equivalence_final
	@for file in $(3) $(4) $(5); do test -r $$file || { echo "FAIL equivalence: cannot read $$file"; exit 1; }; done
	$(call equivalence,$(1),$(2),$(3),$(5),$(6)/rtl,$(7))
	$(call equivalence_layout_job,$(1),$(3),$(4),$(6)/layout,$(7))
	cd $$(readlink -f $(6)/layout) && $(EQCHECK) --config job.yaml 2>&1 | tee equivalence.log
	python3 tools/equivalence_report.py --top $(1) --rtl-report $(6)/rtl/report.json \
		--layout-report $(6)/layout/report.json --stitched $(3) --final $(4) | tee $(6)/summary.log
endef

# $(call equivalence_layout_job,TOP,STITCHED,FINAL,WORK_DIR,LIBRARIES)
define equivalence_layout_job
	rm -rf $(4) && mkdir -p $(4)/in
	cp $(2) $(4)/in/stitched.v
	cp $(3) $(4)/in/final.v
	cp $(5) $(4)/in/
	{ echo "input_paths:"; \
	  echo "  - ['in/stitched.v']"; \
	  echo "  - ['in/final.v']"; \
	  echo "verilog_design1_top: '$(1)'"; \
	  echo "verilog_design2_top: '$(1)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(foreach lib,$(5),'in/$(notdir $(lib))')))]"; \
	  echo "registers: paired"; \
	  echo "clock: ['clk', 'ring_clk']"; \
	  echo "threads: $(THREADS)"; \
	  echo "report_json: report.json"; \
	  echo "budget_wall_s: 1800"; } > $(4)/job.yaml
endef

# Passes only on a difference proved (exit 1), so that a job the checker
# refuses or leaves undecided does not count as the expected failure
# $(call equivalence_layout_differs,TOP,STITCHED,FINAL,WORK_DIR,LIBRARIES)
define equivalence_layout_differs
	$(call equivalence_layout_job,$(1),$(2),$(3),$(4),$(5))
	cd $$(readlink -f $(4)) && { $(EQCHECK) --config job.yaml > equivalence.log 2>&1; echo $$? > exit_code; }
	tail -3 $(4)/equivalence.log
	test "$$(cat $(4)/exit_code)" = 1
endef
comma := ,
empty :=
space := $(empty) $(empty)

# $(call flow_checks,LEVEL,DATABASE,SDC,LOG)
define flow_checks
	FLOW_LEVEL=$(1) FLOW_IN=$(2) FLOW_SDC=$(3) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) \
	$(LAYPNR) -threads $(THREADS) -exit flow/ci_checks.tcl 2>&1 | tee $(4)
endef

# $(call floorplan_check,LEVEL,DEF,LOG,EXTRA_ENVIRONMENT)
define floorplan_check
	FLOW_LEVEL=$(1) FLOW_DEF=$(2) PLATFORM_DIR=$(PLATFORM_DIR) $(4) \
	$(OPENROAD) -threads $(THREADS) -exit scripts/check_floorplan.tcl 2>&1 | tee $(3)
endef

# Simulation for the project's own checks, which run beside layout jobs on fewer threads
CHECK_THREADS ?= 3

# $(call simulate,TOP_MODULE,FILES,DEFINES,ARGUMENTS,LOG)
# Four-state and zero-delay, with the kit's cell models. ARGUMENTS are plusargs or an -f file of them.
define simulate
	$(POPPY) sim -nospecify --threads $(CHECK_THREADS) --top $(1) $(addprefix -D,$(3)) $(4) $(2) 2>&1 | tee $(5)
endef

# $(call simulate_activity,TOP_MODULE,FILES,DEFINES,ARGUMENTS,SCOPE,FROM_PS,TO_PS,SAIF,LOG)
# Writes the toggles of SCOPE (dotted path) from FROM_PS to TO_PS as SAIF. The run is stopped at TO_PS,
# which the simulator counts as a failed run, so the recipe reads its status line for the cause instead.
define simulate_activity
	$(POPPY) sim -nospecify --threads $(CHECK_THREADS) --top $(1) $(addprefix -D,$(3)) $(4) $(2) \
		--activity $(8) --activity-scope $(5) --activity-from $(6) -timeout $(7) \
		--status $(8).status --status-ended > $(9) 2>&1 || true
	grep -q '^timeout ' $(8).status || { cat $(8).status; tail -20 $(9); exit 1; }
	! grep -E 'BENCH FAIL|ERROR' $(9)
endef

# $(call simulate_bench,TOP_MODULE,FILES,DEFINES,ARGUMENTS,LOG)
# A failed assertion prints an ERROR line and sets the exit status, but the bench still ends with
# BENCH PASS, so all three are read. The run stops at its tenth error, because a broken clock gate
# fails an assertion at every edge.
define simulate_bench
	$(call simulate,$(1),$(2),$(3),--stop-after-errors 10 $(4),$(5))
	grep -q '^BENCH PASS' $(5)
	! grep '^ERROR' $(5)
endef

# $(call simulate_bench_fails,TOP_MODULE,FILES,DEFINES,ARGUMENTS,LOG,MESSAGE)
# Passes only on a failed run whose errors include MESSAGE, and prints its first such line
define simulate_bench_fails
	! $(call simulate,$(1),$(2),$(3),--stop-after-errors 10 $(4),$(5)) > /dev/null
	grep -m 1 "^ERROR: .*: $(6)$$" $(5)
endef

# $(call simulate_bench_expect,TOP_MODULE,FILES,DEFINES,ARGUMENTS,LOG[,MESSAGE]): simulate_bench, or
# simulate_bench_fails when MESSAGE is given
simulate_bench_expect = $(if $(6),$(call simulate_bench_fails,$(1),$(2),$(3),$(4),$(5),$(6)),$(call simulate_bench,$(1),$(2),$(3),$(4),$(5)))

# $(call flat_timing,MODE,LOG,EXTRA_ENVIRONMENT)
define flat_timing
	FLAT_MODE=$(1) PLATFORM_DIR=$(PLATFORM_DIR) $(3) \
	$(LAYPNR) -threads $(CHECK_THREADS) -exit scripts/flat_timing.tcl 2>&1 | tee $(2)
endef

# $(call parasitics_compare,LEVEL,DATABASE,SIGNOFF_SPEF,ESTIMATE,OUT,EXTRA_ENVIRONMENT)
define parasitics_compare
	FLOW_LEVEL=$(1) FLOW_IN=$(2) FLOW_OUT=$(5) COMPARE_SPEF=$(3) COMPARE_ESTIMATE=$(4) PLATFORM_DIR=$(PLATFORM_DIR) \
	THREADS=$(CHECK_THREADS) $(6) $(LAYPNR) -threads $(CHECK_THREADS) -exit scripts/parasitics_compare.tcl 2>&1 | tee $(5).log
endef

# $(call stream_blocks,DEF,GDS,MACROS,BLOCKS), with hardened blocks given as LEF:GDS pairs
define stream_blocks
	$(KLAYOUT) -zz -rd def_file=$(1) -rd gds_file=$(2) -rd platform=$(PLATFORM_DIR) -rd masters="$(3)" \
		-rd blocks="$(4)" -r flow/stream.py 2>&1 | tee $(2).log
endef
