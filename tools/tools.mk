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

# The constraints source the sign-off command's helper for port arrivals
SIGNOFF_HOME ?= /opt/signoff

SYN_TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
SYN_CELL_LIB := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
sram_lib = $(PLATFORM_DIR)/lib/$(1)_slow_1p08V_125C.lib

# $(call synthesize,TOP,FILES,SDC,OUT_DIR,BLACK_BOXES,MACRO_LIBS)
define synthesize
	@mkdir -p $(4)
	SYN_TOP=$(1) SYN_FILES="$(2)" SYN_SDC=$(3) SYN_SDC_DIR=$(SIGNOFF_HOME) SYN_OUT=$(4) SYN_BLACKBOX="$(5)" \
	SYN_LIBS="$(SYN_CELL_LIB) $(6)" SYN_TECH_LEF=$(SYN_TECH_LEF) SYN_INCLUDE="rtl/common" \
	SYN_DONT_USE="$(SYN_DONT_USE)" THREADS=$(THREADS) \
	$(GATESYN) tools/synth.tcl 2>&1 | tee $(4)/synth.log
endef

# $(call layout,LEVEL,SCRIPT,INPUT,OUTPUT,EXTRA_ENVIRONMENT)
# INPUT is a netlist for the floorplan and a database after it.
define layout
	FLOW_LEVEL=$(1) $(if $(filter %.v,$(3)),FLOW_NETLIST=$(3),FLOW_IN=$(3)) FLOW_OUT=$(4) \
	PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) SEED=$(SEED) $(5) \
	$(LAYPNR) -threads $(THREADS) -exit $(2) 2>&1 | tee $(4).log
endef

# $(call picture,LEVEL,DEF,PNG)
define picture
	QT_QPA_PLATFORM=offscreen FLOW_LEVEL=$(1) FLOW_DEF=$(2) FLOW_PNG=$(3) PLATFORM_DIR=$(PLATFORM_DIR) \
	THREADS=$(THREADS) $(OPENROAD) -threads $(THREADS) -exit flow/picture.tcl > $(3).log 2>&1
endef
