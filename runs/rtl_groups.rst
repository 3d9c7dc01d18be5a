Partition: column groups and pair lookup defined once
=====================================================

The power change (3a85a0e) wrote the history's three column groups three times: ``sos_pkg::shift_groups`` named the elements of each group, ``part_history`` had a ``GROUP`` localparam of its own, and ``part_window_seq`` spelt out which groups need each SRAM read. ``part_peak`` scanned the same passes and lanes for ``job_pair == PAIR`` in both ``lane_passes()`` and ``pass_lags()``.

Change
------

- ``sos_pkg`` gains ``element_group(e)``, the gate of each element column, and ``element_bank(e)``, the SRAM that holds each element (element 16 is the eastern neighbor's element 0, read from its bank 0). ``shift_groups`` and the new ``bank_groups(b)`` are built from them.
- ``part_history`` takes its gate from ``element_group``, ``part_window_seq`` enables each SRAM from ``bank_groups``, and ``part_row_fetch`` takes each element's read word from ``element_bank``.
- ``part_peak`` has one predicate, ``holds_pair(pass, lane)``, that both of its tables use.

Registers, their names and their next states are meant to stay as they were.

Evidence
--------

All runs at 4 threads, on the RTL of this change before its commit (working tree on baa67e7, with the equivalence recipe of a9cd5df).

- Locked bench: ``signoff run signoff/sos_top.toml --only design,bench``, 16 of 16 items passed in 43 s, with the same figures as before (window 1,117 cycles, frame 58,903, fit window 448).
- ``make equivalence-rtl-part EQUIVALENCE_RTL_BASE=HEAD`` (base 9330d07's RTL, unchanged since 3a85a0e): the base RTL proved equal to the partition netlist that synthesis made from the new RTL, EQUIVALENT (exit 0), with its four SRAMs compared at their pins. ``make equivalence-rtl-top EQUIVALENCE_RTL_BASE=HEAD``: EQUIVALENT (exit 0), six boxes. The flow's own equivalence stage proves the new RTL against its stitched netlist in every run, so the change keeps the function.
- The same job with release 1.2's folded RTL (f04b885) as the base fails as it should: NOT-EQUIVALENT (exit 1), first at ``u_mem3``'s memory enable, with 400 points that differ and the new ``groups_pipe`` registers without partner. That is the power change, which restructured state.

Synthesis of the partition is not the same netlist as before: 31,033 cells (22,489 without buffers and inverters) against 30,791 (22,481) from 9330d07's RTL, with the same 7,478 flops. The difference lies in the buffers that synthesis adds, which the flow's first repair replaces. The layouts are built again from this RTL for the release.
