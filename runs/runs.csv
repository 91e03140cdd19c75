run,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
sizing_3taps,4a97cdf,synthesis,-80,-15142,,,,8498,synthesis estimate; OWN_TAPS=3; 34733 cells
sizing_4taps,4a97cdf,synthesis,-95,-9879,,,,9090,synthesis estimate; OWN_TAPS=4; 38924 cells
sizing_5taps,4a97cdf,synthesis,-84,-16891,,,,9599,synthesis estimate; OWN_TAPS=5; 41889 cells
place_4taps,4a97cdf,detailed placement,11.7,0,,,,9866,SS ideal clocks; die 62.8 x 313.9 um
place_5taps,79fc1ca,detailed placement,16.0,0,,,,10611,SS ideal clocks; die 64.6 x 323.1 um
route_5taps,42731d1,finish,18.5,0,0.5,0,0,11162,flow's own extraction; setup SS; hold FF
signoff_first,245ba8c,sign-off,29.3,0,-1.4,0,0,7557,5 checks failed: crossings; electrical; slack; rtl; record
signoff_pass,ac97c4b,sign-off,19.6,0,15.8,0,0,7665,SIGNOFF PASS; IR drop 2.59%; power 57.4 mW
signoff_closure,50eac21,sign-off,29.7,0,2.7,0,0,7566,SIGNOFF PASS; IR drop 2.59%; power 56.4 mW; 10056 scan stages
release_1.0,b9ffa41,release,29.7,0,2.7,0,0,7566,make signoff and --release from a clean clone: SIGNOFF PASS 29 passed; 0 of 9 project checks failed; 31.8 + 20 min
eco_1.1,39ff9c0,ECO sign-off,29.7,0,14.0,0,0,7582,SIGNOFF PASS 29 passed with [frozen] and goals; 289 cells added; 90 removed; 572 nets rerouted; scan input hold 18.3 ps at FF
release_1.1,52c11ca,release,29.7,0,14.0,0,0,7582,make signoff from a clean clone: 1.0 SIGNOFF PASS 29 passed and 0 of 9 project checks failed; 1.1 SIGNOFF PASS 30 passed and 0 of 12 failed; --release on 1.1 SIGNOFF PASS; 66.6 + 21 min
grade_a1,e79971d,sign-off,22.9,0,1.1,0,0,7768,800 ps with the 1.125 GHz stage settings and RVT+LVT synthesis (e79971d less its SLVT; clock and margin settings); 28 passed; starting utilization 55.01% fails; scan input hold 1.1 ps
grade_a2,e79971d,finish,5.0,0,14.0,0,0,,flow figures; SLVT in synthesis only; starting utilization 53.96%; insertion 193 ps; not signed off
grade_a3,e79971d,sign-off,29.9,0,15.7,0,0,7537,SLVT synthesis and clock tree; 10 ps setup margins; scan input hold 24.4 ps; SIGNOFF FAIL: electrical (48 scan enable pins over 320 ps at SS) and record
grade_a4,fb6ae18,sign-off,30.7,0,15.6,0,0,7537,SIGNOFF PASS 28 passed with --record; scan enable tree repaired; SLVT 12.8%; IR drop 2.86%; power 63.0 mW
eco_1.1_sorted,f112994,ECO sign-off,29.7,0,14.0,0,0,7580,SIGNOFF PASS 30 passed; edits in sorted order; 269 cells added; 90 removed; 550 nets rerouted; scan input hold 18.2 ps
release_1.2,c5436d4,release,30.7,0,15.6,0,0,7537,make signoff from a clean clone: 1.0 PASS 29 and 0 of 9 checks failed; 1.1 PASS 30 and 0 of 12; 1.2 PASS 29 and 0 of 13; --release on 1.2 SIGNOFF PASS; 100.3 + 29.3 min
supply_1.3,6f858ec,ECO sign-off,29.7,0,13.7,0,0,7580,SIGNOFF PASS 29 passed with --record; supply straps over the tap SRAMs of 1.1; 0 cells changed; 479 nets rerouted; IR drop 1.16% VDD and 1.06% VSS; scan input hold 18.1 ps
supply_1.3_1g25,6f858ec,ECO sign-off,30.7,0,15.6,0,0,7537,SIGNOFF PASS 29 passed with --record; supply straps over the tap SRAMs of the 1.25 GHz grade; 0 cells changed; 624 nets rerouted; IR drop 1.28% VDD and 1.17% VSS
release_1.3,5c181e0,release,29.7,0,13.7,0,0,7580,make signoff from a clean clone: 1.0 PASS 29 and 0 of 9 checks failed; 1.1 PASS 30 and 0 of 12; 1.2 PASS 29 and 0 of 13; 1.3 PASS 30 and 0 of 13; 1.3 at 1.25 GHz PASS 30 and 0 of 13; 129 min; --release on the 1.125 GHz layout SIGNOFF PASS 30 in 27.0 min; IR drop 1.16%
release_1.3_1g25,5c181e0,release,30.7,0,15.6,0,0,7537,same make signoff; --release on the 1.25 GHz layout SIGNOFF PASS 30 in 24.8 min; IR drop 1.28%; 624 nets rerouted
compact_a,3ad6d38 with m7_strap_pitch 10.8,route and drop,19.5,0,14.7,0,0,7609,compact outline 59.144 x 295.720 um at 65%; five M7 pairs at 10.8 um; flow figures at finish; tightest gcell 90%; IR drop 1.36% VSS and 1.24% VDD at the delay SRAMs (--only power and ir)
compact_b,3ad6d38,sign-off,24.2,0,14.9,0,0,7610,six M7 pairs at 9.6 um; SIGNOFF FAIL 27 passed: electrical (scan enable slew 0.3265 ns on 2 pins) and record; IR drop 1.14%; equivalence_final copies job gave no answer
compact_c,7202ac1,sign-off,25.6,0,16.2,0,0,7611,SIGNOFF PASS 28 passed with --record; scan enable repair and 25 ps scan input hold; IR drop 1.14% VSS and 1.11% VDD; scan input hold 26.9 ps; 12 of 12 project checks passed; die 17490 um2
release_1.4,db1ba52,release,25.6,0,16.2,0,0,7611,make signoff from a clean clone: 1.0 PASS 29 and 0 of 9 checks failed; 1.1 PASS 30 and 0 of 12; 1.2 PASS 29 and 0 of 13; 1.3 PASS 30 and 0 of 13; 1.3 at 1.25 GHz PASS 30 and 0 of 13; 1.4 PASS 29 and 0 of 12; 127 min; --release on the compact layout SIGNOFF PASS 29 in 15 min; die 17490 um2; IR drop 1.14%
low_power_a,d0e430b,sign-off,23.0,0,14.1,0,0,7569,revision 1.5 with the ten SRAM clock gates on the compact floorplan; SIGNOFF PASS 28 passed with --record; 36.8 mW on the workload (1.4: 56.5); 62.1 mW streaming (1.4: 72.4); IR drop 0.80% VSS and 0.58% VDD; scan input hold 15.6 ps; 15 of 15 project checks passed; die 17490 um2
low_power_b,e658b4f,sign-off,27.5,0,15.1,0,0,7597,leaf slew of 1.4 (cts_leaf_slew 35.7): clk insertion 183.9 ps at SS against 211.2 in low_power_a and 184.9 in 1.4; SIGNOFF PASS 28 passed with --record; 36.7 mW on the workload; 62.0 mW streaming; IR drop 0.79% VSS and 0.49% VDD; scan input hold 19.1 ps; 15 of 15 project checks passed; the release layout
release_1.5,184fd1e,release,27.5,0,15.1,0,0,7597,make signoff from a clean clone: 1.0 PASS 29 and 0 of 9 checks failed; 1.1 PASS 30 and 0 of 12; 1.2 PASS 29 and 0 of 13; 1.3 PASS 30 and 0 of 13; 1.3 at 1.25 GHz PASS 30 and 0 of 13; 1.4 PASS 29 and 0 of 12; 1.5 PASS 29 and 0 of 15; 153 min; --release on 1.5 SIGNOFF PASS 29 in 17 min; 36.7 mW; every finish.def equal to its record
eight_pages_a,8e6f628,sign-off,26.5,0,14.2,0,0,7610,revision 2.0 (eight tap pages in fakeregfile_128x64) on the compact floorplan with the tap column re-placed; timing and layout checks PASS 7 (slack electrical clocks placement macros grid routing); pins_match and equivalence pass; floorplan check held the starting utilization to 65% and failed (65.97%); die 17490 um2
eight_pages_b,fec635a,sign-off,26.5,0,14.2,0,0,7610,whole sign-off with 2.0's testbench: 27 passed; failed sdc (the 10% derate of typical-only SRAM views did not cover fakeregfile_128x64) and record; 62.4 mW streaming
eight_pages_c,73fae28,sign-off,27.1,0,15.3,0,0,7611,derate on both register files: SIGNOFF PASS 28 with --record; 62.3 mW streaming; IR drop 1.21% VSS and 0.78% VDD; scan input hold 20.0 ps; 2 of 16 project checks failed (check_fanout: u_fir.operand_q[0][0] 34 loads after repair; handoff_figures not yet committed)
eight_pages_d,c2fe23f,sign-off,27.8,0,12.7,0,0,,cloning above 30 loads (369 copies): flop fanout 30; slack electrical clocks PASS; 62.9 mW streaming and 37.7 mW on the whole workload; IR drop 1.19% VSS and 0.78% VDD streaming; the release layout
release_2.0_attempt,f80b77b,release,27.8,0,12.7,0,0,7697,make signoff from a clean clone: all eight sign-offs PASS (2.0: 29 passed; 62.9 mW streaming); 1.0 to 1.5 project checks 0 failed and every finish.def equal to its record; 2.0 finish.def 5ee1a3d75df2497e; 2.0 equivalence_final failed (the folding left eight loads on the undeclared net of u_fft_forward.index_3[1]'s first copy: it folded the copy of that copy onto it); 166 min; not released
release_2.0_b,5128fef,release,27.8,0,12.7,0,0,7697,make signoff from a clean clone after the folding follows chains of copies: all eight sign-offs PASS (2.0: 29 passed; 62.9 mW streaming); 0 project checks failed in every revision (2.0: 0 of 16; equivalence_final 82693 points proven in 3 jobs; scan input hold 24.5 ps); every finish.def equal to release_2.0_attempt's; 98 min; every release signed off; 2.0 not tagged and not run with --release
