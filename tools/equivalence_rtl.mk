# An earlier commit's RTL against the current synthesized netlist
# The base commit's RTL is read as the equivalence stage reads its
# reference and proved against the netlist that synthesis made from the
# current RTL, with that synthesis's hints, and with its scan outputs taken
# off as the stage takes them off the stitched netlist. The stitched netlist is proved
# against the current RTL in every flow run, so a proof here shows a change
# of the RTL to keep every register's next state and every output. A change
# that restructures state does not prove, and the locked bench is then its
# evidence. Only a proof passes: a difference or an undecided point fails.
EQUIVALENCE_RTL_BASE ?=
EQUIVALENCE_RTL := build/equivalence_rtl

# $(call netlist_without_scan_out,NETLIST,OUT): the scan outputs taken off as the stage takes them
define netlist_without_scan_out
	sed -e 's/, scan_out);$$/);/' -e 's/^  output \[4:0\] scan_out;$$/  wire [4:0] scan_out;/' $(1) > $(2)
	! grep -q '^ *output .*scan_out' $(2)
endef

# $(call equivalence_rtl,TOP,RTL_FILES,BASE_COMMIT,WORK_DIR,NETLIST,STAGES_DIR,LIBRARIES)
define equivalence_rtl
	@test -n "$(3)" || { echo "FAIL equivalence: name the base commit, as in EQUIVALENCE_RTL_BASE=COMMIT"; exit 1; }
	rm -rf $(4) && mkdir -p $(4)/base
	git archive --format=tar $(3) rtl | tar -x -C $(4)/base
	@for file in $(2); do \
		test -r $(4)/base/$$file || { echo "FAIL equivalence: $(3) has no $$file"; exit 1; }; \
	done
	git rev-parse $(3) > $(4)/base_commit
	$(call netlist_without_scan_out,$(5),$(4)/netlist.v)
	$(call equivalence,$(1),$(addprefix $(4)/base/,$(2)),$(4)/netlist.v,$(6),$(4)/proof,$(7))
endef

.PHONY: equivalence-rtl-part equivalence-rtl-top
equivalence-rtl-part: $(PART)/synth/sos_part.v
	$(call equivalence_rtl,sos_part,$(PART_RTL),$(EQUIVALENCE_RTL_BASE),$(EQUIVALENCE_RTL)/sos_part,$<,$(PART)/synth/stages,$(PART_EQUIVALENCE_LIBS))

equivalence-rtl-top: $(TOP)/synth/sos_top.v
	$(call equivalence_rtl,sos_top,$(TOP_RTL),$(EQUIVALENCE_RTL_BASE),$(EQUIVALENCE_RTL)/sos_top,$<,$(TOP)/synth/stages,$(TOP_EQUIVALENCE_LIBS))
