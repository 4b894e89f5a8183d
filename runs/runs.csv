run,date,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
place_01_gp,2026-12-23,3_3_place_gp,-58.7,-734.1,-6.5,,,,first integrated RTL; worst path cor_frag to cor_ready through the west port
place_01,2026-12-23,3_6_place_repair_timing,0.0,0.0,1.7,,,,first integrated RTL after placement repair; ideal clocks
place_02_gp,2026-12-23,3_3_place_gp,-25.1,-116.9,-6.7,,,,RTL 5f4f665 with registered west port; worst paths in lane interpolators and rotators
place_02,2026-12-23,3_6_place_repair_timing,23.9,0.0,8.0,,,21196,RTL 5f4f665 after placement repair; 9960 um2 cells and 11236 um2 SRAM; 56.7% of the core
place_03_gp,2026-12-23,3_3_place_gp,-37.1,-143.3,-6.5,,,,RTL c35aeb0 on the denser grid; worst paths in lane interpolators and the rotation-direction CORDIC
place_03,2026-12-23,3_6_place_repair_timing,22.0,0.0,9.8,,,21312,RTL c35aeb0 after placement repair; 10076 um2 cells; static IR bound 1.95% VDD and 2.06% VSS
cts_01,2026-12-23,4_cts,18.0,0.0,9.9,,,,first clock tree with constraints read again and repair after it; 1036 clock buffers; placement parasitics; SRAM clocks still on the stock tree
place_04_gp,2026-12-24,3_3_place_gp,-22.7,-94.7,-6.4,,,,RTL 2d7f82c with rotation-direction bits; busy and report register changes; worst paths in lane interpolators
place_04,2026-12-24,3_6_place_repair_timing,22.2,0.0,8.2,,,21289,RTL 2d7f82c after placement repair; 10053 um2 cells; ideal clocks
cts_02,2026-12-24,4_cts,17.3,0.0,15.0,,,21848,SRAM clocks on the register tree 68 to 81 ps ahead at SS; 896 clock buffers; 3725 hold buffers at 15 ps margin; placement parasitics
route_01_grt_first,2026-12-24,5_1_grt,-3.3,-3.3,14.9,4,,21967,25% reserve on every layer; 4 edges on M2 and M4 above the west end of the SRAM row; placement estimate
route_01_grt,2026-12-24,5_1_grt,3.5,0.0,14.9,0,,21972,15% reserve on M2 and M4; 1446 hold buffers after global route; placement estimate
route_01,2026-12-24,6_final,12.9,0.0,10.3,0,0,21972,extracted; setup at SS and hold at FF; 385546 um of signal wire
signoff_01,2026-12-24,6_final,18.6,0.0,-25.4,,0,21972,full sign-off at SS/TT/FF; hold is removal at the u_rst_cfg clears in shift mode; FAIL on structure crossings slack record
eco_01,2026-12-24,6_final,12.9,0.0,10.3,,0,21973,reset bypass OA222 to OA22 twice and one hold cell before the u_rst_cfg clears; sign-off slack electrical clocks structure crossings pass
signoff_02,2026-12-24,6_final,18.6,0.0,7.8,,0,21973,full sign-off after eco_01 at SS/TT/FF; PASS; first row set of runs/signoff.csv
closure_01,2026-12-24,6_final,13.8,0.0,13.0,0,0,21803,fixed outline; kit-cell reset bypass; removal timed in layout; chains restitched by clock leaf after the tree; ECO stage changes nothing; 2104 hold buffers
closure_02,2026-12-24,6_final,20.6,0.0,14.0,0,0,21728,closure_01 and the input buffer's upper half gated by the session mask; 2882 hold buffers; rebuilt twice with equal DEF and netlist
signoff_03,2026-12-24,6_final,26.8,0.0,14.0,0,0,21729,full sign-off of closure_02 at SS/TT/FF with --record; PASS 29 checks; ECO stage changed nothing; own checks pass
release_1.0,2026-12-24,6_final,26.8,0.0,14.0,0,0,21729,clean checkout of d9430eb; make signoff with --release; SIGNOFF PASS 30 checks with record compared; own checks pass; DEF equal to signoff_03
eco_gain_01,2026-12-24,6_final,26.8,0.0,14.0,0,0,21729,unity-gain ECO on release 1.0: 23 cells added and 12 removed; 72 nets rerouted; both sign-off configurations PASS; own checks pass
release_1.1,2026-12-24,6_final,26.8,0.0,14.0,0,0,21729,clean checkout of f111d26; make signoff with --release; SIGNOFF PASS rfc 30 and rfc_gain 31 with records compared; own checks pass on the ECO layout; both DEFs equal the recorded runs
power_02,2026-12-24,6_final,,,,,,,release 1.1 clock tree by branch: upper tree 272 buffers 1.505 mW in every run; branches gates and ungated flops of antennas 2 and 3 only 0.33 mW in two-lane; 2285 of 2882 hold buffers between flops of two gates
cts_03,2026-12-24,4_cts,,,,,,,antenna gates and tree settings judged at the tree step; b1 (gates for antennas 1 to 3 and the builder's own settings) best with upper tree 114 buffers 0.72 mW and two-lane 55.9% estimated; routed b1 c1 d1 57.0 to 56.3%
signoff_04,2026-12-24,6_final,21.1,0.0,10.2,0,0,10503,release 1.2 design: antenna gates with busy; two-lane 57.04% idle 8.1% four-lane 20.16 mW; 3324 hold buffers; sign-off passed all but the ungated_lane_bank fault whose script then was mended (faults 4 of 4)
release_1.2,2026-12-24,6_final,21.1,0.0,10.2,0,0,10503,clean checkout of 7e62f50; make signoff with --release; SIGNOFF PASS 30 checks with record 24 of 24; own checks pass; DEF equal to signoff_04
lanes2_01_a,2026-12-24,6_final,32.2,0.0,9.9,0,0,8758,two-lane first layout at the frozen outline; sign-off layout checks passed but for 7 unbuffered cor_data ports; 2721 hold buffers
lanes2_01,2026-12-24,6_final,18.8,0.0,9.9,0,0,8763,two-lane with port buffers after global placement; layout checks and function checks pass; full load 64.9% of four-lane (limit 60%); idle 12.2% of own; 3214 hold buffers
lanes2_02_a2,2026-12-25,6_final,,,,0,,,lane 1 and ACC1-3 gated by pass; full load 65.7%; idle 15.1% of own; tree 1171 buffers against 1061
lanes2_02_a3,2026-12-25,6_final,,,,0,,,lane 0 ACC0 and estimator gated too; full load 63.2%; idle 9.4%; sign-off clocks failed port skew 76.6 ps against 47 ps at scan chain heads
lanes2_02_a4,2026-12-25,6_final,,,,0,0,,a3 with chains started at an early flop; full load 63.3% idle 9.4% two-antenna 91.2%; SLVT 5.7%; gated 98.3%
record_rfc,2026-12-25,6_final,21.1,0.0,10.2,0,0,10503,four-lane release 1.2 layout signed off again with --record: SIGNOFF PASS 29 passed; figures equal the earlier record
record_lanes2,2026-12-25,6_final,24.6,0.0,9.8,0,0,8694,two-lane release layout (a4) with --record: SIGNOFF PASS rfc_lanes2 29 passed; faults 6 of 6; IR 0.54%; total 42.4 mW
release_1.3,2026-12-25,6_final,21.1,0.0,10.2,0,0,10503,clean checkout of 14598f9 with --release; rfc SIGNOFF PASS 30 record 24 of 24 own checks pass DEF equal to release 1.2; rfc_lanes2 29 passed failed mutants 25 of 30 by own bench; own checks pass with full load 63.3% open
release_1.3_lanes2,2026-12-25,6_final,24.6,0.0,9.8,0,0,8694,commit 0b91f58 (session without antenna 1 in test=sessions) in the working tree on the same two-lane DEF; --release SIGNOFF PASS rfc_lanes2 30 passed record 24 of 24
clock_variance_01,2026-12-25,4_cts and 6_final,,,,,,,measured earlier layouts (c1 d1 a1 a3 a4 b2 and two-lane attempts 2 and 3): hold buffers follow the tree builder's per-branch offsets on wide copy buses and SRAM inputs; repairs leave a median 37 to 45 ps hold slack at FF against 10
release_1.3_713dae0,2026-12-25,6_final,21.1,0.0,10.2,0,0,10503,clean checkout of 713dae0 with --release in 94 min; rfc SIGNOFF PASS 30 record 24 of 24; own checks pass; DEF equal to release 1.2; views rebuilt at 9f77ddd and read back within 0.5 ps
release_1.3_713dae0_lanes2,2026-12-25,6_final,24.6,0.0,9.8,0,0,8694,same run; rfc_lanes2 SIGNOFF PASS 30 record 24 of 24; own checks pass with full load 63.3% open; DEF equal to lanes2_02 a4; views port budgets pass and read back within 0.8 ps
clock_tree_01,2026-12-25,4_cts and 5_1_grt,,,,,,,release 1.3 placements: hold repair without padding 3324 -> 1703; SRAM nets by hold and setup 1450; tree tuning and one hold repair after global route 1375 four-lane and 546 two-lane; second four-lane placement (density 0.64) 864 (37% apart against 20%)
signoff_05,2026-12-25,6_final,5.1,0.0,0.45,0,0,10386.7,make signoff --record with the release 1.4 flow; rfc SIGNOFF PASS 29 and record written; hold 0.45 ps at SS on a lane 0 to lane 2 scan path; own checks pass; full load 19.75 mW two-lane run 56.5% idle 7.7%; clk_core 350 to 405 ps at SS
signoff_05_lanes2,2026-12-25,6_final,27.9,0.0,2.0,0,0,8517.5,same run; rfc_lanes2 SIGNOFF PASS 29 and record written; own checks pass with full load 12.55 mW 63.5% open; clk_core 416 to 470 ps at SS
release_1.4,2026-12-25,6_final,5.1,0.0,0.45,0,0,10386.7,clean checkout of 638b96d with --release in 108 min; rfc SIGNOFF PASS 30 record 24 of 24; own checks pass; DEF equal to signoff_05
release_1.4_lanes2,2026-12-25,6_final,27.9,0.0,2.0,0,0,8517.5,same run; rfc_lanes2 SIGNOFF PASS 30 record 24 of 24; own checks pass with full load 63.5% open; DEF equal to signoff_05
headroom_01,2026-12-25,5_1_grt and 6_final,,,,,,,release 1.4 layouts: per-end hold gap global route to sign-off p99.9 11.6 to 22.2 ps (max 22.8) and ECO view max 9.5 ps; ECO-stage repair at 13 ps hold and 12 ps setup with the constraints read again; cir_ready's 57 ps is derate without reconvergence credit
metal_eco_01,2026-12-25,6_final,11.7,0.0,10.9,0,0,,revision 2 on the four-lane base by spare cells and wires only: one stage -562.5 and -722.6 ps; two stages with flops on leaves 260 ps early -191.9 ps; three flops on one leaf hold -20.9 ps; flops chosen with their leaf met; far loads on spare buffers after 9 slew misses; final 301 gates 66 buffers 9 flops 571 nets rerouted
signoff_06,2026-12-25,6_final,16.2,0.0,10.3,0,0,10705.4,release 1.5 four-lane base with spares and the extracted-layout repair; SIGNOFF PASS 29 with --record; own checks pass; full load 19.80 mW two-lane run 56.3% idle 8.0%; 1465 hold buffers
signoff_06_lanes2,2026-12-25,6_final,24.4,0.0,11.1,0,0,8651.7,same run; two-lane base SIGNOFF PASS 29 with --record; own checks pass with full load 12.47 mW 63.0% open
signoff_06_rev2,2026-12-25,6_final,14.7,0.0,10.0,0,0,,same run; revision 2 metal ECO SIGNOFF PASS 30 with --record (frozen 8 of 8, goals 8 of 8); own final equivalence inconclusive, listed
release_1.5,2026-12-25,6_final,16.2,0.0,10.3,0,0,10705.4,clean checkout of dddb1cb with --release: SIGNOFF PASS rfc 30, rfc_lanes2 30, rfc_rev2 31, record 24 of 24 each; DEFs equal to signoff_06; own checks still running when recorded
views_03,2026-12-25,views,,,,,,,hand-off SDC for each mode and corner evaluated with one corner loaded; read-back of the release 1.5 layouts within 0.1 ps (four lanes had been 2.5 and 2.1 ps off)
fast_01_place,2026-12-25,3_6_place_repair_timing,23.0,,1.5,,,,speed grade at 833 ps first layout at eight threads after placement repair; ideal clocks; SLVT 9.5%
fast_01_grt,2026-12-25,5_1_grt,-5.3,,-2.0,1,,,same layout at global routing; worst end cor_valid into the input buffer's head gate
fast_01_first,2026-12-25,6_final,9.1,,11.0,0,0,10890.0,same layout signed off: SIGNOFF FAIL on the port buffer rule at rst_core_n; setup +9.1 ps on cor_valid into the head gate
fast_01,2026-12-25,6_final,16.7,0.0,10.1,0,0,10882.7,second layout at seven threads with reset port buffers and 16 ps ECO setup margin; SIGNOFF PASS 29 with --record; own checks pass; full load 22.88 mW two-lane 56.2% idle 7.2%; 740 hold buffers; SLVT 9.3% LVT 28.1%
release_1.6,2026-12-26,6_final,16.7,0.0,10.1,0,0,10882.7,clean checkout of 49e51f2 with --release in 78 min: SIGNOFF PASS rfc 30 rfc_lanes2 30 rfc_fast 30 rfc_rev2 31 record 24 of 24 each; every own check passes (two-lane workload ratio listed open); exit 0; base netlists and DEFs equal release 1.5 and the grade equal to fast_01
checks_02,2026-12-26,6_final,,,,,,,power-ratio recipe fails a crashed killed or incomplete power run instead of printing it open; seen on a scratch copy with nine fake tool ends; mended check on the release 1.6 layouts: four lanes 56.3% 8.0% two lanes 63.0% open speed grade 56.2% 7.2% revision 2 56.3% 8.1%
reset_01_rev2_metal,2026-12-26,6_final,-1899.5,,-1.2,0,,,revision 2 by the release 1.5 metal ECO on the new four-lane layout: setup -1.90 ns into spare flop c09; 208 pins over the slew limit on spare buffers; abandoned for a full layout
reset_01_rev2_a,2026-12-26,6_final,,,,0,,,revision 2 laid out in full at six threads: timing met; sign-off port buffer rule failed at rst_core_n after the tree step's repair; reset inputs given a port buffer (flow/rev2.mk)
reset_01,2026-12-26,6_final,23.1,0.0,10.4,0,0,10664.8,core reset mend on commit 158c376 at seven threads; rfc rfc_lanes2 rfc_fast pass every check but record; unit-reset fails on the previous RTL and passes; own checks pass on all four layouts
signoff_07,2026-12-26,6_final,23.1,0.0,10.4,0,0,10664.8,clean checkout of bf7e514 make signoff --record in 71 min exit 0: SIGNOFF PASS 29 on rfc rfc_lanes2 rfc_fast rfc_rev2; record renewed; own checks pass; full load 19.93 mW two-lane run 56.1% idle 7.7%; mutants 26 of 30 with the gating top and 25 by the bench alone
signoff_07_rev2,2026-12-26,6_final,30.0,0.0,10.6,0,0,10611.3,same run; revision 2 laid out in full SIGNOFF PASS 29; 11635 flops on 16 chains; full load 19.78 mW
signoff_07_lanes2,2026-12-26,6_final,30.4,0.0,11.7,0,0,8884.0,same run; two lanes SIGNOFF PASS 29; full load 12.50 mW 62.7% open; clk_core 324 to 475 ps at SS
signoff_07_fast,2026-12-26,6_final,16.2,0.0,10.8,0,0,10765.5,same run; speed grade SIGNOFF PASS 29; full load 22.84 mW two-lane run 56.6% idle 8.4%; SLVT 6.8%
