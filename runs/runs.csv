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
top_scan_1,sos_top,5c2909f,sign-off equiv rtl slack (scan order; second ECO round),0.000,0.00,0.074,0,0,747379,30.9,top_scan_order.rst
