# Surviving mutants of the partition
# A survivor of the sign-off command's draws is applied by sed to a copy of one partition file, so
# that all four partitions of the bench carry it. Its answer is either a proof against the RTL
# (tools/equivalence_mutants.mk) or a bound assertion that fails on the copy and passes on the RTL.
MUTANTS := build/mutants

# $(call mutant_copy,FOLDER,FILE,SED_FILE)
define mutant_copy
	rm -rf $(1) && mkdir -p $(1)/rtl
	sed -f $(3) $(2) > $(1)/rtl/$(notdir $(2))
	! cmp -s $(2) $(1)/rtl/$(notdir $(2))
endef

# $(call mutant_rtl,FOLDER,FILE): the partition's files with FILE taken from the copy
mutant_rtl = $(patsubst $(2),$(1)/rtl/$(notdir $(2)),$(PART_RTL))

# Peak trackers
# The bench with tb/sos_peak_checks.sv bound into every partition, in the runs of the clock gate checks.
PEAK_CHECKS := $(MUTANTS)/peak_checks

# $(call peak_check_run,FOLDER,PARTITION_RTL,RUN[,MESSAGE])
peak_check_run = $(call bound_bench_run,$(1),$(2),tb/sos_peak_checks.sv,$(3),$(4))

.PHONY: peak-checks-rtl mutant-survivors-bad

peak-checks-rtl:
	@rm -rf $(PEAK_CHECKS)/rtl && mkdir -p $(PEAK_CHECKS)/rtl
	$(foreach run,$(CLOCK_GATE_RUNS),$(call peak_check_run,$(PEAK_CHECKS)/rtl,$(PART_RTL),$(run)))

# Survivor 105 of release 1.3's draw must fail the tracker assertions, and survivor 96 the history
# assertions of tb/sos_clock_checks.sv for group 2. The clock gate case history_open opens all three
# history gates at once, so survivor 96 gets a copy of its own.
MUTANT_BENCH := $(MUTANTS)/bench
mutant-survivors-bad: tests/cases/mutant_peak_15.sed tests/cases/mutant_history_group_2.sed
	$(call mutant_copy,$(MUTANT_BENCH)/peak_15,rtl/part/part_peak.sv,tests/cases/mutant_peak_15.sed)
	$(foreach run,$(CLOCK_GATE_RUNS),$(call peak_check_run,$(MUTANT_BENCH)/peak_15,$(call mutant_rtl,$(MUTANT_BENCH)/peak_15,rtl/part/part_peak.sv),$(run),tracker 15 took a sum at the end of pass [0-9]* where no lane held its pair))
	$(call mutant_copy,$(MUTANT_BENCH)/history_group_2,rtl/part/sos_part.sv,tests/cases/mutant_history_group_2.sed)
	$(foreach run,$(CLOCK_GATE_RUNS),$(call clock_gate_run,$(MUTANT_BENCH)/history_group_2,$(call mutant_rtl,$(MUTANT_BENCH)/history_group_2,rtl/part/sos_part.sv),$(run),history group 2's gated clock ran with no row due for it and no reset))
	@echo "the tracker assertions caught tracker 15 taking a sum in passes without its pair, and the history assertions caught group 2's gate open in every pass"

CI_TARGETS += peak-checks-rtl mutant-survivors-bad
