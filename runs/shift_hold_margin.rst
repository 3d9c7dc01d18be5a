Flat removal margin of the core reset synchronizer in shift
============================================================

Release 1.0 passes flat timing, but in scan shift at the fast corner the removal check of ``u_sync_rst_core.held`` against ``rst_n`` has only 0.013 ns. The top's own sign-off gives the same endpoint 0.130 ns. This record finds which term of the path takes the difference.

The layouts are those of release 1.0 (commit 820b041), built again at 4 threads. We ran ``signoff run signoff/sos_part.toml --only parasitics,slack -j 3`` and the same for the top, which both pass (hold 0.097 ns at the partition and 0.101 ns at the top, as in the release), and then ``make flat-timing`` with ``FLAT_PARASITICS`` pointing at those two extractions. It ends ``FLAT TIMING PASS`` in both modes with::

    PASS flat_hold_shift_fast: worst slack 0.013 ns, total negative 0.000 ns
    PASS flat_removal_shift_fast: worst slack 0.013 ns at u_sync_rst_core.held$_DFF_PN0_/RESET_B

The path reports below come from the same netlists, parasitics and shift constraints, read as ``scripts/flat_timing.tcl`` reads them, with ``report_checks -path_delay min -format full_clock_expanded`` to that pin.

The path
--------

In shift ``rst_n`` carries a minimum input delay of 0 against ``clk``, taken at the register that the constraints' ``at_mean_arrival`` procedure finds nearest the mean clock arrival (``-reference_pin``). The flat report, fast corner, shortened::

    1.7010 ^ u_part0/clkbuf_leaf_52__00273_/Y (sg13g2_inv_4)
    1.7024 ^ u_part0/u_row_fetch.own[69]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
    1.7024 ^ input external delay
    1.7543 ^ port_in14555/X (sg13g2_buf_4)
    1.8666 ^ hold28440/X (sg13g2_dlygate4sd2_1)
    1.9068 ^ hold28441/X (sg13g2_buf_1)
    1.9778 ^ reset_rst_n_root/X (sg13g2_buf_4)
    1.9829 ^ u_sync_rst_core.held$_DFF_PN0_/RESET_B (sg13g2_sdfrbpq_1)
    ...
    1.9922 ^ clkbuf_leaf_19_clk_free13907/X (sg13g2_buf_1)
    1.9925 ^ u_sync_rst_core.held$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
    2.0425   clock uncertainty
    2.0425   clock reconvergence pessimism
    1.9700   library removal time
    0.0129   slack (MET)

The top's sign-off report of the same check (``build/signoff/sos_top/timing/shift/fast_1p32V_m40C/hold.rpt``) starts the input delay at a register of the top itself::

    1.8186 ^ u_datapath.u_speed.const_p00[6]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_1)
    1.8186 ^ input external delay
    2.0991 ^ u_sync_rst_core.held$_DFF_PN0_/RESET_B (sg13g2_sdfrbpq_1)
    1.9920 ^ u_sync_rst_core.held$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
    0.1297   slack (MET)

The launch side runs on early delays and the capture side on late ones, with the 5% derates of the constraints. The timer gives no reconvergence credit here, because the launch edge is the reference pin's and not a clock path of the check.

.. list-table:: Removal of ``u_sync_rst_core.held`` from ``rst_n``, shift, fast corner, ns
   :header-rows: 1

   * - term
     - top alone (sign-off)
     - flat
   * - launch clock at the reference register, early
     - 1.8186
     - 1.7024
   * - minimum input delay
     - 0.0
     - 0.0
   * - data path from ``rst_n`` to ``RESET_B``, early
     - 0.2805
     - 0.2805
   * - of that, the two hold repair cells
     - 0.1525
     - 0.1525
   * - capture clock at ``held/CLK``, late
     - 1.9920
     - 1.9925
   * - hold uncertainty
     - 0.050
     - 0.050
   * - library removal time
     - -0.0726
     - -0.0726
   * - slack
     - 0.1297
     - 0.0129

Only the launch edge differs. The input delay, the reset path, the capture clock, the uncertainty and the removal time are the same to within 0.5 ps.

