run,date,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
place_01_gp,2026-12-23,3_3_place_gp,-58.7,-734.1,-6.5,,,,first integrated RTL; worst path cor_frag to cor_ready through the west port
place_01,2026-12-23,3_6_place_repair_timing,0.0,0.0,1.7,,,,first integrated RTL after placement repair; ideal clocks
place_02_gp,2026-12-23,3_3_place_gp,-25.1,-116.9,-6.7,,,,RTL 5f4f665 with registered west port; worst paths in lane interpolators and rotators
place_02,2026-12-23,3_6_place_repair_timing,23.9,0.0,8.0,,,21196,RTL 5f4f665 after placement repair; 9960 um2 cells and 11236 um2 SRAM; 56.7% of the core
place_03_gp,2026-12-23,3_3_place_gp,-37.1,-143.3,-6.5,,,,RTL c35aeb0 on the denser grid; worst paths in lane interpolators and the rotation-direction CORDIC
place_03,2026-12-23,3_6_place_repair_timing,22.0,0.0,9.8,,,21312,RTL c35aeb0 after placement repair; 10076 um2 cells; static IR bound 1.95% VDD and 2.06% VSS
cts_01,2026-12-23,4_cts,18.0,0.0,9.9,,,,first clock tree with constraints read again and repair after it; 1036 clock buffers; placement parasitics; SRAM clocks still on the stock tree
