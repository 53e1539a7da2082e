run,date,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
001,2026-12-23,e47671a,synthesis,,,,,,12499,three lanes 48356 cells against 44170 with two
003a,2026-12-23,e47671a,detailed placement,-66,,,,,11778,port reset gate merged with the test bypass
003b,2026-12-23,9ed8923,detailed placement,-3.9,-5.4,,,,11778,synchronizers kept as written
003c,2026-12-23,85abfc2,detailed placement,-0.6,-0.6,,,,12499,three lanes; stats and gain sums at the limit
004a,2026-12-24,0346b40,detailed placement,,,,,,,power at TT from bench activity: cells idle 0.604 mW (7.1% of full) half 3.859 mW (45.2%) full 8.544 mW; no clock tree
004b,2026-12-24,8c824dd,routing,,,,,,,power at TT from bench activity: cells idle 1.481 mW (13.3% of full) half 5.298 mW (47.6%) full 11.141 mW; SRAMs 27.7 mW apart
005,2026-12-24,8c824dd,sign-off,19.5,0,5.4,0,194,10717,first whole sign-off: clock slew at SRAM leaf; M6 width and V7 enclosure; drop 13.8%; structure and crossings configuration
006,2026-12-24,2ac1aa1,sign-off,40.7,0,7.7,0,0,10589,second whole sign-off: 27 checks pass; drop 6.9% VDD and 6.1% VSS at the PQ tables and the figures record open
007,2026-12-24,6c99f2d,routing,11.1,0,10.0,0,0,10692,supply grid: M6 every 2.7 um and M7 to M9 every 5.4 um; drop with the SRAMs alone 18.2 mV VDD and 16.2 mV VSS (was 47.8 and 42.0)
008,2026-12-24,6a24eab,sign-off,13.7,0,6.4,0,0,10599,make signoff from clean: every layout check passes; drop 2.63% VDD and 2.33% VSS; verdict FAIL only on the two pending drop rows, record open
009,2026-12-24,83406cf,sign-off (L1 L2),13.9,0,7.8,0,0,10111,scan chains by clock gate and 5 ps hold margin: 2690 hold buffers (was 8362); SRAM clock buffers fed by a repeater; whole sign-off on L2 passes every layout check; idle 12.5% half 46.8%
010,2026-12-24,a89898b,hand-off,,,,,,,hand-off views of the run 008 layout: LEF and Liberty as a macro within 8.2 ps of the flat block at every port at SS TT and FF; the check fails on a model with 25 ps added to one setup arc
011,2026-12-24,83406cf,power (L2),,,,,,,port gate enables: idle 1.327 mW (12.5% of 10.620 mW full) against 1.621 mW (14.5%) in run 008
012,2026-12-24,363423d,bench,,,,,,,clock gate checks of all 218 gates in every bench run; mutant 26 caught by the bench, 21 92 95 failed by the gate checks in copies only
013,2026-12-24,52d7541,sign-off,13.9,0,7.8,0,0,10111,make signoff RECORD=1 from a clean checkout: 28 checks pass; rebuilt failed on the run 008 views and record on its stale pending row; runs/signoff.csv written; own checks pass but the hand-off view check
014,2026-12-24,667ca94,sign-off (release),13.9,0,7.8,0,0,10111,make signoff RELEASE=1 from a clean checkout: SIGNOFF PASS with 30 checks and the record reproduced; own checks pass but the hand-off view check (3 outputs 10.4 to 15.7 ps pessimistic in hold)
015,2026-12-24,c96e765,sign-off timing (L5),23.9,0,2.6,,,,hold repair pads only missed endpoints and the SRAM clocks lead the register leaves by one tree level: 894 hold buffers (was 2690); setup and hold from signoff run --only slack,electrical
016,2026-12-24,d764343,hand-off,,,,,,,hand-off models written with inputs on one net timed one by one: every port within 3.7 ps at SS TT FF on the run 013 layout (was 15.7 ps and 3 ports over 10 ps)
017,2026-12-24,758ea3e,bench,,,,,,,five Booth digit cases in the tables run: mutant 18 caught; 21 92 95 survive (29 of 30 and 18 of 20 in CI)
018,2026-12-24,e13c0fc,sign-off,23.9,0,2.6,0,0,9953,make signoff RECORD=1 from a clean checkout: SIGNOFF PASS with 29 checks and every own check passed (views within 3.7 ps; idle 12.6% half 46.9%); runs/signoff.csv written; no release run yet
019,2026-12-24,0be1631,sign-off (release),23.9,0,2.6,0,0,9953,make signoff RELEASE=1 from a clean checkout: SIGNOFF PASS with 30 checks and the record of run 018 reproduced (same final database); every own check passed; release 1.1
020,2026-12-24,94b4c52,ECO and sign-off,23.9,0,2.6,0,0,9953,stage 1 gate of tmo_pq enabled by enter on the routed database of release 1.1: 0 cells added and 2 nets rerouted; make signoff RECORD=1 from a clean checkout: SIGNOFF PASS for tmo and tmo-eco and every own check passed on both; wait edges 15903 to 0 and wait power -1.8%
021,2026-12-24,389e4b4,sign-off (release),23.9,0,2.6,0,0,9953,make signoff RELEASE=1 from a clean checkout: SIGNOFF PASS for tmo and tmo-eco under the release bars with the record of run 020 reproduced (same databases); every own check passed on both; release 1.2
022,2026-12-24,e47c0e0,placement and global route (1.2 GHz grade),7.6,0,,0,,14253,release 1.2's function at 833 ps on its floorplan and pins: placed -42.4 ps (OETF code) with the multipliers 5.6 and 19.6 ps short; after the tree and repair every path class met at global route; drop estimate VDD 2.88% against a share of 2.67%
023,2026-12-25,4e91e68,detailed route and sign-off checks (1.2 GHz grade),14.0,0,0.8,0,0,,release 1.2's layout settings at 833 ps: slack clocks electrical frozen routing power and ir passed with --only; every own check passed (SLVT 8.2% idle 12.2% half 46.5% views within 2.5 ps); drop VDD 2.87% VSS 2.55% against a share of 2.67%
024,2026-12-25,5d713c4,detailed route and sign-off checks (1.2 GHz grade),19.8,0,0.2,0,0,,PQ tables on a grid of their own with M5 every 0.54 um: drop VDD 2.61% VSS 2.35% within the share of 2.67%; slack power ir grid routing frozen passed with --only; hold at FF +0.17 ps on desc_data
025,2026-12-25,5d713c4,sign-off (record),19.8,0,0.2,0,0,9932,make signoff RECORD=1 from a clean checkout: SIGNOFF PASS for tmo tmo-eco and tmo-1g2 and every own check passed on all three; release 1.2's databases unchanged; 1.2 GHz grade at 833 ps with drop VDD 2.61% VSS 2.35% within its share of 2.67%
026,2026-12-25,feb9929,sign-off (release),19.8,0,0.2,0,0,9932,make signoff RELEASE=1 from a clean checkout: SIGNOFF PASS for tmo tmo-eco and tmo-1g2 under the release bars with the record of run 025 reproduced (same databases); every own check passed on all three; release 1.3
027,2026-12-25,358cec0,placement global route and detailed route (compact outline),9.8,0,2.5,4,0,14194,release 1.2 at 909 ps on a 174.8 x 118.2 um die: 64.3% at synthesis and 68.5% of the rows at the start of placement; placed -22.4 ps; global route +9.8 ps with an overflow of 4 on M6 over the east edge of u_curve (12 um channel to u_stage1); routed clean with drop VDD 2.61% VSS 2.18%; 7 AXI read pins east of the middle
028,2026-12-25,6a5ad60,detailed route and sign-off checks (compact outline),-5.1,-5.1,-3.7,0,0,14191,16 um channel at u_curve and pins by half edge: overflow 0; placed -2.3 ps; global route -5.1 ps at one AXI input; routed +13.2 ps in the flow; sign-off hold misses at FF by 3.7 ps on 10 descriptor inputs (registers 24 ps after the mean); every own check passed
029,2026-12-25,2fb8068,hold repair on the routed layout and sign-off checks (compact outline),14.8,0,,0,0,14448,hold repair at the flow extraction with 8 ps of margin: 945 hold buffers at 140 endpoints and 2581 nets routed again with no violation; sign-off passed every check that ran (slack clocks drc lvs power mutants and the rest) until the kernel stopped it for memory before ir; every own check passed (idle 12.5% half 46.9% of 10.389 mW)
030,2026-12-25,bce4e4b,sign-off (record),16.0,0,11.2,0,0,14448,make signoff RECORD=1 from a clean checkout: SIGNOFF PASS for tmo tmo-eco and tmo-compact and every own check passed on all four layouts; released databases unchanged; the grade sign-off was stopped by the kernel for memory and power-grades failed on its missing drop log; compact figures: setup +16.0 ps hold +11.2 ps drop VDD 2.62% VSS 2.18%
031,2026-12-25,ad10bbb,sign-off (release),16.0,0,11.2,0,0,14448,make signoff RELEASE=1 from a clean checkout: SIGNOFF PASS for tmo tmo-eco tmo-1g2 and tmo-compact under the release bars with the records of runs 025 and 030; every own check passed on all four; same four databases; power-grades passed for the three shipped layouts; release 1.4
032,2026-12-25,9d5be53,clock gate checks on RTL (gated SRAM clocks),,,,,,,nine SRAM pins held both ways in all 12 bench runs: edges equal accesses on every pin (PQ 12288 per table in the workload window against 23386 without the read-once rule); idle window 0 SRAM edges; failed on a widened header cache enable and on a dropped staging read access (11 of 12 runs each) and on release 1.2 ungated (12 of 12)
033,2026-12-25,9467f79,placement global route and detailed route (gated SRAM clocks),15.0,0,3.9,2,0,14433,release 1.2's die core and pins at 909 ps with a gate ahead of each SRAM clock buffer: placed -16.3 ps; global route +15.0 ps with the SRAM gate enables at +183.7 ps and SRAM pins 0.86 to 1.29 levels ahead at SS; hold into the SRAMs at least +6.9 ps at FF; routed clean with +19.0 ps setup and +3.9 ps hold in the flow
034,2026-12-25,a3f4169,detailed route and sign-off (gated SRAM clocks),23.8,0,3.4,0,0,14433,layout of run 033 to the GDS (5bb12d3dd74aa72a): sign-off passed 30 checks and failed only the record (no tmo-lp row yet); power_mw 61.32 (goal at most 63.0; release 1.2 77.95); drop VDD 2.15% VSS 1.90%; standard cells 10.403 mW at full load (-1.2% of release 1.2); block 21.56 mW full 2.18 mW idle 33.98 mW in core reset against 38.20 28.99 60.30; every own check passed
035,2026-12-25,0ec6356,sign-off (record),23.8,0,3.4,0,0,14433,make signoff RECORD=1 from a clean checkout: SIGNOFF PASS for tmo tmo-eco tmo-1g2 tmo-compact and tmo-lp with the first record of tmo-lp; every own check passed on all five layouts; same four released databases and tmo-lp 5bb12d3dd74aa72a; power-grades and lp-power passed (tmo-lp power_mw 61.32 drop VDD 2.15% VSS 1.90%)
036,2026-12-25,e52d18b,sign-off (release),23.8,0,3.4,0,0,14433,make signoff RELEASE=1 from a clean checkout: SIGNOFF PASS for tmo tmo-eco tmo-1g2 tmo-compact and tmo-lp under the release bars with the records of runs 025 030 and 035; every own check passed on all five layouts; same five databases; power-grades and lp-power passed; release 1.5
037,2026-12-25,0c07594,four-state exact bench,,,,,,,every compare of a block output exact after a known check of its own; m_axi_araddr unknown with arvalid 0 from the first core strobe after the initial reset to the second read request (10888 strobes in the workload run) in every configuration's RTL and netlist: kept open in tb/pending; all-X write beats an unknown strobe bit and unknown register read data fail 11 12 and 12 of 12 runs and pass release 1.5's bench
038,2026-12-25,437cffb,scan shift step and clock gate shift rule,,,,,,,both-resets run ends with 2000 core cycles of shift then both resets and the basic case; all 218 register gates and the nine SRAM pins of tmo-lp rise at every edge in shift (432726 gate edges and 18000 pin edges); a register gate and an SRAM gate with test_en tied low fail the run; a thirteenth run fails sign-off's design check
039,2026-12-25,0003505,mutant 21,,,,,,,idle core reset after a committed matrix then the basic case: mutant 21 caught in the sign-off draw (all modules 30 of 30 against 29 of 30; control 18 of 20)
040,2026-12-25,8933242,odd segment case,,,,,,,odd case (256x4 then 512x4 under a committed matrix) before the idle core reset that precedes basic: a pack gate held closed in reset fails it and passes the bench of release 1.5; mutant draw 30 of 30 and 18 of 20; model check 690 passed
041,2026-12-26,8933242,sign-off function checks (new bench),,,,,,,lock design bench coverage mutants and gate simulation passed for tmo tmo-eco tmo-1g2 tmo-compact and tmo-lp: mutants 30 of 30 and control 18 of 20 in every draw (survivors 92 and 95); lines 99.226% branches 99.085%; bench figures as recorded; four-state gate checks open on the read address only; a clean checkout of 9ea96c1 rebuilt the five databases with the released sha256
042,2026-12-26,fbd2258,port timing probes,,,,,,,READY at edge 259 and desc_ready at 260 after rst_core_n rises; first register copy at 35; header R beat to payload AR 11 cycles (6 from the fetch take); 3 descriptors back to back and 4 frames outstanding; error bits at the second edge; register access 6 clk_reg cycles and back-to-back acknowledges 7 apart at 909 and 833 ps; W at most 6 bursts ahead of AW
043,2026-12-26,93381c6,register reset and bin count tests,,,,,,,released front end: 119 of 6000 steps performed writes never issued (CTRL IRQ_STATUS MATRIX_COMMIT MATRIX0-4) and mended 0; wrapping count: 9 bins wrong (run bin at 6) and saturating 16777215 with exact sums; model check 692/1 failed against 693 passed
044,2026-12-26,22f72e4,layouts of the mended RTL,20.4,,3.4,,,,ECO script no longer applies (no single reader of the hold registers): stage 1 gate now in the RTL; release 1.1 outline and pins kept (sized anew it came out 191.617 x 129.084 um with every pin moved); hold repair on the routed 1.1 GHz block with the flow cell list and missed ends only (7 or 9 buffers instead of 922; compact 59 instead of 1168 and no slew fault); sign-off setup/hold tmo +20.4/+3.4 1g2 +20.3/+0.5 compact +42.8/+5.4 lp +17.4/+3.8 ps
045,2026-12-26,f2bfe7c,signoff record,20.4,,3.4,,0,,make signoff RECORD=1 from a clean checkout in 1 h 16 min: the four databases as in run 044 (6ec7689214905af4 fca22c610f3ef87f 3a1a7e4e349bbf24 c4235f2b5e3d0270); SIGNOFF PASS for tmo tmo-1g2 tmo-compact and tmo-lp; every own check passed; drops within shares; power_mw 77.90 85.33 78.11 61.25
046,2026-12-26,2b29a5f,PQ table access time,,,,,,,port timing probe with PQ table accesses and no frame in tmo_pq: PQ table access 7 clk_reg cycles and back-to-back acknowledges 8 apart at 909 and 833 ps (400 accesses and 200 spacings each); other registers 6 and 7 as in run 042; seeds 2 and 3 the same