Cause
-----

The reference register is the one nearest the mean clock arrival of the netlist that reads the constraints. At the top alone the partitions are hard blocks and the mean is taken over the top's 5,474 registers. Flat it is taken over all 35,022, and 29,548 of them lie in the partitions, which the clock reaches earlier. The arrivals below are the midpoints of early and late, on sign-off's extraction, from the flat session.

.. list-table:: Clock arrival of ``clk`` at the registers, ns
   :header-rows: 1

   * - registers
     - count
     - fast mean
     - slow mean
   * - top, band branch
     - 5,389
     - 1.915
     - 4.385
   * - top, ungated branch (``clk_free``)
     - 85
     - 1.902
     - 4.206
   * - each partition
     - 7,387
     - 1.753 to 1.775
     - 4.084 to 4.134
   * - all, flat
     - 35,022
     - 1.789
     - 4.147
   * - ``u_sync_rst_core.held``
     - 1
     - 1.898
     - 4.232
   * - top alone reference, ``const_p00[6]``
     - 1
     - 1.915
     - 4.381
   * - flat reference, ``u_part0/u_row_fetch.own[69]``
     - 1
     - 1.792
     - 4.145

So the reference moves 0.12 ns earlier in the flat view, and the margin drops by the same amount. The synchronizer's clock is not late. Its branch reaches it 0.017 ns before the top's mean, and the 0.17 ns between launch and capture in the top's own path is the derate on about 1.9 ns of latency on each side. The reset tree is not early either. Its path is unchanged and already carries the 0.15 ns that the flow added for this endpoint. At the detail route stage the flow's shift hold repair saw it at -0.016 ns, put ``hold28440`` and ``hold28441`` on the port's net, and ended at 0.107 ns on its own extraction (0.130 ns at sign-off).

The margin is therefore the flow's repair, aimed at the top's own reference. What the flat view takes away comes from the constraint's reference following the netlist, and it is as large as it is because the layout leaves the top's registers 0.14 ns (fast) and 0.25 to 0.30 ns (slow) behind the partitions' on sign-off's extraction. At the clock tree stage the branches had been balanced on the flow's estimates to 1.800 ns for the band and 1.765 to 1.795 ns for the partitions at the fast corner. Placement of the synchronizer and of its clock branch plays no part.

``ring_rst_n`` shows the same effect on ``u_sync_rst_ring``. Its reference moves from ``u_ring.frozen[22]`` (1.641 ns) to ``u_part2/u_ring.holding[2]`` (1.549 ns), and the margin drops from 0.153 ns to 0.061 ns.

.. list-table:: Worst shift hold and removal ends, fast corner, ns
   :header-rows: 1

   * - endpoint
     - top alone
     - flat
   * - ``u_sync_rst_core.held`` removal
     - 0.130
     - 0.013
   * - ``u_sync_rst_core.meta`` removal
     - 0.131
     - 0.014
   * - ``u_sync_rst_ring.held`` removal
     - 0.153
     - 0.061
   * - ``u_sync_rst_ring.meta`` removal
     - 0.154
     - 0.062
   * - ``u_seq.valid_q[2]/D`` hold, from ``smp2_valid``
     - 0.184
     - 0.066
   * - ``u_datapath.u_fit.p12[1][6]/SCD`` hold
     - 0.101
     - 0.100
   * - ``u_part0/u_capture.valid/D`` hold, from ``smp0_valid``
     - 
     - 0.096
   * - ``u_part0/u_ring_reset.meta`` removal
     - 
     - 0.500

The two partition ends are not timed at the top alone. Every input port of the top carries its minimum delay against the same reference, so each hold check from a port into a top register loses the same 0.12 ns flat (``u_seq.valid_q[2]`` from 0.184 to 0.066 ns), while paths between registers keep their slack (``p12[1][6]`` at 0.101 and 0.100 ns).

What would change it
--------------------

