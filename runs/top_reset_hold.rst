Top: the shift mode's reset removal at the core synchronizer
============================================================

Found
-----

The top built from 7781a68's RTL (4 threads, seed 7, run ``top_route_12``) ended its flow with ``TIMING final mode shift hold_ns -0.005``. On sign-off's extraction of the layout before the last ECO round (``12_eco_signoff``), at the fast corner in shift, the removal check of ``rst_n`` at ``u_sync_rst_core.meta`` and ``.held`` read -0.027 and -0.024 ns, with the flow's 0.17 ns of hold uncertainty at the synchronizers (``reset_sync_hold_uncertainty``, which allows for the shift reference moving 0.12 ns earlier in flat timing). The layout of 9330d07 read +0.133 ns on the same check.

Cause: the free clock's subtree now reaches ``u_sync_rst_core`` in 12 inverter levels, against 9 before, so its clock arrives 0.24 ns after the core's mean arrival (1.982 against 1.741 ns), which is the reference of the input delay, where 9330d07's arrived 0.04 ns after it (1.829 against 1.787 ns). The ECO's hold repair saw both ends, added one buffer (-0.050 to -0.010 ns) and then stopped with RSZ-0064: every further cell on the shared part of the reset path also delays ``rst_n`` into the freeze handshake (``u_freeze_ring.*`` ``RESET_B``), whose recovery check in shift has 0.04 ns of slack. The branch from ``reset_rst_n_root`` to the two synchronizer flops is a held reset-tree net, which the repair does not touch.

Fix
---

``flow/top_eco.tcl`` now mends each hold end that the repair leaves below ``hold_margin``, in shift and then in func, with an ``sg13g2_dlygate4sd3_1`` ahead of that end's own pin (``hold_mend_cell``, up to ``hold_mend_rounds`` = 3 in series). A held net is released for the insertion, and it and the new net are held again after it. A cell that would make the mode's worst setup slack negative is taken out again and the end is reported as left.

Result, same build (``make route-top THREADS=4``, run ``top_reset_hold_1``):

::

    ECO hold shift u_sync_rst_core.meta$_DFF_PN0_/RESET_B: -0.010 ns, +0.236 ns after eco_hold26160 (round 1)
    ECO hold shift u_sync_rst_core.held$_DFF_PN0_/RESET_B: -0.007 ns, +0.234 ns after eco_hold26161 (round 1)
    ECO hold shift: 2 delay cells
    ECO hold func: 0 delay cells
    TIMING final worst_slack_ns 0.548 wns_ns 0.000 tns_ns 0.00 hold_ns 0.109
    TIMING final mode shift hold_ns 0.109

The second ECO round found nothing to mend. Setup at the slow corner is unchanged at +0.548 ns on the flow's extraction.

The shift mode's recovery
-------------------------

The ECO rehearsal's timing report of this layout (``make eco-top ECO_CHANGE=eco/rehearsal_top.eco``, flow's extraction) then failed before any change: shift setup at the slow corner read -0.064 ns, on the recovery check of ``rst_n`` into ``u_freeze_ring.copying`` (``RESET_B``), whose path runs from the port through seven repeaters and the freeze synchronizer's bypass across the die. Sign-off's extraction of the same layout gave +0.02 ns. Three hold buffers on the port's own chain, ahead of ``reset_rst_n_root`` (``hold26155``, ``hold26159``, ``hold26156``, 0.49 ns at the slow corner), were there only for the synchronizers' removal, which the previous step now mends at their own pins.

The ECO now first takes the hold buffers out of each reset port's chain ahead of its reset tree (``reset_ports``, ``rst_n`` and ``ring_rst_n``) and holds the chain's nets while the hold repair runs, so that the repair cannot put them back on the shared part; the chain's own dont_touch is set back after. The buffer that the port drives directly stays (RSZ-0097, a port's feedthrough buffer), and so did one delay cell on ``ring_rst_n``'s chain (``hold26120``, also RSZ-0097). Result, same build (run ``top_reset_hold_2``):

::

    ECO reset port rst_n: 2 hold buffers taken out (hold26155 hold26156)
    ECO reset port ring_rst_n: 3 hold buffers taken out (hold26114 hold26115 hold26120)
    ECO hold shift u_sync_rst_core.meta$_DFF_PN0_/RESET_B: -0.162 ns, +0.084 ns after eco_hold26159 (round 1)
    ECO hold shift u_sync_rst_core.held$_DFF_PN0_/RESET_B: -0.159 ns, +0.082 ns after eco_hold26160 (round 1)
    ECO hold shift u_sync_rst_core.meta$_DFF_PN0_/RESET_B: +0.081 ns, +0.315 ns after eco_hold26161 (round 2)
    ECO hold shift u_sync_rst_core.held$_DFF_PN0_/RESET_B: +0.082 ns, +0.317 ns after eco_hold26162 (round 2)
    TIMING final worst_slack_ns 0.547 wns_ns 0.000 tns_ns 0.00 hold_ns 0.109
    TIMING final mode shift hold_ns 0.109

That run's ``ECO reset port`` lines named the buffers chosen for removal as taken out; the tool's own count (RSZ-0026) was 1 of 2 and 2 of 3, with the rest refused as above, and the line now also names the buffers left in place. The rehearsal's timing report on this layout then read shift setup +0.323 ns at the slow corner (was -0.064 ns), func setup +0.547 ns, and hold +0.109 ns at the fast corner in both modes. The sign-off figures of this layout are those of the release run.

After the release, the procedures were restructured without a change of behaviour: one walk of a reset port's chain (``reset_port_chain``) serves the clearing, the holding and the release of its nets, and the held net of a mended end is taken from the pin itself (``sta::sta_to_db_pin``). The top's ECO rounds and final stage, run again with it in main's build folder, printed the same ``ECO`` lines and wrote a final DEF and netlist equal to those of the release run at efe29b0, apart from their headers.
