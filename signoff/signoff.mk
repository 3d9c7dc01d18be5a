# Sign-off runs that CI makes: the bench and its mutants, and the early
# constraint checks of each level. Each run has its own folder, since a run
# empties the folder it writes.
SIGNOFF ?= signoff
CI_OUT := build/ci

.PHONY: signoff-bench-top signoff-bench-part signoff-early-part signoff-early-top

signoff-bench-top:
	$(SIGNOFF) run signoff/sos_top.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/bench_top

signoff-bench-part:
	$(SIGNOFF) run signoff/sos_part.toml --only lock,design,bench --out $(CI_OUT)/bench_part

# The partition on its placed and stitched DEF, the top on its synthesized
# netlist with the routed partition's timing view of each corner.
signoff-early-part: $(PART)/5_scan_stitch.odb
	$(SIGNOFF) run signoff/sos_part.toml --early $(PART)/5_scan_stitch.def --out $(CI_OUT)/early_part

signoff-early-top: $(TOP)/synth/sos_top.v $(PART)/sos_part_typ.lib $(PART)/sos_part_fast.lib
	$(SIGNOFF) run signoff/sos_top.toml --early $< --out $(CI_OUT)/early_top

CI_TARGETS += signoff-bench-top signoff-bench-part signoff-early-part signoff-early-top