The smallest change is in the flow. During the top's shift repairs, the clock pins of the four flops that the tester's resets reach directly would take a hold uncertainty of 0.17 ns instead of 0.05 ns, which covers the 0.12 ns by which the flat reference leads the top's. The repair then aims at about 0.22 ns at the top alone and leaves about 0.10 ns flat. In ``flow/top_settings.tcl``, after ``set hold_margin 0.10`` (line 92)::

    # Flat timing takes the tester's reset edge at a partition register, 0.12 ns before the
    # top's own reference at the fast corner, so shift repair gives the port synchronizers that much more.
    set reset_sync_hold_uncertainty 0.17

and in ``read_constraints`` of ``flow/load.tcl``, after ``read_sdc`` (line 64)::

    if {[info exists ::reset_sync_hold_uncertainty]} {
        set pins [get_pins {u_sync_rst_core.*/CLK u_sync_rst_ring.*/CLK}]
        if {$mode eq "shift"} {
            set_clock_uncertainty -hold $::reset_sync_hold_uncertainty $pins
        } else {
            unset_clock_uncertainty -hold $pins
        }
    }

The func branch is needed because a pin's uncertainty stays through the next ``read_sdc``. This one procedure feeds every shift repair of the top, in ``flow/global_route.tcl`` (lines 21 and 22) and in ``repair_routed_hold`` (``flow/load.tcl``, lines 172 and 173), which the detail route and both ECO rounds call. The partition has no such setting and is unchanged. We tried these commands on the flat session. The pattern finds exactly the four flops, the slack of ``held`` goes from 0.0129 to -0.1071 ns and back to 0.0129 ns after the unset, and without the unset a second ``read_sdc`` keeps the 0.17 ns.

This change has costs. The port buffers and the reset tree roots are marked dont_touch, so the repair can only add delay on the port nets between them, about 0.09 ns on ``rst_n`` and 0.07 ns on ``ring_rst_n`` at the fast corner, and roughly 2.3 times that at the slow one. That comes off the shift recovery of ``u_freeze_ring.verdict`` (0.567 ns flat at the slow corner), leaving it about 0.35 ns. The ``D`` and ``SCD`` ends of both ``held`` flops (0.168 and 0.166 ns flat) also lose 0.12 ns in the repair's view and may take a delay cell each.

The same setting does not cover the other ports. After it the worst flat shift end would be ``u_seq.valid_q[2]`` from ``smp2_valid`` at 0.066 ns, which still keeps more than the hold uncertainty.

The other ways are larger. Balancing the top's branches on extracted wires against the partitions' mean would close the 0.14 ns at its source, but it moves every path between the levels. Taking the reference from a fixed register in ``sdc/sos_top.sdc`` would make both views agree, but the flat mean is the one that a tester's edge meets across the whole chip, so we keep it.

Outcome in release 1.1
----------------------

The change went into the flow as described (``reset_sync_hold_uncertainty`` and ``reset_sync_clock_pins`` in ``flow/top_settings.tcl``, applied in ``read_constraints``). On the layouts of release 1.1 (``runs/release_1_1.rst``), flat removal in shift at the fast corner is +0.288 ns, now at ``u_sync_rst_core.meta``, against +0.013 ns in 1.0, and shift recovery at the slow corner is +2.621 ns. Those layouts also carry the spare cells, so the two figures are not the change's alone.

The same flat reference now costs the top's ``res_data`` outputs their hold margin. In both modes at the fast corner they miss by up to 0.022 ns flat, while the top alone meets them with +0.133 ns. The change above covers only the port synchronizers, and an output port needs the same kind of margin in the top's repair. Commit 786d759 gives it: the top's repairs hold ``res_data``, ``res_valid`` and the core scan outputs to 0.15 ns more hold (``runs/release_1_1_fixes.rst``). In the release run at c6883af flat hold is +0.064 ns at the fast corner in both modes, and flat shift removal +0.116 ns at ``u_sync_rst_core.meta``.

Not run
-------

Before release 1.1 no layout had been built with the change, so the figures after it in the section above are estimates from the slacks. Only shift at the fast corner was examined in detail. The func mode and the slow corner were read only for the flat summary and the recovery figures quoted here.
