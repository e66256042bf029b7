run,date,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
first-netlist,2026-12-21,b5a587c,place,,,,5000,,1286000,first complete netlist; cell area into placement 2.8x the plan; die 2412.24 x 2420.56; trial-route overflow 8700 tracks before soft blockages and routability-driven placement; slack not recorded
shift-hold,2026-12-21,before 4404c2c,route,1.53,,-1.47,,,,shift mode untimed by the flow; shift hold TNS -118 ns; after the fix func setup after CTS fell to 0.06 then rose to 1.61 with rx_clk latency matched
committed-rtl-route,2026-12-21,c68bfdb,route,0.67,0.00,0.13,0,0,,first routed run of the committed RTL; sign-off slack PASS; electrical FAIL 21 pins over 0.5 ns slew; predicted setup slack place 1.23 cts 1.20 grt 0.57
slew-margin,2026-12-21,7a9d54d,route,,,,,0,,20% slew margin at global route left 18 pins over the limit on one scan-enable net
eco-trial,2026-12-21,f0b80cb,eco,0.64,0.00,0.14,,0,,layout extraction; slew pins 22 to 0 in one ECO round; see runs/eco-trial.rst
eco-signoff,2026-12-21,93eac66,eco,,,,,,,reset crossing check failed on 1610 clk_core flops (scan bypass merged into an a222oi); fixed in 143acf7; other figures not recorded
release-1,2026-12-21,dffef33,signoff,1.04,0.00,0.12,0,0,,router figures after the ECO; sign-off failed antenna (3 nets) crossings (reset bypass) lvs (SRAM abstract in GDS); see runs/release-1.rst
release-2,2026-12-21,0fb585c,signoff,0.98,0.00,0.14,0,0,4219692,trial in a second checkout (lock N/A); antenna crossings lvs pass; rtl fails on the RTL's mux2 cell; stopped in DRC; see runs/release-2.rst
release-3,2026-12-21,da89661,signoff,1.50,0.00,0.12,0,31,4233099,sign-off slack; every check but drc (31 npc.2 at and2_0) and rtl (open as a tool fault) passed; correlation and margins pass; see runs/release-3.rst
release-4,2026-12-21,e837c19,signoff,1.50,0.00,0.12,0,0,4233099,run of record; SIGNOFF OPEN: 28 checks pass and rtl is open as a tool fault; DRC clean after the and2_0 swap; correlation and margins pass; see runs/release-4.rst
handoff-4,2026-12-21,f3684c7,handoff,,,,,,,hand-off views of release-4; Liberty from the flow extraction missed sign-off port slacks by up to 0.21 ns and from sign-off extraction by at most 0.01 ns; see runs/handoff-check.rst
trial5,2026-12-21,d69fa97,eco,1.42,0.00,0.13,,0,,reset bypass added in the layout; and2_0 barred; DRC clean; excess place 1.45 cts 1.29 grt 0.21; rtl comparison still 8389 registers; see runs/closure.rst
trial6,2026-12-21,9b43aa5,eco,1.43,0.00,0.13,,,,rx_clk balanced at global route; excess place 0.98 cts 0.56 grt 0.25; see runs/closure.rst
trial7,2026-12-21,1af6873,eco,1.85,0.00,0.11,,,,tree allowance at placement; ECO stopped on an antenna load cell against a conb_1; see runs/closure.rst
trial8,2026-12-21,b8b3a42,eco,0.94,0.00,0.14,,,,second RTL freeze; excess place 3.25 cts 0.61 grt 0.34 from hold padding into clk_ctl; correlation met2 -2.0% paths 7.6%; see runs/closure.rst
trial9,2026-12-21,e0eff81,eco,1.36,0.00,0.12,,,,hold repair at placement; excess place 2.46 cts 0.53 grt 0.32; see runs/closure.rst
trial10,2026-12-21,d4261b5,eco,1.59,0.00,0.13,,,,clk_ctl balanced by its crossings; excess place 0.35 cts 0.48 grt 0.25; correlation met2 -2.2% paths 5.6%; RC refitted here; see runs/closure.rst
release-5,2026-12-21,df680f8,signoff,1.53,0.00,0.13,,,,clean clone and empty build; stopped after sign-off electrical failed on 5 clock pins at 0.59 ns slew; see runs/closure.rst
trial11,2026-12-21,6b9d1c7,eco,1.49,0.00,0.07,,,,long clock wires buffered at CTS; sign-off electrical slack clocks pass; excess place 0.54 cts 0.28 grt 0.16; see runs/closure.rst
release-6,2026-12-22,7d7b2cb,signoff,1.63,0.00,0.12,0,0,4210885,run of record; clean clone and empty build; SIGNOFF OPEN: 27 pass and rtl is open as a tool fault; own checks pass; see runs/release-6.rst
rtlret,2026-12-21,94680cd,signoff-rtl,,,,,,,--only rtl on release-6's build with u_array.rot* under [[retimed]]; 257 vectoring-cell registers still differ; see runs/closure.rst
rtlret2,2026-12-22,94680cd,signoff-rtl,,,,,,,--only rtl with pivot_live and both cell kinds under [[retimed]]; not finished (machine restarted); entry then withdrawn; see runs/closure.rst
release-7a,2026-12-22,94680cd,signoff,,,,,,,make release stopped in its sign-off once rtl-noret had answered; its ECO DEF is byte-identical to release-7's
rtl-noret,2026-12-22,94680cd without the entry,signoff-rtl,,,,,,,--only rtl with signoff 1.6d and no [[retimed]] entry on release-7a's layout; 8389 of 21363 registers as before; tool row restored; see runs/closure.rst
release-7,2026-12-22,f8b2b03,signoff,1.63,0.00,0.12,0,0,4210885,run of record; make release from a clean clone and empty build; SIGNOFF OPEN: 28 pass and rtl is open as a tool fault; own checks pass; --release SIGNOFF FAIL on rtl alone; see runs/release-7.rst
rtl-retry,2026-12-22,d905598,signoff-rtl,,,,,,,--only rtl with signoff 1.6d on release-7's layout; points list identical to rtl-noret's; tool row stays open; see runs/closure.rst
bench-record,2026-12-22,8cc17d5,signoff-function,,,,,,,signoff run --only lock design bench coverage mutants --record on a clean clone; workload at the TD-SCDMA frame timing; bench_slot_cycles 33818 recorded; mutants 27/30 and 17/20 as before; coverage 98.1% lines 97.0% branches
r3-bench,2026-12-22,8cc17d5 with ROT_CELLS = 3,signoff-bench,,,,,,,--only bench on a copy; workload fails with DROP_COUNT 1 after slot 0 (46234 cycles) as slot 1 is dropped by overrun; other eleven runs pass; make bench-sim the same; see runs/schedule.rst
ci5,2026-12-22,9c7ff51,ci,,,,,,,.ci/run in a clean clone with env -i and an empty HOME from a new empty build folder; 8 of 8 steps pass in 838 s
ci6,2026-12-22,dbca5b4,ci,,,,,,,.ci/run in a clean clone with env -i and an empty HOME from a new empty build folder; 8 of 8 steps pass in 934 s
follow-r3,2026-12-22,7aebfc1,bench-sim,,,,,,,make bench-sim on the follow engine at ROT_CELLS = 3: twelve of twelve runs pass; workload 43356 cycles every slot; first field's pass 24646 cycles in the simulator; see runs/schedule.rst
follow-r4,2026-12-22,7aebfc1 with ROT_CELLS = 4,bench-sim,,,,,,,copy of rtl/ with ROT_CELLS = 4: twelve of twelve runs pass; workload 30426 cycles every slot; pass 18181 cycles
follow-r2,2026-12-22,7aebfc1 with ROT_CELLS = 2,bench-sim,,,,,,,copy of rtl/ with ROT_CELLS = 2: nine of twelve pass; workload drops its second slot by overrun (first slot 60956 cycles); zeropivot and saturate second slot 59144 cycles over the bound; pass 33446 cycles
fn1,2026-12-22,7aebfc1,signoff-function,,,,,,,signoff run --only lock design bench coverage mutants: all pass; bench_slot_cycles 43356; coverage 97.8% lines (1714/1753) 97.4% branches (751/771); mutants 28/30 all 20/20 control; survivors 4 and 26
place-769,2026-12-22,ee26d13,place,1.87,0.00,0.15,,,935500,new outline of 769 rows (die 2412.24 x 2125.32); starting utilization 47.5%; floorplan rules pass; hotspots of placement congestion at the wide channel's south mouth
release-8,2026-12-22,ee26d13,signoff,1.39,0.00,0.127,,0,3960585,make release from an empty build folder in a clean clone; first layout of ROT_CELLS = 3 on 769 rows; SIGNOFF FAIL on ir (feed points of the old outline) clocks (port skew 0.574 ns at clk_core) electrical (3 clock pins at 0.574 ns slew); rtl open on its tool row (138 unmatched 6156 differ); correlate_rc met4 +24.4% and stage margins fail; release bars stopped; 159.96 mW at tt; see runs/release-8.rst
trial9,2026-12-22,9f0e361,signoff,1.67,0.00,0.111,,0,3980985,make signoff in a clean clone; RC fit from release-8 feed points regenerated long-wire clock repair before the clock cells are barred RTL register names of 8c140ef; SIGNOFF FAIL on electrical (0.953 ns slew at a leaf of u_cg_gen's branch behind a buf_4) and record (figures of release-7 in runs/signoff.csv); rtl open with the same points (138 unmatched); correlate_rc met4 -21.1% FAIL; stage margins pass; synth_cells 68754; 162.15 mW at tt
trial10,2026-12-22,faa8722,signoff-partial,1.53,0.00,0.112,,,,layout of trial9's flow with the long-wire repair's buffers as clkbuf_16; signoff run --only electrical clocks slack all pass; make correlate: correlate_rc met4 -20.4% met2 +16.2% FAIL; correlate_paths 5.7% pass; make margins pass (largest excess 0.325 ns at place)
trial11,2026-12-22,faa8722 with an interpolated RC fit,grt-correlate,,,,,,,make eco and make correlate with capacitance factors interpolated between the fits of release-8 and trial10 (met2 1.338 met4 0.732); correlate_rc met2 +10.6% met4 -8.6% FAIL (was +16.2% and -20.4%); correlate_paths 6.7% pass
ci8,2026-12-22,fecdae8,ci,,,,,,,.ci/run in a clean clone with env -i and an empty HOME from a new empty build folder; 10 of 10 steps pass in 870 s (walk port checks added)
ci9,2026-12-22,d9ba83a,ci,,,,,,,.ci/run as ci8; 10 of 10 steps pass in 679 s
ci10,2026-12-22,2e2f341,ci,,,,,,,.ci/run as ci8 with the interpolated RC fit; 10 of 10 steps pass in 842 s
trial12a,2026-12-22,721e9d1 with a candidate RC fit,route-correlate,,,,,,,make route then make correlate and make margins; capacitance factors the mean of the fits written on trial10 and trial11 (met1 0.825 met2 1.227 met3 0.860 met4 0.815); correlate_rc met1 -6.6% FAIL (met2 +2.2% met3 +1.2% met4 +2.8%); correlate_paths 5.4% pass; stage margins fail at place (0.770 ns against 0.65)
trial12b,2026-12-22,721e9d1 with a candidate RC fit,route-correlate,,,,,,,as trial12a with a secant estimate of each layer's fixed point from trial10 and trial11 (met2 1.151 met4 0.783); correlate_rc met4 -7.8% FAIL; correlate_paths 5.4% pass; stage margins fail at place (2.328 ns) and cts (1.230 ns)
trial12c,2026-12-22,721e9d1 with trial11's own RC fit,route-correlate,,,,,,,as trial12a with the fit that correlate_rc wrote on trial11 (met1 0.847 met2 1.210 met3 0.857 met4 0.801) and resistance the mean of trial10's and trial11's; correlate_rc PASS worst met1 and met4 -4.2%; correlate_paths 3.7% pass; stage margins 0.882 ns at place over 0.65 on the register file's counters (clk_core to clk_ctl from the reset synchronizer); the fit and a placement margin of 1.05 ns committed in df5c3db
rtl-retry2,2026-12-22,9f0e361,signoff-rtl,,,,,,,--only rtl with signoff 1.6d as reinstalled on trial9's layout; same points (6156 differ 138 unmatched 1 only in the final netlist; 925 undecided); tool row stays open
ci11,2026-12-22,353e8ab,ci,,,,,,,.ci/run from an empty build folder in a clean clone with an empty HOME beside the release-9 run; 10 of 10 steps pass in 777 s
release-9,2026-12-22,df5c3db,signoff,1.78,0.00,0.121,,0,3958550,make release from an empty build folder in a clean clone; run of record of release 1.1 (ROT_CELLS = 3 on 769 rows); SIGNOFF OPEN (28 passed; rtl open on its tool row); release bars SIGNOFF FAIL on rtl alone (29 passed); every project check passes and rejects its bad case (correlate_rc met4 -4.2%; stage margins 0.882/1.05 at place); routed DEF identical to trial12c's; 67115 synthesized cells; 159.34 mW at tt; 7420 s; see runs/release-9.rst
late-response,2026-12-23,21b984d,bench-sim,,,,,,,workload run on a copy of the testbench with the response deadline moved later; 300 to 493 cycles late pass (43849 cycles a slot at 493); 494 drops the fourth slot; 495 to 1000 drop the second; schedule model 553 (492 with a 15-chip FIFO); pinned by make late-response
ci13,2026-12-23,c23fd6d,ci,,,,,,,.ci/run from an empty build folder in a clean clone with an empty HOME; 12 of 12 steps pass in 771 s (late-response steps added)
rtl-pack,2026-12-23,0d76274,signoff-rtl,,,,,,,--only rtl with the valid flags packed on release-9's layout (netlist unchanged); PASS 7 of 7 items in 1364 s; 11726 of 17299 registers proved and 5573 on 64 random runs of 20000 cycles; pending row jd:rtl:registers removed; see runs/closure.rst
trial13a,2026-12-23,f12bcfb,route,,,,0,,,packed valid flags and tree allowance on the inter-clock setup; grt overflow 2921 edges 6146 tracks over the adjusted capacity (0 over full); excess place 0.38 cts 0.47 grt 0.34; see runs/closure.rst
trial13b,2026-12-23,ad35070,eco,1.30,0.00,0.14,0,0,3983585,wide channel blocked but for the slave; grt overflow 2647 edges 3936 tracks over the adjusted capacity; correlation met2 -5.4% fails; excess place 0.88 cts 0.40 grt 0.23; sign-off rtl slack electrical pass (setup 1.45 hold 0.090); see runs/closure.rst
trial14a,2026-12-23,90e9fbc,eco,1.65,0.00,0.11,0,0,3984940,RC fit of trial13b; 67804 synthesized cells; grt overflow 3042 edges 4695 tracks over the adjusted capacity; correlation met4 -1.8% paths 4.8%; excess place 0.35 cts 0.40 grt 0.16; see runs/closure.rst
trial14b,2026-12-23,ad35070 with the mean fit,eco,1.33,0.00,0.13,0,0,3982934,mean of release 1.1's fit and trial13b's; 68030 synthesized cells; grt overflow 1802 edges 2488 tracks over the adjusted capacity; correlation met3 +3.1% paths 5.9%; excess place 0.85 cts 0.53 grt 0.17; see runs/closure.rst
ci14,2026-12-23,90e9fbc,ci,,,,,,,.ci/run from an empty build folder in a clean clone with an empty HOME beside the first release-10 start; 14 of 14 steps pass in 826 s (late-drop steps added)
ci15,2026-12-23,2010589,ci,,,,,,,.ci/run from an empty build folder in a clean clone with an empty HOME beside release-10; 14 of 14 steps pass in 958 s (late-drop run also sign-off's extra bench)
release-10,2026-12-23,2010589,signoff,1.806,0.00,0.128,0,0,3952991,make release from an empty build folder in a clean clone; run of record of release 1.2; SIGNOFF PASS (29 passed) and release bars SIGNOFF PASS (30 passed); rtl passes; every project check passes and rejects its bad case (correlate_rc met4 -1.8%; stage margins 0.348/0.42 at place); routed DEF identical to trial14a's; 67804 synthesized cells; 158.43 mW at tt; grt 3042 edges 4695 tracks over the adjusted capacity; 8200 s; see runs/release-10.rst
ci16,2026-12-23,b9e84b2,ci,,,,,,,.ci/run from an empty build folder in a clean clone with an empty HOME with nothing else running; 14 of 14 steps pass in 910 s (model 32 function 366 walk port checks 28 late responses 13 late drop 7 flow 237 floorplan rules 27 equivalence 40 early sign-off 160)
fl-v0,2026-12-23,8418ecf,grt,0.84,0.00,0.15,0,,,replay netlist at R = 2 with release 1.2's channels (60 60 120 60) and 711 rows; grt 10327 edges 13625 tracks over the adjusted capacity (919 at the factor channel's mouths) none over the full capacity
fl-v1,2026-12-23,8418ecf,grt,1.66,0.00,0.15,0,,,factor channel 100 um and die 2452.24 wide at 699 rows; mouths clear but band overflow grows; 9854 edges 13578 tracks over the adjusted capacity
fl-v2,2026-12-23,8418ecf,grt,1.36,0.00,0.15,0,,,channels 60 60 80 100 at 711 rows; 8591 edges 11540 tracks over the adjusted capacity none over the full capacity; chosen
release-11,2026-12-23,5b9d0c9,signoff,1.418,0.00,0.118,0,0,4746244,make release in a clean clone stopped after sign-off; 711 rows; SIGNOFF FAIL (28 passed; ir failed on release 1.2's feed points); floorplan check rejected the north macro row outside its halo; 55096 synthesized cells; 143.94 mW at tt; 44679 cycles a slot; grt 6825 edges 9037 tracks over the adjusted capacity none over the full capacity; correlation and margins not run; see runs/release-11.rst
tr,2026-12-23,f5b43fb,eco,1.00,0.00,0.10,0,,4759350,713-row outline with the new IR feed points; flow report after the ECO; sign-off size grid placement macros power ir pass (IR 0.65% VDD 0.61% VSS; 143.59 mW at tt); floorplan check passes at 47.4%; grt 5922 edges 7716 tracks over the adjusted capacity none over the full capacity; see runs/tr.rst
ci18,2026-12-23,f5b43fb,ci,,,,,,,.ci/run from an empty build folder in a clean clone with an empty HOME beside trial tr's sign-off; 14 of 14 steps pass in 946 s (model 67 function 535 walk port checks 25 late responses 5 late drop 3 flow 153 floorplan rules 6 equivalence 25 early sign-off 93)
ta,2026-12-24,acbfc20,eco,1.25,0.00,0.11,0,0,,two-cell RTL with the drop mend and rx_clk south; trial13b's RC fit; correlate_rc FAIL met1 +12.8%; largest excess place 0.748 cts 0.935 grt 0.129; grt 6420 edges 11806 tracks over the adjusted capacity; see runs/closure.rst
tb2,2026-12-24,932abe9,eco,0.83,0.00,0.12,0,0,,as ta with trial12c's RC fit; correlate_rc FAIL met2 -5.9%; largest excess place 0.630 cts 0.642 grt 0.304; grt 6793 edges 13979 tracks over the adjusted capacity
tc,2026-12-24,5699105,eco,1.18,0.00,0.09,0,0,,as ta with tb2's own RC fit; correlate_rc FAIL met1 +6.1%; largest excess place 0.301 cts 0.266 grt 0.202; grt 4161 edges 7544 tracks over the adjusted capacity
td,2026-12-24,5699105,eco,0.80,0.00,0.13,0,0,,as ta with ta's own RC fit; correlate_rc PASS met1 +4.9%; largest excess place 0.952 cts 1.065 grt 0.130 (row writes; two load_slew buffers 0.87 ns at global route); grt 6534 edges 11327 tracks over the adjusted capacity
te,2026-12-24,035073e,eco,1.13,0.00,0.12,0,0,,placement repair with the global-route slew and cap margins; ta's own RC fit; correlate_rc PASS met2 +3.2%; paths 9.3%; largest excess place 0.806 cts 0.976 grt 0.205; grt 5929 edges 11079 tracks over the adjusted capacity
tf,2026-12-24,7723112,eco,1.24,0.00,0.14,0,0,,as te with trial13b's RC fit; correlate_rc FAIL met1 +9.0%; largest excess place 0.468 cts 0.477 grt 0.241; grt 6334 edges 12364 tracks over the adjusted capacity
tg,2026-12-24,7723112,eco,1.43,0.00,0.13,0,0,,as te with tb2's own RC fit; correlate_rc PASS met1 +4.0%; paths 7.3%; largest excess place 0.479 cts 0.475 grt 0.173; grt 4090 edges 6722 tracks over the adjusted capacity; fit taken by the flow; left out of the margins as the release run repeats it
release-12,2026-12-24,78d4e6f,signoff,1.6603,0.00,0.12455,0,0,4759300,make release JD_THREADS=4 SIGNOFF_JOBS=8 in a clean clone; repeats tg's layout; SIGNOFF FAIL (28 passed; electrical failed: slew 0.5317 ns on clknet_3_1_0_rx_clk routed 1788 um round the band); every project check passed (correlation met1 +4.0% paths 7.3%; margins 0.479 0.475 0.173 against 1.15 1.30 0.37); 56280 synthesized cells; 145 mW; stopped in the release bars; see runs/closure.rst
th,2026-12-24,01251be,eco,1.08,0.00,0.13,0,0,,clock wires cut at 500 um; tb2's RC fit; sign-off parasitics electrical slack pass (setup +1.2568 hold +0.12504); correlate_rc PASS met1 +1.8% paths 8.7%; largest excess place 0.732 cts 0.721 grt 0.286; grt 4136 edges 7465 tracks over the adjusted capacity
release-13,2026-12-24,35a68e1,signoff,1.2568,0.00,0.12504,0,0,4759350,make release JD_THREADS=4 SIGNOFF_JOBS=8 in a clean clone from an empty build folder; run of record of release 1.3; SIGNOFF PASS (29 checks) and release bars PASS (30); layout identical to trial th; 55442 cells (56280 synthesized; 14265 flops); 145.16 mW at tt; IR 0.645% VDD 0.606% VSS; correlation met1 +1.8% paths 8.7%; margins 0.732 0.721 0.286 against 1.15 1.30 0.37; grt 4136 edges 7465 tracks over the adjusted capacity none over the full capacity; 2957 s; see runs/release-13.rst
ci19,2026-12-24,4754ff6,ci,,,,,,,.ci/run from an empty build folder in a clean clone with an empty HOME; 15 of 15 steps pass in 470 s (model 25 function 262 walk port checks 18 late responses and late drop 6 pairing 15 flow 68 floorplan rules 13 equivalence 17 early sign-off 45)
ci20,2026-12-24,ba1b276,ci,,,,,,,.ci/run from an empty build folder in a clean clone with an empty HOME at the release README; 15 of 15 steps pass in 482 s
release-14,2026-12-24,3ccfe02,signoff,1.3885,0.00,0.12785,0,0,4759350,make release JD_THREADS=4 SIGNOFF_JOBS=8 in a clean clone; first layout of the rx reset mend (27376cd); SIGNOFF FAIL (28 passed; crossings failed: rx_rst_n left in the shift-mode reset entry); correlate_rc FAIL met1 +11.0% (paths 8.1%); margins 0.759 0.678 0.234; 57350 synthesized cells; wire 3.73 m; grt 8172 edges 15656 tracks over the adjusted capacity; every other project check passed; stopped in the release bars; see runs/closure.rst
tA,2026-12-24,b8432e3,eco,1.33,0.00,0.10,0,0,,RC fit the mean of nine layouts' fits (scripts/mean_rc_fit.py); correlate_rc PASS met1 +4.1% paths 3.3%; largest excess place 0.426 cts 0.395 grt 0.130; grt 4546 edges 7521 tracks over the adjusted capacity; fit taken by the flow (26fce58)
tB,2026-12-24,b8432e3,eco,1.24,0.00,0.11,0,0,,RC fit of release-14's layout; correlate_rc FAIL met4 -5.0% paths 5.6%; largest excess place 0.643 cts 0.372 grt 0.144; grt 6019 edges 11291 tracks over the adjusted capacity
release-15,2026-12-24,26fce58,signoff,1.5059,0.00,0.050195,0,0,4759350,make release JD_THREADS=4 SIGNOFF_JOBS=8 in a clean clone from an empty build folder; run of record of release 1.4 (rx reset mend); SIGNOFF PASS (29 checks) and release bars PASS (30); layout identical to trial tA; 55841 cells (56647 synthesized; 14297 flops); 145.59 mW at tt; IR 0.637% VDD 0.609% VSS; func hold +0.097 ff; shift hold +0.050; correlation met1 +4.1% paths 3.3%; margins 0.426 0.395 0.130 against 1.15 1.30 0.37; grt 4546 edges 7521 tracks over the adjusted capacity none over the full capacity; 3415 s; see runs/release-15.rst
ci21,2026-12-24,79dbf9f,ci,,,,,,,.ci/run from an empty build folder in a clean clone with an empty HOME at the release 1.4 README; 15 of 15 steps pass in 565 s (model 28 function 328 walk port checks 20 late responses and late drop 7 pairing 20 flow 78 floorplan rules 14 equivalence 19 early sign-off 51)
ci-lost01,2026-12-25,1dc75ef with lost_01.patch,ci,,,,,,,.ci/run in a clean clone of 1dc75ef with tests/cases/mutants/lost_01.patch applied (lost slots subtracted from the burst writer's count due) and an empty HOME; 15 of 15 steps pass (steps 1194 s: model 67 function 589 walk port checks 63 late responses and late drop 20 pairing 65 flow 195 floorplan rules 32 equivalence 42 early sign-off 121): no check saw the change
ci23,2026-12-25,ac9e7d3,ci,,,,,,,.ci/run from an empty build folder in a clean clone with an empty HOME; 15 of 15 steps pass in 1254 s (model 77 function 635 walk port checks 54 late responses and late drop 23 pairing 59 flow 190 floorplan rules 40 equivalence 43 early sign-off 131); the machine about twice as slow as for ci21
release-16,2026-12-25,ac9e7d3,signoff,1.5059,0.00,0.050195,0,0,4759350,make release JD_THREADS=4 SIGNOFF_JOBS=8 in a clean clone from an empty build folder; release-15's RTL and flow with pairing case 1e in sign-off's extra bench; SIGNOFF PASS (29 checks) and release bars PASS (30; record 16 of 16); every sign-off figure and runs/signoff.csv as release-15; coverage 98.5/97.9; mutants 90.0/90.0 survivors 11 25 28 98 105; correlation met1 +4.1% paths 3.3%; margins 0.426 0.395 0.130; 7923 s on a machine about twice as slow as for release-15; see runs/release-16.rst
