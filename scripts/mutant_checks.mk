# Surviving mutants of the partition
# A survivor of the sign-off command's draws is applied by sed to a copy of one partition file, so
# that all four partitions of the bench carry it. Its answer is either a proof against the RTL
# (tools/equivalence_mutants.mk) or a check of our own, a bound assertion or the partition bench,
# that fails on the copy and passes on the RTL.
MUTANTS := build/mutants

# $(call mutant_copy,FOLDER,FILE,SED_FILE)
define mutant_copy
	rm -rf $(1) && mkdir -p $(1)/rtl
	sed -f $(3) $(2) > $(1)/rtl/$(notdir $(2))
	! cmp -s $(2) $(1)/rtl/$(notdir $(2))
endef

# $(call mutant_rtl,FOLDER,FILE): the partition's files with FILE taken from the copy
mutant_rtl = $(patsubst $(2),$(1)/rtl/$(notdir $(2)),$(PART_RTL))

# Peak trackers and divider reset
# The bench with tb/sos_peak_checks.sv and tb/sos_divider_checks.sv bound into every partition, in the
# runs of the clock gate checks.
PEAK_CHECKS := $(MUTANTS)/peak_checks
PEAK_CHECK_FILES := tb/sos_peak_checks.sv tb/sos_divider_checks.sv

# $(call peak_check_run,FOLDER,PARTITION_RTL,RUN[,MESSAGE])
peak_check_run = $(call bound_bench_run,$(1),$(2),$(PEAK_CHECK_FILES),$(3),$(4))

# Partition alone
# tb/sos_part_tb.sv drives one sos_part at its own ports, with the divider's reset assertions bound in.
# The top never holds lag_ready low for long and never reads u_part0's nbr_out, so the back-pressure
# and nbr_out rules can only be seen here.
PART_BENCH := $(MUTANTS)/part_bench
PART_BENCH_FILES := tb/sos_part_tb.sv tb/sos_divider_checks.sv

# $(call part_bench_run,FOLDER,PARTITION_RTL[,MESSAGE])
define part_bench_run
	@mkdir -p $(1)
	$(call simulate_bench_expect,sos_part_tb,$(KIT_MODELS) $(2) $(PART_BENCH_FILES),FUNCTIONAL,,$(1)/records.log,$(3))
endef

.PHONY: peak-checks-rtl part-bench-rtl mutant-survivors-bad

peak-checks-rtl:
	@rm -rf $(PEAK_CHECKS)/rtl && mkdir -p $(PEAK_CHECKS)/rtl
	$(foreach run,$(CLOCK_GATE_RUNS),$(call peak_check_run,$(PEAK_CHECKS)/rtl,$(PART_RTL),$(run)))

part-bench-rtl:
	@rm -rf $(PART_BENCH)/rtl
	$(call part_bench_run,$(PART_BENCH)/rtl,$(PART_RTL))

# Survivor 105 of release 1.3's draw must fail the tracker assertions, and survivor 96 the history
# assertions of tb/sos_clock_checks.sv for group 2. The clock gate case history_open opens all three
# history gates at once, so survivor 96 gets a copy of its own. Survivors 100, 108 and 109 must fail the
# partition bench: on the records of the held run, on the divider's pair counter in the reset that
# comes while the divider works, and on nbr_out after that reset. The last two also fail at power-up
# on unknown values, which the messages leave out.
MUTANT_BENCH := $(MUTANTS)/bench
MUTANT_SEDS := $(addprefix tests/cases/mutant_,$(addsuffix .sed,peak_15 history_group_2 fifo_full pair_reset fetch_open))
mutant-survivors-bad: $(MUTANT_SEDS)
	$(call mutant_copy,$(MUTANT_BENCH)/peak_15,rtl/part/part_peak.sv,tests/cases/mutant_peak_15.sed)
	$(foreach run,$(CLOCK_GATE_RUNS),$(call peak_check_run,$(MUTANT_BENCH)/peak_15,$(call mutant_rtl,$(MUTANT_BENCH)/peak_15,rtl/part/part_peak.sv),$(run),tracker 15 took a sum at the end of pass [0-9]* where no lane held its pair))
	$(call mutant_copy,$(MUTANT_BENCH)/history_group_2,rtl/part/sos_part.sv,tests/cases/mutant_history_group_2.sed)
	$(foreach run,$(CLOCK_GATE_RUNS),$(call clock_gate_run,$(MUTANT_BENCH)/history_group_2,$(call mutant_rtl,$(MUTANT_BENCH)/history_group_2,rtl/part/sos_part.sv),$(run),history group 2's gated clock ran with no row due for it and no reset))
	$(call mutant_copy,$(MUTANT_BENCH)/fifo_full,rtl/part/part_divider.sv,tests/cases/mutant_fifo_full.sed)
	$(call part_bench_run,$(MUTANT_BENCH)/fifo_full,$(call mutant_rtl,$(MUTANT_BENCH)/fifo_full,rtl/part/part_divider.sv),held run gave [0-9]* records for 3 windows instead of 48)
	$(call mutant_copy,$(MUTANT_BENCH)/pair_reset,rtl/part/part_divider.sv,tests/cases/mutant_pair_reset.sed)
	$(call part_bench_run,$(MUTANT_BENCH)/pair_reset,$(call mutant_rtl,$(MUTANT_BENCH)/pair_reset,rtl/part/part_divider.sv),divider's pair counter reads [1-9][0-9]* in a core reset)
	$(call mutant_copy,$(MUTANT_BENCH)/fetch_open,rtl/part/part_window_seq.sv,tests/cases/mutant_fetch_open.sed)
	$(call part_bench_run,$(MUTANT_BENCH)/fetch_open,$(call mutant_rtl,$(MUTANT_BENCH)/fetch_open,rtl/part/part_window_seq.sv),nbr_out changed from 0000 to [0-9a-f]* with no window running)
	@echo "the tracker assertions caught tracker 15 taking a sum in passes without its pair, the history assertions caught group 2's gate open in every pass, and the partition bench caught lost records, the pair counter out of reset and nbr_out loaded outside reads"

CI_TARGETS += peak-checks-rtl part-bench-rtl mutant-survivors-bad
