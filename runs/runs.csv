run,level,rtl,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,utilization_pct,record
part_synth_1,sos_part,3092daa,synthesis,0.000,0.00,,,,1634615,,part_first_synthesis.rst
part_place_1,sos_part,3092daa,detailed placement,-0.661,-20.84,-0.230,0.099,,1767062,56.1,part_sram_read_path.rst
part_place_2,sos_part,3092daa,detailed placement,0.000,0.00,-0.244,0.095,,1767541,56.1,part_sram_read_path.rst
part_ci_1,sos_part,3092daa,scan stitching,0.000,0.00,-0.394,0.095,,1766821,56.1,part_continuous_flow.rst
