run,date,rtl,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
floorplan_bringup,2026-12-22,placeholder units,grid,,,,,,1220440,macros only; straps crossed the keep-out until the obstructions were made routing blockages
first_placement_growth_1.12,2026-12-22,units of 22 December,detail placement,0.000,0.000,-0.614,,,1927938,utilization 53.2 % on a 1919 um core; func and bist at slow_1p08V_125C with ideal clocks
first_placement,2026-12-22,units of 22 December,detail placement,0.000,0.000,-0.615,,,1928355,utilization 52.0 % on a 1940 um core; func and bist at slow_1p08V_125C with ideal clocks
route_first,2026-12-22,units of 22 December,detail route,0.000,0.000,0.100,100,0,1968358,placement estimates only; the ECO stage timed no wires until extraction went to the timer
route_clock_gates,2026-12-22,inferred clock gates,routed ECO,-0.784,-29.477,0.109,686,0,1955492,extracted; spi_cs_n release into the SPI registers misses recovery; SPI logic 500 um from its pads
route_reset_freeze,2026-12-22,inferred clock gates,routed ECO,0.000,0.000,0.111,379,0,1948613,SPI strip over its pads; reset trees of rst_n and spi_cs_n kept from crosstalk buffering
route_density_0.52,2026-12-23,inferred clock gates,routed ECO,0.000,0.000,0.127,89,0,1962466,placement density 0.60 to 0.55 to 0.52 took overflow from 414 to 160 to 89 tracks
route_pad_stubs,2026-12-23,inferred clock gates,routed ECO and GDS,0.000,0.000,0.111,93,0,1967240,north and south supply pads joined to the ring; func and bist at sign-off: setup 0.061 ns and hold 0.116 ns; shift hold -2.833 ns
shift_modes_trial,2026-12-23,inferred clock gates,routed ECO,-2.460,-20.371,-2.189,54,0,1961951,func and shift scenes with the test muxes fed at the pad; worse in both modes and taken back
first_signoff,2026-12-23,inferred clock gates,whole sign-off,0.000,0.000,-2.833,93,11764,1967240,SIGNOFF FAIL: routing (30 ports on TopMetal2) and drc (Pad.kR 10429 and Pad.gR 1335 in supply bond pads); func and bist met; shift hold and removal open; IR 0.15 %; LVS passed
ports_and_bond_vias,2026-12-23,inferred clock gates,routed ECO and GDS,0.000,0.000,-2.833,93,,1967240,signal ports on Metal5 and no vias in the supply bond pads; routing passed with --only; drc and lvs not run again
release_signoff,2026-12-23,inferred clock gates,whole sign-off,0.000,0.000,-2.833,93,0,1967240,drc and routing passed; only shift hold and removal open; IR 1.04 % at 134.4 mW; LVS passed
outline_2680,2026-12-23,inferred clock gates,global route,0.000,0.000,0.101,47,,1949043,2680 um die with the old 35 um ring space: core 1969 um and 51.1% at global route; the wider spine halved the overflow
mouth_caps,2026-12-23,inferred clock gates,routed ECO,0.000,0.000,0.107,1,0,1960777,25% density caps beside each pair's lower bank from its lower halo to 60 um above its top; a VSS pad stub 1.06 um from its own strap fixed in the grid script
shift_protocol,2026-12-23,inferred clock gates,routed ECO and sign-off slack,0.000,0.000,0.115,51,0,1967492,release placement with the shift protocol's case analysis and six-scene repair: shift hold -2.833 to +0.250 ns and no removal check; func and bist setup +0.128 ns
closure_layout,2026-12-23,soft reset sequencer,routed ECO,0.000,0.000,0.138,2,0,1968998,new RTL on the 2680 um die with ring space 38.5 um and 120 um caps: core 1962.7 x 1961.8 um and 51.98% of the core less the keep-out
closure_trial,2026-12-23,soft reset sequencer,whole sign-off,0.000,0.000,0.130,2,0,1968998,28 checks passed; record failed only for want of --record; slack passed in func and bist and shift; IR 1.07 % at 135.3 mW; LVS and DRC passed
release_record,2026-12-23,soft reset sequencer,whole sign-off with --record,0.000,0.000,0.130,2,0,1968998,clean checkout of 35b7f7a rebuilt to GDS; SIGNOFF PASS octans: 29 passed; figures recorded in runs/signoff.csv
release_1_0,2026-12-23,soft reset sequencer,whole sign-off with --release,0.000,0.000,0.130,2,0,1968998,same build at 30b41a4; SIGNOFF PASS octans: 30 passed; own checks and hand-off passed on the same layout
release_attempt,2026-12-23,soft reset sequencer,make release from a clean checkout,,,,2,,1968998,stopped at sign-off before any check: --record and --release cannot be combined; the rebuild to GDS itself matched the closing layout bit for bit
capture_trial,2026-12-23,soft reset sequencer,sign-off timing on the release 1.0 layout,0.000,0.000,0.130,2,0,1968998,new capture and shift constraints on the release 1.0 routed database: capture met at both corners; shift setup -0.890 ns from scan_en on 133 endpoints behind 1158 weak repeaters
scan_enable_tree_first,2026-12-23,soft reset sequencer,detail placement,,,,,,,first tree script found 5 pins on the scan_en pad net because timing-driven global placement had already strung the chain; stopped at global route; the script now removes the repeater cone first
scan_enable_tree,2026-12-23,soft reset sequencer,sign-off timing,0.000,0.000,0.109,1,0,,scan enable tree drawn at detailed placement and capture repaired in the flow: slack passed in all four modes (setup +0.175 ns)
trial_signoff_1_1,2026-12-23,soft reset sequencer,whole sign-off,0.000,0.000,0.125,1,0,1974957,intermediate flow with pad-net loads and via resistance but not the per-corner ECO extraction: 29 checks passed and record failed for want of a new record (setup 0.058 against 0.242 recorded)
flow_extraction,2026-12-23,soft reset sequencer,sign-off timing,0.000,0.000,0.133,1,0,1975060,flow parasitics following sign-off's: slack passed in all four modes (setup +0.119 ns); this layout equals release 1.1's bit for bit
release_1_1_record,2026-12-23,soft reset sequencer,whole sign-off with --record,0.000,0.000,0.133,1,0,1975060,clean checkout of 946c4a3 rebuilt to GDS; SIGNOFF PASS octans: 29 passed in func bist shift and capture; figures recorded in runs/signoff.csv; own checks passed
release_1_1,2026-12-23,soft reset sequencer,whole sign-off with --release,0.000,0.000,0.133,1,0,1975060,same build at 75e00e1; SIGNOFF PASS octans: 30 passed; hand-off reports and views passed on the same layout
stray_rebuild,2026-12-23,soft reset sequencer,make layout-picture THREADS=2 during the record run,,,,,,1975060,the thread count is in every stage key so the layout was rebuilt from the floorplan with 2 threads; same DEF bit for bit; release run started as the sign-off command instead of make release
idle_power_1_1,2026-12-23,soft reset sequencer,power runs on the rebuilt release 1.1 layout,,,,,,,make check-power and make power-branches: idle 6.860 mW (12.0%) of which 5.47 mW in the rest and accept branches with no root-level gate
clock_gating_first,2026-12-23,clock gating (5e5d48c),routed with sign-off slack and power runs,0.000,0.000,0.125,5,,,setup +0.237 ns; idle 2.672 mW (4.7% of full load); root-level gates moved up to 900 um from the hub by the tree builder
clock_gating_held,2026-12-23,clock gating (5e5d48c),routed with sign-off slack and power runs,0.000,0.000,0.100,4,,,gates held at the hub; setup +0.354 ns; idle 2.379 mW (4.3% of full load); half load 58.2%; no gated register clocked at idle
release_1_2_record,2026-12-24,clock gating (5e5d48c),whole sign-off with --record,0.000,0.000,0.111,4,0,740054,clean checkout of 88628f7 rebuilt to GDS; SIGNOFF PASS octans: 29 passed in func bist shift and capture; setup +0.424 ns; own checks at 67990c7 passed; figures recorded in runs/signoff.csv
release_1_2,2026-12-24,clock gating (5e5d48c),make release (sign-off with --release and hand-off),0.000,0.000,0.111,4,0,740054,same build at 33abf4e rebuilt nothing; SIGNOFF PASS octans: 30 passed; idle 2.432 mW (4.4% of full load); release: PASS
ci_trial_1_2_first,2026-12-24,clock gating (5e5d48c),.ci/run in a fresh clone of ba9b636,,,,,,,failed in check-unknowns-bad: the checks bench named RTL signals for its gate check; fixed in 67990c7
ci_trial_1_2,2026-12-24,clock gating (5e5d48c),.ci/run in fresh clones of 67990c7 and 541b3a6,,,,,,,passed in 15 and 18.5 min
scan_enable_tree_held,2026-12-23,soft reset sequencer,routed with sign-off timing (trial folder),,,-1.840,,,,scan_en tree nets held as drawn: shift hold failed at the 42 inverted-clock registers (-1.84 ns slow; -0.92 ns fast)
scan_enable_late_branch,2026-12-23,soft reset sequencer,routed with sign-off timing (trial folder),0.000,0.000,0.108,5,0,,late branch padded at global route: 1182 cells 4 deep (9 late); scan_en setup +7.082 hold +0.339 ns; func setup +0.076 ns
equivalence_layout_no_reset,2026-12-23,clock gating (5e5d48c),make equivalence-layout,,,,,,,no answer after 432 s (no relation between the registers); with rst_n named as reset it proved in 15 s
spare_trial_a,2026-12-24,release 1.2 RTL,detail_place (stopped),,,,,,,spares placed before repair_design: 117 spare cells under the partial mouth blockages failed legalization (DPL-0033)
spare_trial_b,2026-12-24,release 1.2 RTL,routed (make eco),0.000,0.000,0.125,7,0,,153 groups of 13 cells with soft mouths: utilization 52.56% (over the band); cells up to 132 um from a spare
spare_trial_c,2026-12-24,release 1.2 RTL,routed (make eco),0.000,0.000,0.109,4,0,,144 groups placed after repair_design: utilization 52.26%; later repair buffers up to 139 um from a spare
spare_trial_d,2026-12-24,release 1.2 RTL,routed (make eco),0.000,0.000,0.114,6,0,,168 groups covering rows within 30 um of cells: 52.42% and 112 um; soft mouths wrote a DEF that the DEF reader rejects
spare_trial_e,2026-12-24,release 1.2 RTL,routed (make eco),0.000,0.000,0.129,6,0,,mouths cut round the groups: the same groups gave 52.58% (repairs added 6000 um2)
spare_trial_f,2026-12-24,release 1.2 RTL,routed (make eco),0.000,0.000,0.107,6,0,,175 groups of a flop five gates and two ties: 52.35% and 106 um; taken for release 1.3
release_1_3_record,2026-12-24,release 1.2 RTL,make signoff in a fresh clone of 00e18ac,0.000,0.000,0.105,6,0,762741,SIGNOFF PASS octans: 29 passed; own checks spares digest utilization keep-out passed; 87 min
eco1_trial_first,2026-12-24,ECO 1 patch,ECO layout on the base (trial folder),0.000,0.000,0.105,,0,,sign-off electrical failed: the ECO put a ninth load on readout_waiting and on a reset buffer
eco1_trial_tapped,2026-12-24,ECO 1 patch,ECO layout on the base (trial folder),-0.003,-0.003,0.105,,0,,taps with room for a load: fanout clean but the OR beside the read data register missed setup by 3 ps
eco1_trial_driver,2026-12-24,ECO 1 patch,ECO layout on the base (trial folder),0.000,0.000,0.105,,0,,read-back on the groups nearest the base's driver: setup +0.227 ns on that path; fanout and slew clean
ci_trial_1_4,2026-12-24,ECO 1 patch,.ci/run in a fresh clone of 2b24456,,,,,,,passed in 19.6 min with both levels' bench mutants and coverage side by side
release_1_4_record,2026-12-24,ECO 1 patch,make signoff in a fresh clone of 2874d9b (at e746d0a),0.000,0.000,0.105,6,0,762741,SIGNOFF PASS octans: 29 passed and octans_eco1: 30 passed; ECO setup +0.226 ns; 0 cells added moved resized; 30 nets rerouted; own checks of both layouts passed; 125 min
release_1_3_handoff,2026-12-24,release 1.2 RTL,make handoff on the record build of 00e18ac,,,,,,,scan capture BIST with SDF and views passed; power reports failed on the moved feed points and passed after e746d0a
release_1_4_handoff,2026-12-24,ECO 1 patch,make handoff on the record build of 2874d9b,,,,,,,power and IR of the ECO's layout equal release 1.3 within 0.01 mW; capture 5976 bits none unknown; scan and BIST with SDF; views
release_1_4_views_check,2026-12-24,ECO 1 patch,views-check and views-check-bad on the record build of 2874d9b,,,,,,,first failed on the ECO report's two routed DEFs; after 1b71505 24 slacks within 5 ps and the bad inputs failed
release_1_5_record_1,2026-12-24,release 1.3 RTL; ECO 1 with scan stitch,make signoff in a fresh clone of e5a3718,0.000,0.000,0.105,6,0,762741,SIGNOFF FAIL at both levels on macros only (bank SRAM bench model could not build alone: upward reference to octans); all other checks and every own check of both layouts passed; ECO setup +0.226 ns; 118 min
release_1_5_bind_trial,2026-12-24,release 1.3 RTL; bench with a bound collision check,signoff --only design macros bench gatesim mutants at both levels,,,,,,,design check FAILED (bench reaches inside the design: bind); macros bench gatesim 24/24 and mutants passed; led to the time-armed model of 9660e75
release_1_5_model_fix,2026-12-24,release 1.3 RTL; time-armed bank model,make sim and bench-collision-bad; signoff --only lock design,,,,,,,12 of 12 runs pass; bad case fails as required; lock and design pass; macros bench gatesim mutants started and not judged at the end of the session
ci_trial_1_5_b,2026-12-24,release 1.3 RTL; ECO 1 with scan stitch,.ci/run in a fresh clone of 059ed18,,,,,,,passed in 43.4 min beside the second record run; bench mutants coverage early at both levels; bad cases of the bank model and load hold
release_1_5_record,2026-12-24,release 1.3 RTL; ECO 1 with scan stitch,make signoff in a fresh clone of 059ed18,0.000,0.000,0.105,6,0,762741,SIGNOFF PASS octans: 29 passed and octans_eco1: 30 passed; ECO setup +0.226 ns; mutants 49 caught 3 equivalent 1 survivor at each level; own checks of both layouts passed; 115 min
release_1_5_release,2026-12-24,release 1.3 RTL; ECO 1 with scan stitch,make release on the build of release_1_5_record (clone at e19b635),0.000,0.000,0.105,6,0,762741,no stage rebuilt; SIGNOFF PASS octans: 30 passed and octans_eco1: 31 passed with --release and the record check; own checks and hand-off of the ECO layout passed; 66 min
ci_trial_1_5_c,2026-12-25,release 1.3 RTL; ECO 1 with scan stitch,.ci/run in a fresh clone of ddb58df alone,,,,,,,passed in 42.2 min; the two bench bad cases one after the other took 22.6 min
ci_trial_1_5_d,2026-12-25,release 1.3 RTL; ECO 1 with scan stitch,.ci/run in a fresh clone of 30752db alone,,,,,,,passed in 33.2 min with the two bench bad cases side by side
release_1_5_built_check,2026-12-25,release 1.3 RTL; ECO 1 with scan stitch,make release-built on the record build brought to 8e67c77,,,,,,,21 stages up to date and both GDS equal to the digest: the commits after 059ed18 change no build input; 7.4 min
revb_trial_first_gr,2026-12-25,revision B RTL (7056424),global route (make gds at 4 threads),0.000,-0.315,0.100,2,,,func +0.343 ns; spi_miso missed its shift budget by 0.315 ns behind a 0.7 ns buffer chain that the tree builder put before the test clock muxes
revb_trial_first_routed,2026-12-25,revision B RTL (7056424),timing ECO stage (f89f35b's predecessor),0.000,0.000,0.108,,0,775496,utilization 52.69% over the 52.5% ceiling; setup +0.304 ns func and +0.417 ns shift
revb_trial_hold_few_cells,2026-12-25,revision B RTL (7056424),timing ECO stage on a copy of the placed database,0.000,0.000,0.072,,0,,hold margin 0.05 ns and failing-path repair at global route: utilization 52.32%; setup +0.330 ns
revb_trial_sram_gates,2026-12-25,revision B RTL (7056424),timing ECO stage on a copy of the placed database,0.000,0.000,0.105,,0,,delay chains before the SRAM-only gates taken out: setup +0.548 ns func (was +0.234); utilization 52.39%
release_2_0_record_1,2026-12-25,revision B RTL,make signoff in a clean checkout of c80b4d7,0.000,0.000,0.103,,0,763970,SIGNOFF FAIL octans: 28 passed; clocks failed on port skew in shift (load domain 1.64 ns from the mean; limit 1.2); setup +0.303 ns
release_2_0_record_2,2026-12-25,revision B RTL,make signoff in a clean checkout of bbd70b1 brought to c644f39,0.000,0.000,,,,,stopped in DRC after electrical failed on one SRAM data pin's slew (0.634 ns; limit 0.595); the other checks that ran passed
release_2_0_record,2026-12-25,revision B RTL,make signoff on run 2's build in a clone at aed7687 brought to 8981a4a,0.000,0.000,0.096,2,0,763131,SIGNOFF PASS octans: 29 passed; every own check passed; setup +0.439 ns func/bist and +0.649 ns shift; utilization 52.36%; idle 3.1%; 59 min
ci_trial_2_0_a,2026-12-25,revision B RTL,.ci/run in a fresh clone of c80b4d7 beside a record run,,,,,,,passed in 35.3 min
ci_trial_2_0_b,2026-12-25,revision B RTL,.ci/run in a fresh clone of 8981a4a beside a record run,,,,,,,passed in 33.5 min
release_2_0_release,2026-12-25,revision B RTL,release-built then signoff-run --release then make handoff on the build of release_2_0_record,0.000,0.000,0.096,2,0,763131,SIGNOFF PASS octans: 30 passed with --release (record 22 of 22); hand-off power IR and views passed; scan SDF at slow failed on a bench start-up race (3 setup violations at 3.6 ns); 40 + 17 min
release_2_0_final_sims,2026-12-25,revision B RTL,make final-netlist-sims at bed531a on the same build,,,,,,,scan and BIST with SDF at three corners and capture at slow and fast passed; 3.4 min
release_2_1_fix_build,2026-12-25,release 2.1 RTL (bacfa8c),make gds in a copy of the working tree with the drain fix,0.000,0.000,0.033,30,0,,flow's routed ECO estimate setup +0.458 ns; base digest written from this build (eco/base_2_1.digest); the same flow on release 2.0's commit matched eco/base_2_0.digest
release_2_1_record,2026-12-25,release 2.1 RTL,make gds on a clean checkout of 6038c16 then make signoff at 6cd0b1c,0.000,0.000,0.098,30,0,765809,SIGNOFF PASS octans: 29 passed; check-power-revision-b failed (idle 3.51% of full load against 3.5%); setup +0.468 ns; utilization 52.44%; 19 + 53 + 13 min
ci_trial_2_1,2026-12-25,release 2.1 RTL,.ci/run in a fresh clone of d4def68 beside the release run,,,,,,,passed in 44.2 min
release_2_1_release,2026-12-25,release 2.1 RTL,make release on the build of release_2_1_record at d4def68,0.000,0.000,0.098,30,0,765809,SIGNOFF PASS octans: 30 passed with --release (record 22 of 22); release FAIL: check-power-revision-b (idle 3.51%) and BIST with delays at typical (6 start-up violations of the own-check bench); 69 min
release_2_1_final_sims,2026-12-25,release 2.1 RTL,make final-netlist-sims at d874594 on the same build,,,,,,,scan and BIST with SDF at three corners and capture at slow and fast passed with 0 timing check violations; 5982 bits equal; 4.4 min
release_2_0_rebuild_new_machine,2026-12-25,revision B RTL (778b3d8),make gds then make base-digest-check on a clean build of release 2.0's commit on a new machine,0.000,0.000,0.002,2,0,,the cells and 18 front-end layers match eco/base_2_0.digest; the flow still rebuilds a base exactly
release_2_1_record_first_start,2026-12-25,release 2.1 RTL,make signoff in a checkout under the build cache,,,,,,,stopped after 16 min: sign-off found no lock there (N/A lock); restarted from a checkout beside the lock as release_2_1_record
release_2_2_trial,2026-12-25,release 2.1 RTL,flow of e21db0c from the floorplan on release 2.1's synthesis netlist to the routed ECO stage and the fill,0.000,0.000,0.103,7,0,,SPI mux fixed at (1190.9 2230.2) and its spur 1104 um with 3 buffers; 13 chain buffers out of the always-on branch; idle 1.791 mW = 3.19% of full load at the unfilled ECO stage (always-on clock cells 0.423 mW); half load 58.25%; first eco/base_2_2.digest (13a28e8)
release_2_2_record_1,2026-12-25,release 2.1 RTL,make signoff on a clean checkout of 13a28e8,0.000,0.000,0.102,7,0,761313,SIGNOFF FAIL octans: 28 passed; failed: clocks (port skew in shift at slow 1.253 ns against 1.2 at the load port's inverted-clock registers); every own check passed; idle 3.2% (1.791 mW); utilization 52.32%; 50 + 5 min
release_2_2_spur_trial,2026-12-25,release 2.1 RTL,flow of 94cd5d5 (spur pitch 700 um) from the floorplan to the fill on the same netlist,0.000,0.000,0.100,4,0,,spurs of 2 buffers; clock report at slow with placement estimates: inverted load registers +1.153 ns from the core's mean against +1.342 ns; eco/base_2_2.digest written again (064688f)
release_2_2_record,2026-12-26,release 2.1 RTL,make signoff on a clean checkout of 064688f,0.000,0.000,0.099,4,0,758231,SIGNOFF PASS octans: 29 passed; every own check passed; setup +0.515 ns; idle 3.09% of full load (1.736 mW); utilization 52.24%; latest shift register 1.06 ns from the mean; 15 + 50 + 5 min
ci_trial_2_2,2026-12-26,release 2.1 RTL,.ci/run in a fresh clone of 38a26a8 beside the release run,,,,,,,passed in 44.0 min
release_2_2_release,2026-12-26,release 2.1 RTL,make release on the build of release_2_2_record at 38a26a8,0.000,0.000,0.099,4,0,758231,SIGNOFF PASS octans: 30 passed with --release (record 22 of 22); release FAIL: check-capture-sdf-slow (16 bits of lane 4's s4 registers differ with slow delays; 0 timing check violations); power and IR at 1.25x 1.50%/1.22%; 67 min
release_2_2_capture_fast,2026-12-26,release 2.1 RTL,make check-capture-sdf-fast on the same build after the release run,,,,,,,capture with fast delays: 0 bits differ; 0 timing check violations
release_2_2_capture_waves,2026-12-26,release 2.1 RTL,the capture at slow run again by hand on the record build with and without delays and waveforms of bank 4,,,,,,,first difference at 221.81 us in the scan load: port B writes address 0x50 while port A reads it; port B clock 1 ps before port A with slow delays so the model returns the new word; port A output differs at 1192 of 3008 sampled edges
release_2_2_capture_seeds,2026-12-26,release 2.1 RTL,captures of pattern seeds 1 to 3 at slow and without delays run by hand on the record build with the SRAM monitor of cc097e1 then 63f478a,,,,,,,collisions alone: seeds 1 and 2 equal; seed 3 differs at 17 bits of lane 5 from a BIST select change at a clock edge in bank 5; with select changes and words followed: seeds 1 2 3 equal with 230 520 263 of 5982 bits left out
ci_trial_2_2_b,2026-12-26,release 2.1 RTL,.ci/run in a fresh clone of 63f478a beside the second release run,,,,,,,passed in 56.4 min
release_2_2_release_2,2026-12-26,release 2.1 RTL,make release on the build of release_2_2_record at 63f478a,0.000,0.000,0.099,4,0,758231,SIGNOFF PASS octans: 30 passed with --release (record 22 of 22); release PASS; captures at slow and fast equal with 230 of 5982 bits left out as undefined SRAM read data; power and IR at 1.25x 1.50%/1.22%; 78.5 min
ci_trial_2_2_c,2026-12-26,release 2.1 RTL,.ci/run in a fresh clone of 1cf3f69,,,,,,,passed in 53.7 min
load_hold_proof_2_2,2026-12-26,release 2.1 RTL,make load-hold-proof at 63f478a,,,,,,,NOT-EQUIVALENT after 664 s: the load hold mutant differs at load_ready; kept as a record outside CI
capture_sdf_bad_2_2,2026-12-26,release 2.1 RTL,make check-capture-sdf-bad on release 2.2's record build after its second release run,,,,,,,the delayed read pointer crossing caught at pattern seed 1 with the SRAM monitor's bits left out; 88 s
drc_windows_2_2,2026-12-26,release 2.1 RTL,make check-drc-windows (scripts/drc_windows.py at ecce0f0) on release 2.2's GDS rebuilt at beaab29,,,,,,,FAIL: TV2.a and TV2.b in the 8 of 24 windows that hold the six vdd pads (816 to 864 markers a window; 65 where an array is cut); the first trial on one window found them; 1 x 2 threads
drc_windows_2_3_main,2026-12-26,release 2.1 RTL,make check-drc-windows at ecce0f0 on the working build of 77e327d,,,,,,,PASS: 24 windows, no marker in a judged area; a trial before counted 9 Pad.aR at bond pads cut by a window and 56 metal1_pin_Offgrid inside the kit's membership SRAMs; about 15 min at 3 x 4 threads
release_2_3_record,2026-12-26,release 2.1 RTL,make signoff on a clean checkout of a5bfbf9,0.000,0.000,0.099,4,0,758231,SIGNOFF PASS octans: 29 passed; figures equal to release_2_2_record; own checks passed but check-drc-windows (56 metal1_pin_Offgrid inside the kit's SRAMs counted at a5bfbf9); 21 + 66 + 31 min
ci_trial_2_3,2026-12-26,release 2.1 RTL,.ci/run in a fresh clone of ecce0f0 beside release_2_3_record,,,,,,,passed in 54.8 min; check-drc-windows-bad failed on TV2.a and TV2.b as it must
release_2_3_release,2026-12-26,release 2.1 RTL,make release on the build of release_2_3_record at ecce0f0,0.000,0.000,0.099,4,0,758231,SIGNOFF PASS octans: 30 passed with --release (record 22 of 22); release PASS; pad windows 24 with no marker; captures at slow and fast equal with 230 of 5982 bits left out as undefined SRAM read data; power and IR at 1.25x 1.50%/1.22%; 77 min
drc_macros_2_3,2026-12-26,release 2.1 RTL,scripts/drc_windows.py --around '^RM_IHPSG13_' (as make check-drc-macros) at 2 x 3 threads on release_2_3_record's build after its release run,,,,,,,PASS: 11 windows with no marker in a judged area; 3072 metal1_pin_Offgrid noted inside the three single-port SRAMs; 53 min
ci_trial_2_3_b,2026-12-26,release 2.1 RTL,.ci/run in a fresh clone of 9de5628 beside the SRAM windows,,,,,,,passed in 54.4 min
rebuild_2_2,2026-12-26,release 2.1 RTL,make gds with 4 threads on beaab29 on a new machine,,,,,,,release 2.2's layout rebuilt; base-digest-check equal to eco/base_2_2.digest; the pad TopVia2 arrays found in its GDS (1176 of 1386 added cuts touch a pad cut at the six vdd pads)
drc_windows_2_3_first,2026-12-26,release 2.1 RTL,make check-drc-windows at a5bfbf9's first version on the working build of 77e327d,,,,,,,FAIL: 65 markers, none of TopVia2: 9 Pad.aR at bond pads cut by a window edge and 56 metal1_pin_Offgrid inside the kit's membership SRAMs; led to whole-pad windows (a5bfbf9) and the SRAM pin note (ecce0f0)
