run,commit,stage reached,WNS (ps),TNS (ps),hold (ps),overflow,DRC count,area (um2),cells,note
001,42dc331,6_final,+47.9,0,+5.9,0,0,25227,48537,first layout of the full RTL at span 32; 8012 hold buffers; cells without taps and fill (run 001)
002,646932d,synthesis,0 (estimate),,,,,22915,35483,first synthesis of the committed RTL at span 32; 37442 cells at span 16 and 43304 at span 8 (run 002)
003,42dc331,sign-off timing of 6_final (run 001 layout),>=0 all modes and corners,0,>=0,,,,,slack 72 of 72 and corners pass; electrical fails on 23 unbuffered APB inputs; sdc/clocks/constrained/exceptions cut off by a 28 min time-out
004,b7b8952,6_route (span 16 and 8 trials),+33.4 / +61.9,0,+10.1 / +10.0,0,,25818 / 26479,53787 / 59524,span 16 and span 8 layouts; 8502 and 9114 hold buffers; span 8 chosen (run 004)
005,7107fc0,6_final and sign-off ir,+58.0,0,-0.3,0,0,25846,52124,grid of M8/M9 pairs every 6.25 um and macro power views at span 8; drop 0.84% VDD and 0.86% VSS at 60.3 mW against 2.4% (10.0% and 14.4% at 96.5 mW before) (run 005)
006,654c4b8,6_final,+58.0,0,-0.3,0,0,25846,52124,scan chains stitched again by clock leaf after the tree; 5063 hold buffers in place of 12312 at span 8 and 5216 in place of 11313 at span 32 (run 006)
007,8b0f732,sign-off (whole),+83.6,0,+4.9,0,0,25666,52114,first whole sign-off: 25 checks pass; mutants 73% and record fail; electrical open on 53 unbuffered ports; drop 0.86% at 60.3 mW (run 007)
008,eceadd1,sign-off (whole; SIGNOFF PASS),+80.4,0,+1.7,0,0,25695,52630,SIGNOFF PASS with 27 checks; port buffers and the extended bench; record written to runs/signoff.csv; own checks pass; drop 0.83% at 60.3 mW (run 008)
010,7ecaebd,mutant draws of seeds 0 1 2 (RTL),,,,,,,,seed 0 27/30 and 19/20; seed 1 28/30 and 20/20; seed 2 29/30 and 19/20; survivors answered by tests or review findings V1 to V8 (run 010)
011,926b781,6_route (fails on overflow),+79.6 (baseline),0,-1.3 SS / +1.3 FF (baseline),195,,25712,,route stage fails on 195 tracks of global route overflow; ECO stage repairs the SS hold miss on the baseline but stops on overflow; clock tree by query (run 011)
012,601588e,6_final (flow to GDS with the ECO stage),+46.4 (flow),0,+8.5 FF (flow),0,0,25836,,global route overflow cleared: M5 pairs every 10.8 um with minimum rail stack pads; 25 um density band at 40% below the macros; reserves 0.25 on M2-M3 and 0.10 above; ECO repaired hold from -13.9 to +8.5 ps (run 012)
013,4045a4f,sign-off (whole; SIGNOFF PASS),+57.0,0,+8.2,0,0,25655,52014,SIGNOFF PASS with 28 checks and the lock and goals; record written to runs/signoff.csv; own checks pass; drop 1.40% at 60.7 mW; mutants 90% (run 013)
014,601588e,drc draws 1 to 4 (layout of run 013),,,,,0,,,no marker beyond the stock classes in any draw; 114 of 570 windows each; 55384 to 58995 stock markers in 11 classes (run 014)
015,2d30064,release (make release; SIGNOFF PASS with --release),+57.0,0,+8.2,0,0,25655,52014,release 1.0: sign-off with the release bars and the record of run 013; own checks pass; hand-off views built and checked (run 015)
020,5ea97f0,sign-off power and ir (layout of run 008's flow),,,,,,,,drop report at 1.25 times peak written by make ir-maps: 60.29 mW; worst drop 5.82 mV VDD and 5.74 mV VSS at peak (1.040% and 1.025% at 1.25 times); levels within the budget; bumps 2.32 to 11.01 mA (run 020)
021,5ea97f0,hand-off views and BIST (layout of run 020),,,,,,,,make handoff: GDS with one top cell; covering LEF with open M7 bands; Liberty of three modes at SS and FF within 0.4 ps of the layout at 21 ports; BIST on the final netlist clean and with two stuck bits; own checks pass (run 021)
022,d184280,function,,,,,,,,1.0 against the ECO 1 copy: 12 bench runs pass on both; lines 99.113% and 99.111%; branches 95.975% and 95.966%; mutants seed 0 27/30 and 29/30; seed 1 28/30 and 29/30; seed 2 29/30 and 29/30; control 19/20 20/20 19/20 on both; survivors of V1 V2 V4 gone (run 022)
023,2d30064,SLVT share of 6_final (layout of run 015),,,,,,,52014,SLVT share 1.19% (617 of 52014 standard cells) with 120443 physical-only cells and 10 macros left out by LEF class and pins; 0.98% of 172457 instances before; an all-SLVT copy and an RVT cell fail (run 023)
024,244b429,sign-off of ECO 1 (whole; SIGNOFF PASS),+57.0,0,+8.2,0,0,25622,51836,ECO 1 on the 1.0 database: 178 cells removed and 1723 replaced in place; none added or moved; frozen check passes; record written for seqx-eco1; own checks pass; drop 1.40% at 60.66 mW; mutants 96.7% (run 024)
025,244b429,DRC of ECO 1 on draws 1 to 4 (layout of run 024),,,,,0,,,five draws of 114 windows each pass with no judged marker; stock classes as in run 014 but M4.S.5 and M5.S.5 a few percent lower (run 025)
026,03fd345,release 1.1 (make release; SIGNOFF PASS with --release for seqx and seqx-eco1),+57.0,0,+8.2,0,0,25622,51836,release 1.1: both configurations pass the release bars and the record; own checks and hand-off views of both pass; layouts equal to runs 015 and 024 (run 026)
027,46d7e3d,path plan of the grade at placement (833 ps),-84.4,,,,,,39739,release 1.1 copy at 833 ps: 22 failing endpoints in five groups (m_axis_tready to counters and gate enables; far-line select; intake to slots; P3 loop) after scan_en took the shift period (288 before); with the grade patches -14.9 ps at placement (run 027)
028,2f0da51,closure of the grade (placement to final),+38.9,0,+9.2,0,0,26136,53906,G4 scan_en exception; M5 pairs at 5.4 um and M2-M3 share 0.20 (overflow 1 track before); RTL patches g1 g3 g4; placement band 30% under the macro row (3 tracks over at 40%); route reserve overflows from 12% as in 1.0 (run 028)
029,6d26fc9,sign-off of the grade seqx_1g2 (whole; SIGNOFF PASS; --record),+47.7,0,+9.1,0,0,25955,53906,29 checks pass at 833 ps; frozen outline ports pins pin order; power 75.42 mW; drop 1.11% at peak (1.39% at 1.25x); rails 1.93/1.35 mV; SLVT 5.38%; clock report fixed to read the calling build's layout (run 029)
030,6d26fc9,DRC of the grade on draws 1 to 4 (layout of run 029),,,,,0,,,four draws of 114 windows each pass with no judged marker; V5.M6.AUX.2 and M5.S.5 up with the denser M5 pairs (run 030)
031,8e726de,mutant draws of seeds 0 to 2 on the grade copy,,,,,,,,seeds 0 1 2: 30 28 29 of 30 and 18 20 20 of 20 with both benches; 28 28 29 and 18 20 20 with the locked bench alone; new survivors V10 (caught by the bank bench) V11 V12 (run 031)
032,52af0f0,release 1.2 (make release; SIGNOFF PASS with --release for seqx seqx-eco1 and seqx_1g2),+47.7,0,+9.1,0,0,25955,53906,release 1.2: all three configurations pass the release bars and the record; own checks and hand-off views of all three pass; layouts equal to runs 015 024 and 029 (run 032)
033,2c618de,5_cts and global route (column and two-row plans),+41.9 / +55.8,0,+10.0 / +8.3,0 / 50 at 10%,,25397 / 25589,,portrait floorplans compared: columns route to 12% with no overflow and overflow 1 track from 14%; two rows overflow 50 tracks at 10% over window pair 1 and beside the dictionary pair; columns chosen (run 033)
034,2c618de,closure of the portrait derivative (floorplan to final),+49.9,0,+10.1,0,0,25520,49070,literal pins north of the banks; port buffers kept; banks in one row on a 0.432 um grid 19.008 um apart under M7 pairs; no logic west of them; drop 101 mV on VSS before the last step (run 034)
035,2c618de,sign-off of the portrait derivative seqx_portrait (whole; SIGNOFF PASS; --record),+86.7,0,+9.9,0,0,25520,49070,29 checks pass; frozen ports; power 59.44 mW; drop 0.96% at peak (1.19% at 1.25x); rails 1.89/2.38 mV; SLVT 4.38%; 528 spares (1.08%); own checks and equivalence pass (run 035)
036,2c618de,DRC of the portrait derivative on draws 1 to 4 (layout of run 035),,,,,0,,,four draws of 114 windows each pass with no judged marker (run 036)
037,ae63d3d,release 1.3 (make release; SIGNOFF PASS with --release for seqx seqx-eco1 seqx_1g2 and seqx_portrait),+86.7,0,+9.9,0,0,25520,49070,release 1.3: all four configurations pass the release bars and the record; own checks equivalence of the derivative and hand-off views of all four pass; layouts equal to runs 015 024 029 and 035 (run 037)
038,5a8a662,RTL simulation of the race run on the released function with the test patches alone,,,,,,,,bist_race fails 4 of 36 trials at offer cycle E+2: two hangs (first sequence) and two wrong dictionary data (first dictionary line); fails as it must (run 038)
039,abe8904,ECO 2 metal edit of the derivative's final database (6_final),+52.8 (flow),0,+10.1 (flow),0,0,25520,49070,NOR2 and OA21 of spare cluster r4_c0 used; 7 nets routed again; no cell added removed moved or resized; masks M1 to M6 and V1 to V5 change; no base layer (run 039)
040,5a8a662,sign-off of ECO 2 seqx_portrait-eco2 (whole; SIGNOFF PASS; --record),+86.7,0,+9.9,0,0,25520,49070,29 checks pass; frozen ports pins pin_order outline placement clock_tree base_layers; cells added removed moved resized 0; nets rerouted 7; power 59.44 mW; drop 1.19% at 1.25x; own checks and equivalence pass (run 040)
041,5a8a662,DRC of ECO 2 on draws 1 to 4 (layout of run 039),,,,,0,,,four draws of 114 windows each pass with no judged marker; 8 to 9 more unjudged M5/V5 markers at the edit than the derivative's draws (run 041)
042,ad918fa,stage scripts in flow/lib: make gds eco grade portrait from an empty build folder,,,,,,,,the four final DEFs equal releases 1.0 to 1.3 (runs 015 024 029 035) byte for byte (run 042)
043,522740e,release 1.4 (make release; SIGNOFF PASS with --release for seqx seqx-eco1 seqx_1g2 seqx_portrait and seqx_portrait-eco2),+86.7,0,+9.9,0,0,25520,49070,release 1.4: all five configurations pass the release bars and the record; own checks equivalence of the derivative and ECO 2 and hand-off views of all five pass; layouts equal to runs 015 024 029 035 and 039 (run 043)
044,5ace771,race run on ECO 3's starts: the grade's RTL at 0.833 ns and the gate-level check of ECO 1's and the grade's netlists with the test patches alone,,,,,,,,bist_race fails 4 of 36 trials at offer cycle E+2 in every run (two hangs and two wrong dictionary data); fails as it must on both starts (run 044)
045,5ace771,ECO 3 edits of ECO 1's and the grade's final databases (6_final),+46.4 / +38.9 (flow),0,+8.2 / +9.2 (flow),0,0,7741 / 8074,51840 / 53910,4 cells added in each (two BUFx2 one NOR2 one OA21); 9 spacers taken in each; 8 nets routed again; ready outputs lose at most 6.3 ps; base layer changes within 1.344 and 0.450 um of the new cells (run 045)
046,5ace771,sign-off of seqx-eco3 (whole; SIGNOFF PASS; --record) and seqx_1g2-eco3 (28 checks pass; coverage run again alone and passes; --record),+57.0 / +47.7,0,+8.2 / +9.1,0,0,7741 / 8074,51840 / 53910,frozen ports pins pin_order outline placement clock_tree base_layers with the edit's cells as exceptions; cells added 4 moved resized removed 0; own checks equivalence and hand-off views pass; LEF of seqx-eco3 unchanged (run 046)
047,5ace771,DRC of both ECO 3 layouts on draws 1 to 4 (layouts of run 045),,,,,0,,,eight draws of 114 windows each pass with no judged marker; only V5.M6.AUX.2 moves by one or two markers against the starts' draws (runs 025 and 030) (run 047)
048,22db23e,release 1.5 (make release; SIGNOFF PASS with --release for seqx seqx-eco1 seqx_1g2 seqx_portrait seqx_portrait-eco2 seqx-eco3 and seqx_1g2-eco3),+57.0 / +47.7 (ECO 3),0,+8.2 / +9.1 (ECO 3),0,0,7741 / 8074,51840 / 53910,release 1.5: all seven configurations pass the release bars and the record; own checks equivalence and hand-off views pass; layouts equal to runs 015 024 029 035 039 and 045 (run 048)
049,08f4a65,fault runs lit_overrun and snapshot_bracket on the released and fixed functions (simulator),,,,,,,,lit_overrun hangs with 130 of 134 literal beats accepted and snapshot_bracket finds 0 of 400 equal brackets on the released 1.0 and grade functions; both pass on the fixed copies (121 and 67 of 200) (run 049)
050,63fc89e,layouts of seqx-rev2 seqx_1g2-rev2 and seqx_portrait-rev2 from the RTL (6_final),+73.45 / +35.55 / +76.31 (flow),0,+10.66 / +5.40 / +2.62 (flow),0,,25505 / 26081 / 25519 (with macros),48529 / 53202 / 49079,1.0 placement band 30% and M2-M3 0.20; derivative M2-M3 0.20 and budgets read on extracted parasitics in the repair; grade buffers every scan_out port (run 050)
051,63fc89e,sign-off of seqx-rev2 seqx_1g2-rev2 and seqx_portrait-rev2 (whole; SIGNOFF PASS each; --record),+84.4 / +36.6 / +92.3,0,+10.5 / +8.1 / +3.8,0,0,7443 / 8018 / 7482,48529 / 53202 / 49079,macro setup derated 10%; own checks and equivalence pass on all three; views pass on seqx-rev2 and seqx_1g2-rev2 and fail on seqx_portrait-rev2 at apb_pready (model 513.0 ps against layout 311.0 ps at SS) (run 051)
052,63fc89e,DRC of seqx-rev2 on draws 1 to 4 (layout of run 050),,,,,0,,,four draws of 114 windows each pass with no judged marker; 55237 to 57958 markers in the classes that stock blocks break too (run 052)
053,5ef05aa,layout and whole sign-off of seqx_portrait-rev2 with a buffer before each scan_out port (6_final; SIGNOFF PASS; --record),+67.5 (sign-off) / +63.91 (flow),0,+3.0 (sign-off) / +2.37 (flow),0,0,7483,49134,own checks and equivalence pass; views agree at apb_pready and fail at m_axis_tready alone (setup slack 882.1 ps in the model against 874.8 ps on the layout at SS) since the model writer leaves out the adders' SN-from-CON arcs; seqx-rev2 and seqx_1g2-rev2 pass the views check at all 1008 ports (run 053)
054,8393b60,DRC of seqx_1g2-rev2 and seqx_portrait-rev2 on draws 1 to 4 (layouts of runs 050 and 053),,,,,0,,,eight draws of 114 windows each pass with no judged marker; 60399 to 63384 (grade) and 67821 to 73092 (derivative) markers in the classes that stock blocks break too (run 054)
055,5e2fed9,hand-off views of seqx-rev2 seqx_1g2-rev2 and seqx_portrait-rev2 written again with the adders' SN-from-CON arcs folded (views and their check),,,,,,,,VIEWS PASS on all three at all 1008 data ports in func shift and bist at SS and FF; largest model-layout difference 1.9 / 0.5 / 0.5 ps (run 055)
056,e03a2b1,sign-off with --release of seqx-rev2 and seqx_1g2-rev2 (whole; layouts of run 050),,,,,0,,,SIGNOFF PASS with 30 checks each including the record comparison; the derivative's --release run had not ended when recorded (run 056)
057,242db43,make release: seqx-rev2 seqx_1g2-rev2 and seqx_portrait-rev2 from a clean clone to GDS with the sign-off command's release bars (6_final; release: PASS),+84.4 / +36.6 / +67.5 (sign-off),0,+10.5 / +8.1 / +3.0 (sign-off at FF),0,0,,48529 / 53202 / 49134,SIGNOFF PASS with 30 checks on each; own checks equivalence and VIEWS PASS on each; final DEFs equal to runs 050 and 053 (run 057)
