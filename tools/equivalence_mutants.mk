# Partition mutants against the RTL
# A copy of the partition that carries one survivor (scripts/mutant_checks.mk) is synthesized with its
# own stages as hints, and its netlist is proved against the unmutated RTL as the equivalence stage
# proves the stitched netlist. A pass shows that every power-up of the mutated partition acts as one
# of the design's. Only a proof passes: a difference or an undecided point fails.
MUTANT_PROOFS = $(MUTANTS)/proofs

# $(call mutant_equivalence,NAME,FILE,SED_FILE)
define mutant_equivalence
	$(call mutant_copy,$(MUTANT_PROOFS)/$(1),$(2),$(3))
	$(call synthesize,sos_part,$(call mutant_rtl,$(MUTANT_PROOFS)/$(1),$(2)),$(PART_SDC),$(MUTANT_PROOFS)/$(1)/synth,,$(call sram_lib,RM_IHPSG13_1P_1024x64_c2_bm_bist))
	$(call netlist_without_scan_out,$(MUTANT_PROOFS)/$(1)/synth/sos_part.v,$(MUTANT_PROOFS)/$(1)/netlist.v)
	$(call equivalence,sos_part,$(PART_RTL),$(MUTANT_PROOFS)/$(1)/netlist.v,$(MUTANT_PROOFS)/$(1)/synth/stages,$(MUTANT_PROOFS)/$(1)/proof,$(PART_EQUIVALENCE_LIBS))
endef

# Four threads, so that a proof can run beside a layout
.PHONY: equivalence-mutant-peak-15 equivalence-mutant-history-group-2
equivalence-mutant-peak-15 equivalence-mutant-history-group-2: THREADS := 4

equivalence-mutant-peak-15: tests/cases/mutant_peak_15.sed
	$(call mutant_equivalence,peak_15,rtl/part/part_peak.sv,$<)

equivalence-mutant-history-group-2: tests/cases/mutant_history_group_2.sed
	$(call mutant_equivalence,history_group_2,rtl/part/sos_part.sv,$<)
