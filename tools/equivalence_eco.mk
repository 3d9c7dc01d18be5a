# Functional metal-only ECOs
# Each RTL is proved against its own synthesized netlist as tools.mk does, and each synthesized
# netlist is compared with the ECO's final netlist register by register, with scan_en held at
# 0 and the scan outputs left out, since synthesis has no chains. The new RTL's netlist must
# prove, and the base's must differ at the changed registers alone. The scan_out lines are
# rewritten for both netlist formats. The summary must refuse the two comparisons swapped.
# $(call equivalence_paired_job,GOLDEN,CANDIDATE,WORK_DIR,LIBRARIES)
define equivalence_paired_job
	rm -rf $(3) && mkdir -p $(3)/in
	for side in golden:$(1) candidate:$(2); do \
		sed -e '/^    scan_out,$$/d' -e 's/, scan_out);$$/);/' -e 's/^\( *\)output \[4:0\] scan_out;$$/\1wire [4:0] scan_out;/' \
			$${side#*:} > $(3)/in/$${side%%:*}.v; \
	done
	cp $(4) $(3)/in/
	{ echo "input_paths:"; \
	  echo "  - ['in/golden.v']"; \
	  echo "  - ['in/candidate.v']"; \
	  echo "verilog_design1_top: 'sos_top'"; \
	  echo "verilog_design2_top: 'sos_top'"; \
	  echo "liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(foreach lib,$(4),'in/$(notdir $(lib))')))]"; \
	  echo "registers: paired"; \
	  echo "clock: ['clk', 'ring_clk']"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "control_rule: off"; \
	  echo "threads: $(THREADS)"; \
	  echo "report_json: report.json"; \
	  echo "budget_wall_s: 1800"; } > $(3)/job.yaml
	cd $$(readlink -f $(3)) && { $(EQCHECK) --config job.yaml > equivalence.log 2>&1; echo $$? > exit_code; }
	tail -n 2 $(3)/equivalence.log
endef

# $(call equivalence_eco,TOP,RTL_FILES,SYNTH,STAGES_DIR,BASE_RTL_FILES,BASE_SYNTH,BASE_STAGES_DIR,FINAL,WORK_DIR,LIBRARIES,CHANGED_REGISTERS)
define equivalence_eco
	@for file in $(3) $(6) $(8); do test -r $$file || { echo "FAIL equivalence: cannot read $$file"; exit 1; }; done
	$(call equivalence_paired_job,$(3),$(8),$(9)/layout,$(10))
	$(call equivalence_paired_job,$(6),$(8),$(9)/base,$(10))
	$(call equivalence,$(1),$(2),$(9)/layout/in/golden.v,$(4),$(9)/rtl,$(10))
	$(call equivalence,$(1),$(5),$(9)/base/in/golden.v,$(7),$(9)/base_rtl,$(10))
	python3 tools/equivalence_eco.py --top $(1) --rtl-report $(9)/rtl/report.json --base-rtl-report $(9)/base_rtl/report.json \
		--layout-report $(9)/layout/report.json --base-report $(9)/base/report.json --final $(8) \
		--changed $(11) | tee $(9)/summary.log
	! python3 tools/equivalence_eco.py --top $(1) --rtl-report $(9)/rtl/report.json --base-rtl-report $(9)/base_rtl/report.json \
		--layout-report $(9)/base/report.json --base-report $(9)/layout/report.json --final $(8) \
		--changed $(11) > $(9)/summary_swapped.log
	grep -q '^FAIL layout: NOT-EQUIVALENT (exit 1)' $(9)/summary_swapped.log
	grep -q '^FAIL base: EQUIVALENT (exit 0), a proved difference was expected' $(9)/summary_swapped.log
	@echo "with the base and the new netlist swapped, the summary refused both comparisons"
endef
