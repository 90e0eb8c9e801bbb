run,stage,outline_um,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,utilization_pct,note
place-01,place,247.5x165,-225.9,-19355.3,,,,12114,,first real RTL on the planned outline; zones 78 to 79%
place-02,place,270x180,24.9,0.0,,,,12073,49.5,synthesis rebuilds chains and parities; zones 55 to 56%
place-03,place,276x184,29.3,0.0,-9.8,,,12023,45.8,outline sized for 50% after clock tree and hold repair; zones 49 to 53%
place-04,place,276x184,17.8,0.0,-7.6,0.0996,,12024,45.8,RTL of the day; all floorplan and scan checks pass
place-05,place,276x184,36.0,0.0,-10.5,,,12829,48.8,RTL as it stood uncommitted in the work tree; 82249 cells; zone check fails at 56.3%; SLVT 23.9% after repair
route-01,signoff,276x184,2.9,0.0,-2.3,0,22,12330,,clock gates inferred; 22 router markers at the unturned two-port macros' pins; testbench workload failing then; signoff_a0_01
route-02,signoff,276x184,7.9,0.0,6.7,0,0,12464,48.4,26 checks pass; IR drop 8.4% (VDD) and 6.7% (VSS) in the two-port cluster; mutant run fails on the RTL as Yosys reads it; signoff_a0_02
route-03,signoff,276x184,20.0,0.0,-7.9,0,0,12333,,IR drop 2.2% after wider M8/M9 and a 21.6 um bump array; scan_in[0] hold miss at FF; apb_penable unread in the RTL; signoff_a0_03
route-04,signoff,276x184,11.9,0.0,12.4,0,0,12502,48.6,timing ECO on extracted wires; 27 checks pass; apb_penable unread in the RTL; SLVT 15.7%; IR 2.2%; 127.1 mW; signoff_a0_04
route-05,signoff,276x184,11.9,0.0,12.4,0,0,12502,48.6,route-04 database rebuilt byte for byte; SIGNOFF PASS (28 checks); signoff_a0_05
checks-01,checks,276x184,,,,,,,,own checks on route-04: scan shift and four-state reset pass; clock check fails on 12 SRAM branch buffer pins over 60 ps at TT and on shift mode
b0-route-02,signoff,276x184,14.9,0.0,12.2,0,0,12569,48.9,B0 in A0's frozen floorplan; SIGNOFF PASS (29 checks with frozen); signoff_galaxite_ice_b0_02
views-01,views,276x184,,,,,,,,A0's route-04 database: abstract cut to the L with slots to the 71 notch pins; netlist; SPEF; func and shift SDC; models func SS TT FF and shift SS FF; views check 17 pass; SS model minimum period 916 ps on the router's extraction
b0-views-01,views,276x184,,,,,,,,B0's b0-route-02 database: the same set; views check 17 pass; SS model minimum period 907 ps
route-06,signoff,274.0x182.52,20.1,0.0,13.2,0,0,12517,49.9,halo 0.54 um and the freeze outline; SRAM branches on BUFx12f with feed buffers; SIGNOFF PASS (29 checks); notch 44.97% of the height; signoff_a0_06
route-07,signoff,274.0x182.52,9.6,0.0,13.7,0,0,12535,50.1,notch snapped outward; SIGNOFF PASS (29 checks); one SRAM branch led by 3.4 ps; signoff_a0_07
route-08,route,274.0x182.52,1.2,0.0,14.9,0,0,,50.1,at most four SRAM branches a tap net; own clock check with extracted wires: 9 tree pins over 60 ps at TT
route-09,signoff,274.0x182.52,8.8,0.0,13.1,0,0,12495,49.9,relay halfway on feeds over 100 um; electrical fails: apb_paddr[3] meets logic; signoff_a0_09
route-10,signoff,274.0x182.52,17.4,0.0,12.9,0,0,12499,50.0,port nets fixed after buffering; SIGNOFF PASS (28 checks with record); own clock check: 2 tree pins over 60 ps at TT; signoff_a0_10
views-02,views,274.0x182.52,,,,,,,,A0's route-10 database; views check 17 pass; SS model minimum period of clk 912 ps on the views' extraction (setup -3.4 ps there)
b0-views-02,views,274.0x182.52,,,,,,,,B0's b0-route-03 database; views check 17 pass; SS model minimum period 900 ps
b0-route-03,route,274.0x182.52,10.9,0.0,14.0,0,0,,49.7,B0 in A0's freeze outline (route-10 floorplan); flow figures; own checks: clocks fail on one tree pin (64.0 ps at TT); its sign-off run was cut off by a machine stop and not repeated
route-10r,signoff,274.0x182.52,17.4,0.0,12.9,0,0,12499,50.0,route-10 rebuilt from a clean build folder at 0645644; SIGNOFF PASS with figures equal to route-10's (signoff_a0_11)
route-11,signoff,274.0x182.52,17.1,0.0,13.6,0,0,12554,50.2,clock repair after routing: a relay on the root's net and a copy of one tree driver; SIGNOFF PASS (28 checks with record); own checks all pass (tree pins at most 56.0 ps at TT); signoff_a0_12
views-03,views,274.0x182.52,,,,,,,,A0's route-11 database; views check 17 pass; SS model minimum period of clk 912 ps on the views' extraction
b0-views-03,views,274.0x182.52,,,,,,,,B0's b0-route-04 database; views check 17 pass; SS model minimum period 900 ps
views-04,views,274.0x182.52,,,,,,,,A0's route-11 database with the SPEF from sign-off's extractor and rules; views check 17 pass; SS model minimum period of clk 888 ps (912 on the router's extraction); views-bad stops on a SPEF without sram_clock_0
b0-views-04,views,274.0x182.52,,,,,,,,B0's b0-route-04 database, SPEF as views-04; views check 17 pass; SS model minimum period 891 ps; b0-views-bad stops as A0's
b0-route-04,signoff,274.0x182.52,16.8,0.0,12.0,0,0,12444,49.7,B0 in A0's freeze outline with the clock repair (a relay on the root's net); SIGNOFF PASS (29 checks with frozen and record); own checks all pass (tree pins at most 54.2 ps at TT); signoff_b0_04
clean-01,signoff,274.0x182.52,17.1,0.0,13.6,0,0,12554,50.2,make signoff in a fresh clone of d205e34 with an empty HOME (45 minutes): A0 rebuilt to GDS with final.def identical to route-11's; SIGNOFF PASS (29 checks; record: 17 figures equal to those recorded); own checks all pass
views-05,views,274.0x182.52,,,,,,,,A0's route-11 database; SPEF with sign-off's cut resistances equal to sign-off's; views check 18 pass; SS model minimum period of clk 892 ps; make handoff writes build/handoff/a0 with its manifest
b0-views-05,views,274.0x182.52,,,,,,,,B0's b0-route-04 database, SPEF as views-05; views check 18 pass; SS model minimum period 892 ps; build/handoff/b0
function-04,function,,,,,,,,,bench: T7's power-up breach seen (CTRL 00002200) and kept as make power-up-breach; rst_n in 29 places of a KEY_ROW crossing; presetn inside a load; gatesim 24 of 24 on A0 and B0 routed netlists
function-05,function,,,,,,,,,bench: minimum frames held to 684 cycles for 24 (38.6 frames/us) and the compressed ring's bound at the ports; mutants 28 of 30 and 20 of 20 (90 caught; 5 and 25 survive)
power-01,ir,274.0x182.52,,,,,,,,sign-off's IR check on route-11 at bump arrays of 21.6 to 64.8 um and with the densest legal M8/M9 mesh; no grid holds 3% beyond 32.4 um; chosen array 32.4 um 1.64 um west: A0 2.77%/2.14%, B0 2.77%/2.34%
function-06,function,,,,,,,,,bench: a KEY_ROW held in the core by a stopped ring and cut by presetn runs unanswered before the new load's row 0 (review V12); bench 16 of 16 and gatesim 24 of 24 on A0 and B0; make function at 9eed0d6: coverage 99.5% lines and 99.3% branches, mutants 28 of 30 and 20 of 20
release-1.0,signoff,274.0x182.52,17.1,0.0,13.6,0,0,12554,50.2,release commit ff93a7f in a fresh clone with an empty HOME: make signoff passed A0 (29 checks) and B0 (30 with frozen; +16.8/+12.0 ps; 49.7%) with own checks and record 17 of 17 each in 98.5 min; final DEFs equal route-11 and b0-route-04; make handoff passed; signoff run --release PASS on both
hold-01,route,274.0x182.52,21.7,0.0,11.3,,,,,flow from route-11's place.odb with the cut resistances and hold margins of 7 ps (estimated wires) and 5 ps (extracted): 4675 hold buffers against 7040 (278 against 416 um2); zones 53.3/51.9/54.3/51.3%; sign-off slack electrical and parasitics pass (signoff_hold01); the rest of sign-off and the own checks not run
tree-01,route,274.0x182.52,12.6,0.0,13.6,,,,,clk tree level report (flow/clock_levels.tcl) on route-11 gives sign-off's 387.1 ps mean and 44.9 ps skew at SS and 11.89 mW; SRAM feeds and relays as BUFx6f: mean and skew at SS 389.3 to 382.7 ps and 33.4 to 29.4 ps at the cts stage; routed with the clock repair 368.5 ps and 40.4 ps by the own clock check (which passes) and sign-off's slack check passes at +12.6/+13.6 ps (signoff_a3); no BUFx12f in the buffer list and two branches a tap dropped; gate copies stopped
activity-01,power,274.0x182.52,,,,,,,,"SRAM duty on the RTL (link share 55%, 3,238 MB/s); own power at TT on route-11: workload 128.8 mW (sign-off 127.5), link 127.6, idle 122.7; B0 idle 121.8, B0 link not run (wrong bench model)"
function-07,function,,,,,,,,,bench: apb_reset's start-state difference (851 against 848 cycles) comes from the bench's clk declared without a value; a start of 1 or X gives a falling edge at time 0 and puts the ingress generator one junk word ahead; with clk declared at 0 in a copy every run traces alike from zero and ones and three random seeds and X (A0 netlist 851 from five starts); no design state reaches a control output
power-02,signoff,274.0x182.52,14.7,0.0,10.2,0,0,12428,49.7,"A0 release 1.1 code: SRAM clock gates (ICGx8DC behind trims), hold margins 7/5 ps; SIGNOFF PASS 27 with record; power 127.5 to 55.7 mW (macros 97.6 to 26.9; sign-off power_mw 88.5 with floors); drop 2.92/2.05% at 43.2 um; leads FF 25.6..54.3 SS 49.4..93.2; own clock check PASS with the 45 ps floor"
b0-power-02,signoff,274.0x182.52,7.5,0.0,11.5,0,0,12501,50.0,"B0 release 1.1 code in A0's frozen floorplan: SIGNOFF PASS 28 with frozen and record; power 57.7 mW (power_mw 90.5); drop 2.88/2.00% at 43.2 um; leads FF 34.6..51.3 SS 60.9..93.5; skew at SS 96.5 ps after seven clock-repair edits"
release-1.1,signoff,274.0x182.52,14.7,0.0,10.2,0,0,12428,49.7,"release commit 149e5d0 in a fresh clone with an empty HOME: make signoff passed A0 (29 checks, record 17 of 17) and B0 (30 with frozen) with own checks in 119 min; final DEFs equal power-02; signoff run --release PASS on both in the work tree; own power A0 link 52.2 mW, idle 26.7 mW"
function-08,function,,,,,,,,,"bench: clk, pclk, rst_n and presetn declared at 0 (apb_reset 851 from zero, ones and seeds 1 to 8); KEY_ROW issued in presetn (V13), cut by presetn with the load carried on, rst_n in row 15 of a load; macro models flag clock edges without the enable and same-time row collisions, armed after 32 quiet periods in every run; mutants 29 of 30 and 20 of 20 on A0 and B0 (5 survives); coverage 99.5% and 99.3%; gatesim 24 of 24 on A0 and B0 with every model armed"
views-06,views,274.0x182.52,,,,,,,,"A0's release-1.1 build: views check 18 pass, views-bad fails as it must; SS model minimum period of clk 894 ps; make model-compare against sign-off's SPEF, libraries and effective SDC at SS and FF in both modes: 228 and 244 output slacks equal sign-off's, 2,016 port arcs of which 1,780 within 0.5 ps, 229 tighter up to 1.5 ps, 7 looser up to 2.3 ps (rst_n shift); scan_out setup false path left out (to -2,117 ps at SS), rst_n and presetn bounds become setup arcs"
b0-views-06,views,274.0x182.52,,,,,,,,"B0's release-1.1 build: views check 18 pass, b0-views-bad fails as it must; SS model minimum period of clk 902 ps; b0-model-compare: output slacks equal sign-off's, 2,016 port arcs of which 1,586 within 0.5 ps, 405 tighter up to 6.6 ps (egress_ready hold), 25 looser up to 4.0 ps (apb_paddr[9] hold, a 10.4 fF pin); exceptions as A0"
tree-02,signoff,274.0x182.52,24.2,0.0,7.2,0,0,12553,50.2,"B0's seven repaired nets of 1.1 read (six the tree builder's own nets of 12 to 14 loads, one tap net with four feeds; the repair's moves -43.2 to +30.2 ps at SS); tree settings tried on both revisions; release 1.2's tree (BUFx16f, 45 ps aim, 80 um, double-width rule, every SRAM branch fed): no repair edit on A0 or B0, skew at SS 26.4 and 36.0 ps, worst tree pin at TT 39.5 and 42.2 ps, clock power 14.1 and 13.7 mW; sign-off slack, power and ir only on these builds (B0 setup +29.6, hold +8.4 ps)"
hold-02,route,274.0x182.52,,,,,,,,"make hold-study and make b0-hold-study on release 1.1's rebuilt builds: sign-off minus the flow's extraction at most 4.69 ps (A0) and 3.66 ps (B0) on fed endpoints, estimates moved up to 2.88 ps at p99 near the margin; margins 5 ps extracted and 8 ps estimated; release 1.2: 4,728 and 3,800 hold buffers (5,284 and 5,270 in 1.1), and A0's own study reads up to 8.50 ps on a fed endpoint, over the 5 ps margin"
activity-02,power,274.0x182.52,,,,,,,,"make own-power on release 1.2's B0 (same final DEF as release-1.2) with B0's bench and model: 60.8 mW on the workload, 55.2 mW at the link's rate, 29.4 mW idle at TT (clock 13.3 to 13.8 mW); A0's not run on release 1.2"
release-1.2,signoff,274.0x182.52,24.2,0.0,7.2,0,0,12553,50.2,"release commit e81c902 in a fresh clone with an empty HOME: make signoff SIGNOFF_FLAGS=--release passed A0 (29 checks) and B0 (30 with frozen), release true, record 17 of 17 each, own checks pass, 99 minutes, final DEFs equal the work tree's; B0 setup +29.6 and hold +8.4 ps; make -j4 handoff 17 minutes, views 18 of 18 each, model comparison at SS and FF: non-reset port arcs within -1.2 to +3.6 ps on A0 and -4.0 to +5.3 ps on B0"
unit-01,function,,,,,,,,,"make unit: the model self-test and six unit benches (frame and top built again on the gated SRAM wrappers) pass from an empty build folder in 157 s; make unit-bad fails on an OR in GHASH's accumulator as it must; a probe of the LZ bench on the two-port macro model in place of its stand-in fails, cause not found"
function-09,function,,,,,,,,,"A1 and B1 (drop interrupt): bench hunks added to eco/a1/irq_drop.patch, run at the end of seq_wrap (each drop kind with bit 1 enabled and disabled, apb_irq under every enable, the set and clear cycle found at the ports against the drop counters, rst_n and presetn in mid-traffic, the first drop after rst_n); make a1-function and b1-function: bench 16 of 16, coverage 99.5% and 99.3% (1,487 of 1,494 lines, 741 of 746 branches), mutants 29 of 30 and 20 of 20 on both (5 survives, none drawn in the new logic); 10 bad RTL inputs and A0's apb_regs fail the patched bench; twelve runs 10.2 s on A1"
spares-01,signoff,274.0x182.52,23.9,0.0,7.9,0,0,12657,50.1,"release 1.3's bases with 1,240 spare cells in 31 clusters (132.0 um2, 0.13 uW): A0 SIGNOFF PASS; B0 first missed setup at SS by 20.6 ps with two clusters in the ingress strip, then SIGNOFF PASS at +18.3 ps with the strip kept clear; A0 then read 55.3% in the payload-buffer zone and one SRAM lead of 113.3 ps at SS (own checks)"
hold-03,study,,,,,,,,,"hold study on release 1.3's A0 and B0: worst fed endpoint -4.91 ps (A0) and -6.52 ps (B0) between sign-off and the flow's extraction, p99 after the tree -3.95 ps: the margins by hold-02's rule would be 7 and 11 ps against the flow's 5 and 8, not set in 1.3; release 1.2's +7.2 ps on ingress_data[25] traced to the repair's margin on the latest-clocked port register"
eco-a1,signoff,274.0x182.52,23.9,0.0,7.9,0,0,12657,50.1,"A1 and B1: the drop interrupt as a metal-only ECO, 29 spare gates, 2 spare flip-flops and 3 (A1) or 2 (B1) spare buffers; SIGNOFF PASS 29 checks each with frozen: 0 cells added, removed, resized or moved, 59 and 58 nets rerouted, base layers, pins, outline, M8, V8 and M9 unchanged; B1 setup +5.1 ps, hold +8.0 ps"
activity-03,power,,,,,,,,,"own power at TT on release 1.3: A0 60.5 mW on the workload, 55.0 at the link's rate, 29.4 idle; B0 61.0, 55.5 and 30.0; A1 60.4 and 54.9, B1 60.9 on the workload; A1 idle and B1 link and idle not finished at landing"
function-10,function,,,,,,,,,"bench: apb_reset sweeps a command queued behind a KEY_ROW that presetn cut, with egress released from 14 clk cycles before the second presetn's fifth pclk edge to the fifth clk edge after it (ARM of SA 14, 19 steps) and from 12 to 4 before it (KEY_ROW 15 of SA 15, 9 steps); before the mend ARM took SPI, salt and sequence number 0 and row 15 took zeros at 9 and 8 cycles (12 errors), after it every step armed or wrote as staged (14 to 8) or not at all (7 and later); kept as make staging-clear; A0 bench 16 of 16, coverage 99.5% and 99.5% (1,480 of 1,487 lines, 739 of 743 branches), mutants 29 of 30 and 20 of 20 (5 survives); A1 (irq_drop.patch applies unchanged; 1,487 of 1,494 lines, 742 of 746 branches) and B0 (A0's figures) pass bench, coverage and mutants with the same sweep outcomes; apb_reset 53 to 138 us simulated, watchdog 250 us"
release-1.4,signoff,274.0x182.52,14.5,0.0,12.8,0,0,12756,50.4,"release 1.4: staging clear after the core request falls (issue 26), planned-size limits (issue 25), SRAM branch third relay, hold margins 7 and 11 ps; A0 SIGNOFF OPEN 27 (size 70,538 of 69,000), B0 PASS 29 (+19.3/+8.1 ps), A1 OPEN 28 (size 70,334), B1 PASS 29 (+11.3/+8.1 ps, 0 cells changed, 61 nets rerouted); own checks pass on all four; A1 ECO first missed setup by 105 ps and then 6.4 ps before its spare placement and tap were mended; A0 hold buffers 6,307, sign-off at most 4.44 ps under the flow's extraction on fed endpoints; a fresh clone of 0ef2897 rebuilt all four final DEFs byte for byte"
function-11,function,,,,,,,,,"bench: limits run times 32 back-to-back random 2,048-byte frames (sent raw, checked by the model and the egress decoder), 24 from the 8th on: 12,864 cycles, 536.0 a frame, 4,203.4 MB/s at 909 ps; bound 24 x 536, seen to fail at 24 x 535 and on one compressible frame; bench 16 of 16, limits 33.4 us simulated, all runs 11.8 s; irq_drop.patch applies unchanged; coverage, mutants, gatesim, B0/A1/B1 and the four-state runs not run"
