run,level,rtl,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,utilization_pct,record
part_synth_1,sos_part,3092daa,synthesis,0.000,0.00,,,,1634615,,part_first_synthesis.rst
part_place_1,sos_part,3092daa,detailed placement,-0.661,-20.84,-0.230,0.099,,1767062,56.1,part_sram_read_path.rst
part_place_2,sos_part,3092daa,detailed placement,0.000,0.00,-0.244,0.095,,1767541,56.1,part_sram_read_path.rst
part_ci_1,sos_part,3092daa,scan stitching,0.000,0.00,-0.394,0.095,,1766821,56.1,part_continuous_flow.rst
top_place_1,sos_top,before 03eaa33,detailed placement,-4.354,-429.86,-0.635,,,916541,50.2,top_north_ports.rst
top_place_2,sos_top,before 03eaa33,detailed placement,-0.739,-55.56,-0.676,,,909681,38.6,top_north_ports.rst
top_place_3,sos_top,before 03eaa33,detailed placement,-0.756,-47.46,-0.689,0.099,,887570,38.5,top_north_ports.rst
top_place_4,sos_top,before 03eaa33,detailed placement,-1.723,-52.97,-0.679,0.099,,,,top_north_ports.rst
top_place_5,sos_top,before 03eaa33,detailed placement,0.000,0.00,-0.683,0.099,,899729,35.8,top_north_ports.rst
part_place_3,sos_part,7e61a9a,detailed placement,0.000,0.00,-0.367,0.096,,1814511,56.5,part_sram_read_path.rst
top_place_6,sos_top,7e61a9a,detailed placement,-0.204,-1.16,-0.692,0.099,,894852,35.6,top_north_ports.rst
part_lanes,sos_part,2413209,synthesis (8/12/16 lanes),,,,,,,,part_lane_count.rst
top_place_7,sos_top,3fdb9fd,detailed placement,-2.238,-227.21,-0.699,,,896367,35.7,top_fit_paths.rst
top_place_8,sos_top,65e0c9f,detailed placement,0.000,0.00,-0.673,0.100,,895594,34.9,top_fit_paths.rst
part_route_1,sos_part,d1df8e1,sign-off (first routed layout),0.000,0.00,-0.437,0,0,1809153,57.5,part_first_signoff.rst
part_route_2,sos_part,d1df8e1,sign-off,0.000,0.00,0.082,0,0,1802563,57.3,part_first_signoff.rst
top_route_1,sos_top,5c2909f,global route (failed),0.000,0.00,-0.011,8160,,920587,35.9,top_first_route.rst
top_route_2,sos_top,5c2909f,final,0.000,0.00,-0.032,0,2,938753,31.3,top_first_route.rst
top_signoff_1,sos_top,5c2909f,sign-off (first full run),-2.868,-101.79,0.081,0,,930561,31.0,top_first_route.rst
top_route_3,sos_top,5c2909f,sign-off (layout and timing),-1.479,-12.52,0.029,0,2,931550,31.1,top_first_route.rst
part_route_3,sos_part,5c2909f,sign-off (second pass),0.000,0.00,0.061,0,0,746297,57.3,top_second_route.rst
top_route_4,sos_top,5c2909f,sign-off timing (port row and reset fence),-0.085,-0.08,,0,0,,,top_second_route.rst
top_route_5,sos_top,5c2909f,sign-off timing (ECO on the flow's extraction),-0.335,-0.34,,0,0,,,top_second_route.rst
top_signoff_2,sos_top,5c2909f,sign-off (ECO on sign-off's extraction; IR over),0.000,0.00,0.111,0,0,744810,,top_second_route.rst
top_signoff_3,sos_top,5c2909f,sign-off (12 um feed spines),0.000,0.00,0.107,0,0,756955,31.2,top_second_route.rst
top_route_6,sos_top,5c2909f,clock tree (parasitics by corner; fence pulled reset buffers back),-19.668,-87.35,0.046,,,754379,31.1,flow_parasitics.rst
part_route_4,sos_part,5c2909f,final (parasitics by corner),0.000,0.00,0.101,0,0,766472,57.9,flow_parasitics.rst
top_route_7,sos_top,5c2909f,final (parasitics by corner),0.000,0.00,0.100,0,0,775259,31.8,flow_parasitics.rst
part_signoff_4,sos_part,5c2909f,sign-off timing and electrical (parasitics by corner),0.000,0.00,0.099,,,,,flow_parasitics.rst
top_signoff_4,sos_top,5c2909f,sign-off timing and electrical (parasitics by corner),0.000,0.00,0.101,,,,,flow_parasitics.rst
part_route_5,sos_part,5c2909f,final (trunk check failed: 20.8 um Metal2 drop to the root buffer),0.000,0.00,0.102,,0,745163,57.3,clock_trunk_access.rst
part_route_6,sos_part,5c2909f,sign-off timing (trunk ends held),0.000,0.00,0.085,,0,745163,57.3,clock_trunk_access.rst
top_route_8,sos_top,5c2909f,clock tree (stopped: held buffers across a fence),,,,,,,,clock_trunk_access.rst
top_route_9,sos_top,5c2909f,detailed route (trunk check failed: 16.4 um Metal2 beside a 2 um column and 0.8 um taper),0.000,0.00,0.110,,0,744102,30.8,clock_trunk_access.rst
top_route_10,sos_top,5c2909f,final (trunk check failed: 0.8 um default-width taper),0.000,0.00,0.110,,0,745795,30.8,clock_trunk_access.rst
top_route_11,sos_top,5c2909f,sign-off timing (trunk ends held),0.000,0.00,0.106,,0,747816,30.9,clock_trunk_access.rst
part_route_7,sos_part,5c2909f,clock tree (func read after shift kept the resets' input delay),-14.622,-83.53,0.100,,,746254,57.1,reset_trees.rst
top_route_12,sos_top,5c2909f,clock tree (released reset through the whole tree),-0.706,-3.19,0.019,,,736953,30.5,reset_trees.rst
top_route_13,sos_top,5c2909f,detailed route (tree nets named like their buffers lost their parasitics),0.000,0.00,0.088,,0,763100,31.4,reset_trees.rst
top_route_14,sos_top,5c2909f,sign-off timing (tree head at the registers' centre; clocks port skew 0.586 ns),0.000,0.00,0.108,,0,763247,31.4,reset_trees.rst
top_route_15,sos_top,5c2909f,sign-off timing (tree head at the source),0.000,0.00,0.104,,0,755950,31.2,reset_trees.rst
top_route_16,sos_top,5c2909f,sign-off timing (spine to the partitions' pins; crossing bound by 0.046 ns),0.000,0.00,0.100,,0,752441,31.0,reset_trees.rst
part_route_8,sos_part,5c2909f,sign-off timing (resets as tester inputs in shift and reset trees),0.000,0.00,0.076,,0,745602,57.3,reset_trees.rst
top_route_17,sos_top,5c2909f,sign-off timing (resets as tester inputs in shift and reset trees),0.000,0.00,0.101,,0,753865,31.1,reset_trees.rst
part_route_9,sos_part,5c2909f,final (trunk check failed: 1.1 um Metal2 into a first-level trunk buffer after the parasitics merge),0.000,0.00,0.101,,0,758978,57.7,clock_trunk_access.rst
part_route_10,sos_part,5c2909f,final (trunk check failed: 2.1 um Metal2 from the side past Metal2 blocked above and below the pin),0.000,0.00,0.101,,0,758920,57.7,clock_trunk_access.rst
part_route_11,sos_part,5c2909f,final (trunk check passed; Metal2 ring over a grid via stack),0.000,0.00,0.101,,0,758994,57.7,clock_trunk_access.rst
part_route_12,sos_part,5c2909f,sign-off timing (first-level trunk buffer inputs ringed),0.000,0.00,0.098,,0,758994,57.7,clock_trunk_access.rst
top_route_18,sos_top,5c2909f,final (on the ringed partition),0.000,0.00,0.102,,0,757271,31.2,clock_trunk_access.rst
top_scan_1,sos_top,5c2909f,sign-off equiv rtl slack (scan order; second ECO round),0.000,0.00,0.074,0,0,747379,30.9,top_scan_order.rst
part_signoff_5,sos_part,5c2909f,make signoff at b12ac4c (second-pass layouts),0.000,0.00,0.061,0,0,746297,57.3,closure_signoff.rst
top_signoff_5,sos_top,5c2909f,make signoff at b12ac4c (OPEN: equiv and rtl; own checks: flat timing and trunks fail),0.000,0.00,0.107,0,0,756955,31.2,closure_signoff.rst
part_signoff_6,sos_part,5c2909f,make signoff at 820b041 (SIGNOFF PASS),0.000,0.00,0.097,0,0,749554,57.4,closure_signoff.rst
top_signoff_6,sos_top,5c2909f,make signoff at 820b041 (SIGNOFF PASS; every own check passes),0.000,0.00,0.101,0,0,759854,31.3,closure_signoff.rst
part_release_1,sos_part,5c2909f,signoff --release at 820b041 (SIGNOFF PASS),0.000,0.00,0.097,0,0,749554,57.4,closure_signoff.rst
top_release_1,sos_top,5c2909f,signoff --release at 820b041 (SIGNOFF PASS),0.000,0.00,0.101,0,0,759854,31.3,closure_signoff.rst
part_signoff_7,sos_part,5c2909f,signoff -j 4 at 195f624 on the release layouts (SIGNOFF PASS),0.000,0.00,0.097,0,0,749554,57.4,view_stamps.rst
top_signoff_7,sos_top,5c2909f,signoff -j 4 at 5d30500 on the release layouts (SIGNOFF PASS),0.000,0.00,0.101,0,0,759854,31.3,view_stamps.rst
part_route_13,sos_part,5c2909f,final at 5d30500 (DEF and netlist byte-identical to the release's),0.000,0.00,0.101,,0,749554,57.4,flow_cleanup.rst
top_route_19,sos_top,5c2909f,final at 5d30500 (DEF and netlist byte-identical to the release's),0.000,0.00,0.107,,0,759854,31.3,flow_cleanup.rst
part_signoff_8,sos_part,5c2909f,make signoff at 0e418ef (SIGNOFF PASS; release 1.1 with spare cells),0.000,0.00,0.100,0,0,766628,57.9,release_1_1.rst
top_signoff_8,sos_top,5c2909f,make signoff at 0e418ef (SIGNOFF PASS; 32 of 35 steps: flat timing and idle power on their own count; partition trunk taper),0.000,0.00,0.097,0,0,802417,32.7,release_1_1.rst
part_release_2,sos_part,5c2909f,signoff --release at 0e418ef (SIGNOFF PASS),0.000,0.00,0.100,0,0,766628,57.9,release_1_1.rst
top_release_2,sos_top,5c2909f,signoff --release at 0e418ef (SIGNOFF PASS),0.000,0.00,0.097,0,0,802417,32.7,release_1_1.rst
part_eco_1,sos_part,5c2909f,metal-only ECO rehearsal on the release layout (SIGNOFF PASS with frozen base layers),0.000,0.00,0.100,0,0,766628,57.9,release_1_1.rst
part_eco_rehearsal_1,sos_part,5c2909f,metal-only ECO rehearsal sign-off at ae35156 (FAIL: record had no rows for sos_part_eco),0.000,0.00,0.100,0,0,766628,57.9,metal_eco_rehearsal.rst
part_spare_signoff_1,sos_part,5c2909f,sign-off of the released 56-island partition of 3c43bdf (SIGNOFF PASS),0.000,0.00,0.100,0,0,766628,57.9,metal_eco_rehearsal.rst
part_eco_rehearsal_2,sos_part,5c2909f,metal-only ECO rehearsal at 16cc1a6 (SIGNOFF PASS; equivalence base layers spare cells pass),0.000,0.00,0.100,0,0,766628,57.9,metal_eco_rehearsal.rst
top_eco_rehearsal_1,sos_top,5c2909f,metal-only ECO rehearsal at 16cc1a6 on the top of e8e244a (SIGNOFF PASS; equivalence base layers spare cells pass),0.000,0.00,0.097,0,0,802417,32.7,metal_eco_rehearsal.rst
part_spare_signoff_0,sos_part,5c2909f,sign-off of the first spare layout of 858e026 (53 islands; FAIL record only: figures against release 1.0's record),0.000,0.00,0.099,0,0,765210,,spare_cells.rst
top_spare_signoff_0,sos_top,5c2909f,sign-off of the first spare layout of 858e026 (87 islands; FAIL clocks: port skew 0.582 ns at u_seq.valid_q[2]; record against 1.0's figures; lvs drc power ir levels without the partition's run in place),0.000,0.00,0.101,0,0,808150,32.9,spare_cells.rst
top_spare_timing_2,sos_top,5c2909f,slack clocks electrical on the 129-island layout of 3c43bdf (FAIL clocks: port skew 0.563 ns at u_seq.valid_q[1]),0.000,0.00,0.102,,,,,spare_cells.rst
top_spare_timing_3,sos_top,5c2909f,slack clocks electrical with the valid registers kept in the band (e8e244a; PASS),0.000,0.00,0.097,,,,,spare_cells.rst
top_eco_2,sos_top,5c2909f,metal-only ECO rehearsal sign-off in the release's second folder (FAIL levels: that folder's partition run failed its record check),0.000,0.00,0.097,0,0,802417,32.7,release_1_1.rst
part_trunk_1,sos_part,5c2909f,routed with a 2 um Metal4 band along the SRAMs' edges without pins (FAIL clock trunks: 0.28 um at minimum width beside the band),0.000,0.00,0.101,,0,770726,58.1,release_1_1_fixes.rst
part_trunk_2,sos_part,5c2909f,routed with the trunk rule at the kit's spacing (FAIL clock trunks: 30.66 um on Metal2 beside u_mem2),,,,,,,,release_1_1_fixes.rst
part_trunk_3,sos_part,5c2909f,routed with the kit's spacing and the cluster buffers over the SRAM column moved east of it (clock trunks pass),0.000,0.00,0.102,,0,772223,58.1,release_1_1_fixes.rst
part_trunk_4,sos_part,5c2909f,routed with doubled spacing and the cluster buffers over the SRAM column moved east of it (clock trunks pass; taken into the flow),0.000,0.00,0.101,,0,772216,58.1,release_1_1_fixes.rst
top_output_hold_1,sos_top,5c2909f,routed with 0.15 ns more hold on the top's result and scan outputs on the part_trunk_1 partition (flat func pass; FAIL flat shift removal -0.052 ns at u_sync_rst_core.meta; flow setup -0.007 ns),-0.007,-0.01,0.103,,0,810244,33.0,release_1_1_fixes.rst
part_signoff_9,sos_part,5c2909f,make signoff at c6883af (SIGNOFF PASS; 33 of 35 steps: em-top and power-integrity-top on one row of the sign-off command's current file),0.000,0.00,0.097,0,0,772216,58.1,release_1_1.rst
top_signoff_9,sos_top,5c2909f,make signoff at c6883af (SIGNOFF PASS; 33 of 35 steps: em-top and power-integrity-top on one row of the sign-off command's current file),0.000,0.00,0.102,0,0,796219,32.5,release_1_1.rst
part_release_3,sos_part,5c2909f,signoff --release at c6883af (SIGNOFF PASS),0.000,0.00,0.097,0,0,772216,58.1,release_1_1.rst
top_release_3,sos_top,5c2909f,signoff --release at c6883af (SIGNOFF PASS),0.000,0.00,0.102,0,0,796219,32.5,release_1_1.rst
part_eco_rehearsal_3,sos_part,5c2909f,metal-only ECO rehearsal on the release layout of c6883af (SIGNOFF PASS; equivalence base layers spare cells pass),0.000,0.00,0.097,0,0,772216,58.1,metal_eco_rehearsal.rst
top_eco_rehearsal_2,sos_top,5c2909f,metal-only ECO rehearsal on the release layout of c6883af (SIGNOFF PASS; equivalence base layers spare cells pass),0.000,0.00,0.102,0,0,796219,32.5,metal_eco_rehearsal.rst
top_ir_retry_1,sos_top,5c2909f,signoff --only ir on the release layout of c6883af (signoff 1.6d; current files byte for byte those of top_signoff_9; em-top 60.5% again),,,,,,,,release_1_1.rst
top_eco_min_lags_trial_1,sos_top,5c2909f with eco/min_lags_16.patch,metal-only ECO eco/min_lags_16.eco on the release 1.1 build of c6883af and signoff run of sos_top_min_lags_16 (31 passed; record failed with no row yet),0.000,0.00,0.102,0,0,796219,32.5,release_1_2.rst
part_signoff_10,sos_part,5c2909f,make signoff at 8407c8e (SIGNOFF PASS; 38 of 40 steps: em-top and power-integrity-top on one row of the sign-off command's current file),0.000,0.00,0.097,0,0,772216,58.1,release_1_2.rst
top_signoff_10,sos_top,5c2909f with eco/min_lags_16.patch,make signoff at 8407c8e on release 1.1's layout with the ECO eco/min_lags_16.eco (SIGNOFF PASS with frozen; 38 of 40 steps),0.000,0.00,0.102,0,0,796219,32.5,release_1_2.rst
part_release_4,sos_part,5c2909f,signoff --release at 8407c8e (SIGNOFF PASS),0.000,0.00,0.097,0,0,772216,58.1,release_1_2.rst
top_release_4,sos_top,5c2909f with eco/min_lags_16.patch,signoff --release of sos_top_min_lags_16 at 8407c8e (SIGNOFF PASS),0.000,0.00,0.102,0,0,796219,32.5,release_1_2.rst
part_power_1,sos_part,3a85a0e in its first form (job order computed in always_comb; same logic),signoff --only power on the first routed layout (power_mw 44.23),,,,,,,51.9,power_recovery.rst
part_signoff_11,sos_part,9330d07,make signoff at 9330d07 (SIGNOFF PASS; power_mw 44.23; 33 of 37 steps),0.000,0.00,0.095,0,0,771771,58.1,power_recovery.rst
top_signoff_11,sos_top,9330d07,make signoff at 9330d07 (SIGNOFF PASS; power_mw 217.711; em-top power-integrity-top parasitics-top eco-bad failed),0.000,0.00,0.103,0,0,805076,,power_recovery.rst
top_route_12,sos_top,7781a68,flow to GDS with the ECO rounds of 7781a68 (final shift hold -0.005; sign-off extraction shift removal at u_sync_rst_core -0.027),0.000,0.00,0.109,,,807308,32.9,top_reset_hold.rst
top_reset_hold_1,sos_top,7781a68,ECO rounds again with hold ends mended at their own pins (1201ed2; final shift hold +0.109; rehearsal timing before: shift setup -0.064 on the flow's extraction),0.000,0.00,0.109,,,,32.9,top_reset_hold.rst
top_reset_hold_2,sos_top,7781a68,ECO rounds again with the reset ports' chains cleared of hold buffers (efe29b0; shift setup +0.323 on the flow's extraction),0.000,0.00,0.109,,,807335,32.9,top_reset_hold.rst
part_signoff_12,sos_part,7781a68,make signoff at efe29b0 (SIGNOFF PASS; power_mw 44.076; 36 of 37 steps: clock-trunks-top failed),0.000,0.00,0.100,0,0,770097,58.1,release_1_3.rst
top_signoff_12,sos_top,7781a68,make signoff at efe29b0 (SIGNOFF PASS; power_mw 216.209; 36 of 37 steps: clock-trunks-top failed),0.000,0.00,0.101,0,0,807335,32.9,release_1_3.rst
part_release_5,sos_part,7781a68,signoff --release at efe29b0 (SIGNOFF PASS),0.000,0.00,0.100,0,0,770097,58.1,release_1_3.rst
top_release_5,sos_top,7781a68,signoff --release at efe29b0 (SIGNOFF PASS),0.000,0.00,0.101,0,0,807335,32.9,release_1_3.rst
part_eco_rehearsal_4,sos_part,7781a68,metal-only ECO rehearsal on the release layout of efe29b0 (SIGNOFF PASS sos_part_eco; equivalence base layers spare cells pass),0.000,0.00,0.100,0,0,770097,58.1,release_1_3.rst
top_eco_rehearsal_3,sos_top,7781a68,metal-only ECO rehearsal on the release layout of efe29b0 (SIGNOFF PASS sos_top_eco; equivalence base layers spare cells pass),0.000,0.00,0.101,0,0,807335,32.9,release_1_3.rst
part_signoff_rel_751d39c,sos_part,7781a68,make signoff at 751d39c stopped after the partition's sign-off (SIGNOFF PASS; power_mw 44.076) once the top's shift recovery miss was found,0.000,0.00,0.100,0,0,770100,58.1,release_1_3.rst
top_route_trunk_1,sos_top,7781a68,clock tree with every trunk buffer set FIRM where legalized and its input ringed (stopped: DPL-0033 with two held buffers across a fence),,,,,,,,clock_trunk_pins.rst
top_route_trunk_2,sos_top,7781a68,to GDS with trunk buffers held off fences and every trunk buffer and balance buffer ringed (clock-trunks-top FAIL: 290.3 um under twice the minimum width on balance buffer hops),0.000,0.00,,,,,,clock_trunk_pins.rst
part_route_trunk_3,sos_part,7781a68,to GDS with only the trunk buffers ringed and held (clock-trunks-part PASS; DEF equal to part_signoff_13's),0.000,0.00,0.101,0,0,768681,58.0,clock_trunk_pins.rst
top_route_trunk_3,sos_top,7781a68,to GDS with only the trunk buffers ringed and held (clock-trunks-top PASS; smallest margin on the checked nets +0.905 um),0.000,0.00,0.103,0,0,819193,33.3,clock_trunk_pins.rst
part_signoff_13,sos_part,7781a68,make signoff at cb8556e (SIGNOFF PASS; power_mw 44.094; 37 of 37 steps),0.000,0.00,0.099,0,0,768681,58.0,release_1_3_1.rst
top_signoff_13,sos_top,7781a68,make signoff at cb8556e (SIGNOFF PASS; power_mw 219.365; 37 of 37 steps),0.000,0.00,0.103,0,0,825262,33.5,release_1_3_1.rst
part_release_6,sos_part,7781a68,signoff --release at cb8556e (SIGNOFF PASS),0.000,0.00,0.099,0,0,768681,58.0,release_1_3_1.rst
top_release_6,sos_top,7781a68,signoff --release at cb8556e (SIGNOFF PASS),0.000,0.00,0.103,0,0,825262,33.5,release_1_3_1.rst
part_eco_rehearsal_5,sos_part,7781a68,metal-only ECO rehearsal on the release layout of cb8556e (SIGNOFF PASS sos_part_eco; equivalence base layers spare cells pass),0.000,0.00,0.101,0,0,768681,58.0,release_1_3_1.rst
top_eco_rehearsal_4,sos_top,7781a68,metal-only ECO rehearsal on the release layout of cb8556e (SIGNOFF PASS sos_top_eco; equivalence base layers spare cells pass),0.000,0.00,0.104,0,0,825262,33.5,release_1_3_1.rst
part_route_trunk_4,sos_part,7781a68,to GDS with the ring_clk pin 0.8 um wide (clock-trunks-part PASS on both clocks; DEF equal to part_signoff_14's),0.000,0.00,0.098,0,0,775101,58.2,clock_trunk_roots.rst
top_route_trunk_4,sos_top,7781a68,to GDS with the ring taps held under the ring_clk pins and the root buffers' outputs ringed (clock-trunks-top FAIL: 7.7 um of Metal2 between the root gates and at the spine's last buffer),0.000,0.00,0.100,0,0,810320,33.0,clock_trunk_roots.rst
top_route_trunk_5,sos_top,7781a68,to GDS with the root gates' clock pins ringed and the spine's last buffer held beside the farthest tap (clock-trunks-top PASS on both clocks; kept),0.000,0.00,0.104,0,0,805635,32.8,clock_trunk_roots.rst
top_route_trunk_6,sos_top,7781a68,to GDS with the output of every top trunk buffer ringed as well (clock-trunks-top PASS; free trunk unchanged and hold 9 ps lower; not kept),0.000,0.00,0.095,0,0,805568,32.8,clock_trunk_roots.rst
part_signoff_14,sos_part,7781a68,make signoff at caa2583 (SIGNOFF PASS; power_mw 44.208; 37 of 37 steps),0.000,0.00,0.097,0,0,775101,58.2,release_1_3_2.rst
top_signoff_14,sos_top,7781a68,make signoff at caa2583 (SIGNOFF PASS; power_mw 217.885; 37 of 37 steps),0.000,0.00,0.107,0,0,805795,32.8,release_1_3_2.rst
part_release_7,sos_part,7781a68,signoff --release at caa2583 (SIGNOFF PASS),0.000,0.00,0.097,0,0,775101,58.2,release_1_3_2.rst
top_release_7,sos_top,7781a68,signoff --release at caa2583 (SIGNOFF PASS),0.000,0.00,0.107,0,0,805795,32.8,release_1_3_2.rst
part_eco_rehearsal_6,sos_part,7781a68,metal-only ECO rehearsal on the release layout of caa2583 (SIGNOFF PASS sos_part_eco; equivalence base layers spare cells pass),0.000,0.00,0.097,0,0,775101,58.2,release_1_3_2.rst
top_eco_rehearsal_5,sos_top,7781a68,metal-only ECO rehearsal on the release layout of caa2583 (SIGNOFF PASS sos_top_eco; equivalence base layers spare cells pass),0.000,0.00,0.107,0,0,805795,32.8,release_1_3_2.rst
