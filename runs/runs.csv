run,level,commit,grade,stage,wns_ps,tns_ps,hold_wns_ps,overflow,drc,area_um2,setup_place_ps,setup_cts_ps,setup_grt_ps,setup_route_ps,setup_eco_ps,setup_final_ps,note
ltr_cluster-01,ltr_cluster,9d13115,1000,synth,105.4,0,,,,2955.4,,,,,,,first synthesis at EB_DEPTH 6; 18155 cells; 5218 flops; slack by synthesis estimate
ltr_cluster-02,ltr_cluster,4d92090,1000,place,88.9,0,1.3,,,3463.0,,,,,,,scan swapped; 8 chains; ideal clocks; 54.0% placed utilisation
ltr_cluster-03,ltr_cluster,9558ee1,1000,cts,124.0,0,10.0,,,3795.0,,,,,,,shift-mode inputs of falling-edge flops were half a cycle short (-144.8 ps at SS before); PHY RX data now against the scan_clk pin and chain heads 5 to 7 from the falling edge
ltr_cluster-04,ltr_cluster,9558ee1,1000,cts,124.0,0,10.0,,,3795.0,,,,,,,shift scenes made after the parasitics were timed without wires (shift hold -29.0 ps at FF before); scenes now made first; hold buffers 4.17%
ltr_cluster-05,ltr_cluster,9558ee1,1000,final,119.9,0,11.9,0,0,3848.0,,,,,,,routed and filled with views and GDS; shift setup +65.1 ps; hold buffers 5.44%; 8 gcell edges over the 25% reserve with free tracks; scan_en slew and scan_out crossing mended after a partial sign-off
ltr_cluster-06,ltr_cluster,f9deca4,1000,signoff,66.8,0,11.5,0,0,3825.0,,,,,,,first whole sign-off: 24 checks passed; gatesim (top RTL assertion) mutants and record failed and stand in signoff/pending; IR drop 0.34%; 15.5 min
ltr_top-01,ltr_top,85f3a1e,1000,place,53.2,0,9.6,,,3141.0,,,,,,,eight chains (7 clk_core and 1 pclk); crosstalk repair off took design repair from 15295 to 2487 buffers; ideal clocks; partition final views
ltr_top-02,ltr_top,85f3a1e,1000,final,10.5,0,2.6,0,0,3734.2,,,,,,,routed and filled with the partition GDS; port buffers; hold buffers 0.70%; partition pins 17.9 ps apart; SRAMs 10.7 to 26.4 ps ahead of their input registers
ltr_top-03,ltr_top,85f3a1e,1000,signoff,12.9,0,-0.3,0,0,3735.0,,,,,,,first whole sign-off: 22 checks passed; IR drop 5.92% and 6.16% slew of 27 scan enable pins hold 0.3 ps and 49 unlisted crossings failed and were mended in flow and configuration; coverage mutants and levels stand open; 77 min
ltr_cluster-07,ltr_cluster,fcc31e6,1000,signoff,66.8,0,11.5,0,0,3825.0,,,,,,,second whole sign-off on the layout of run 05 with the RTL at freeze: 24 checks passed; gatesim now passes; mutants open (24 of 30 and 13 of 20); figures recorded in runs/signoff.csv; 14.5 min at 8 cores
ltr_top-04,ltr_top,33b90fd,1000,signoff,51.7,0,3.7,0,0,3881.9,,,,,,,partial sign-off after the grid and repair changes: IR drop 3.41% and 2.68% (from 5.92% and 6.16%); 2 slews over; slack crossings routing clocks passed; levels failed with the partition; DRC and LVS not rerun
ltr_cluster-08,ltr_cluster,86225ca,1000,signoff,66.8,0,11.5,0,0,3825.0,,,,,,,third whole sign-off from a clean checkout of 86225ca on the layout of run 05: SIGNOFF OPEN; 25 checks passed; mutants open (24 of 30 and 13 of 20); 31 min at 4 cores beside the top's run
ltr_cluster-09,ltr_cluster,812a01f,1000,signoff,66.8,0,11.5,0,0,3825.0,,,,,,,whole sign-off with the bench of 5cf9c68: SIGNOFF PASS; 26 checks passed; mutants 26 of 30 and 17 of 20; into its own folder beside the top's run; 63 min at 5 cores
ltr_top-05,ltr_top,53c4ebb,1000,signoff,51.7,0,3.7,0,0,3882.7,,,,,,,whole sign-off of the top rebuilt at 33b90fd: SIGNOFF FAIL; 23 passed; IR 2.56% and 2.13%; 2 slews; shift PHY RX budget against the mean (limit); bench of that commit caught 12 of 20 control mutants (16 of 20 with the bench of 5cf9c68 in a run of its own); stale coverage row; 64 min at 6 cores
ltr_top-06,ltr_top,c9cfe01,1000,signoff,28.7,0,4.2,0,0,3602.3,,,,,,,PHY port buffers in three rows under the partitions beside their pins: longest PHY net 117.04 to 5.03 um; no slew over 320 ps (394.7 ps before by the flow); hold buffers 5.51% to 1.28%; partial sign-off on timing electrical and sdc (sdc fails on a stale pending row alone) and on grid and IR (2.40% and 2.25%); 39 min at 2 jobs
ltr_top-07,ltr_top,53a628a,1000,final,11.5,0,5.1,0,0,3689.4,,,,,,,partial sign-off (IR alone) on three rebuilds of the top: M8 on the bump rows at 5 um pitch and VSS bumps on their own M8 row took IR drop from 2.56% and 2.13% to 1.32% and 1.28% (1.61% and 1.68% with each partition at 13.3 mW); flow figures of the final stage; 1 gcell edge over the 25% reserve with free tracks; grid routing DRC and LVS passed; timing not run at sign-off
ltr_top-08,ltr_top,b926d31,1000,final,48.9,0,10.1,0,0,3715.8,,,,,,,clock balance at the ECO stage: partition clk_core pins 8.6 / 8.1 / 12.7 ps apart at SS / TT / FF (from 20.2 / 15.1 / 17.3); SRAMs 23.2 to 32.6 ps ahead of their input registers at every corner (from -14.0 to 20.3); skew across the hierarchy 68.1 ps at SS (from 89.6); flat timing passes both modes; hold buffers 1.30%
ltr_top-09,ltr_top,90e7346,1000,final,31.8,0,5.1,0,0,3612.5,,,,,,,M5 fitted to the SRAM pair pitch with a strap pair at each end and the middle of every SRAM channel and SRAM grid halo halved in y: partial sign-off IR drop 1.668% and 1.815% to 0.752% and 0.925% (partitions at 0 mW) and 1.700% and 1.819% to 1.663% and 1.546% at 13.331 mW (worst now the partition draw point); grid routing and slack passed; electrical fails on 2 pins of one net at 359.2 ps slew (a 195 um router detour of net7558; passed before); 1059 gcell edges over the 25% reserve with free tracks; DRC and LVS not run
ltr_top-10,ltr_top,50bf19a,1000,signoff,28.5,0,8.4,0,0,,,,,,,,partial sign-off (timing electrical sdc ir levels) after the port buffer band grid and clock merges: 33 slews over 320 ps at SS on nets behind scan_mode and scan_en (386 ps) on 0bba4be; design repair with their case analysis lifted leaves none (298.7 ps); IR 1.63% and 1.52% with partition power; SRAM pair 3 moved in the last ECO round to 49.8 ps ahead
ltr_cluster-10,ltr_cluster,455b9d4,1000,signoff,66.8,0,11.5,0,0,3825.0,,,,,,,whole sign-off of the partition rebuilt at four threads a stage: SIGNOFF PASS; 28 passed with the outline goal (6837.3 um2 of 6840); layout and figures as at eight threads; 47 min at 3 jobs on a host shared with four layout runs
ltr_cluster-11,ltr_cluster,79474d8,1000,signoff,66.8,0,11.5,0,0,3825.0,,,,,,,release run (make signoff from a clean checkout): SIGNOFF PASS; 28 passed; mutants 27 of 30 and 18 of 20; IR 0.34%; about 21 min at 8 jobs beside the top's build
ltr_top-11,ltr_top,79474d8,1000,signoff,28.5,0,8.7,0,0,3631.8,,,,,,,release run (make signoff from a clean checkout): SIGNOFF OPEN; 29 passed; placement legal open (tool: check_placement stops on the gap in the rows; the router's own check finds the placement legal); IR 1.63% and 1.52%; mutants 29 of 30 and 16 of 20; levels pass; about 40 min at 8 jobs
ltr_top-12,ltr_top,648145c,1000,signoff,28.5,0,7.8,0,0,,,,,,,,partial sign-off (timing) on the release layouts with the partitions' shift views for the whole run and the shift scene's disabled arcs dropped: shift setup +299.4 ps (PHY RX at FF) and hold +7.8 ps pass; sdc fails on the functional scan ports timed on the shift views; a mode's vars do not reach the macro views so sign-off keeps the functional views and flat timing stands in
ltr_top-13,ltr_top,9fe335e,1000,signoff,9.9,0,2.9,0,0,3560.3,,,,,,,partial sign-off (placement routing antenna parasitics; ir; slack electrical clocks; drc) with rows in the three partition channels (179 rows of 9.45 um each; decaps and taps; no placed logic) and clk_core buffered at its pin: placement passes (release: check_placement crash); clk_core insertion 469.4 to 453.1 ps at SS; partition pins 7.1 ps apart; skew across the hierarchy 76.1 to 91.7 ps; hold 6.6 ps and shift removal 2.9 ps at FF; IR 1.63% and 1.52% unchanged
ltr_cluster-12,ltr_cluster,04d46aa,1000,signoff,72.4,0,9.5,0,0,3864.7,,,,,,,spare cells (256 and 24 ties on 24 sites); partial sign-off of logic layout timing lvs and of drc: all passed with no configuration entry; hold buffers 5.61%; layout superseded by run 13
ltr_top-14,ltr_top,04d46aa,1000,signoff,-17.2,-33.5,6.4,0,0,3624.0,,,,,,,spare cells (300 and 34 ties on 30 sites) on the views of ltr_cluster-12; logic and layout passed (placement open on the tool fault); timing failed setup at func SS on the register read path with a spare site 3 to 4 um from its start; hold buffers 1.40%
ltr_cluster-13,ltr_cluster,e8768b5,1000,signoff,74.1,0,11.3,0,0,3855.8,,,,,,,spare sites on the least-filled tile of each bin; partial sign-off of logic layout timing lvs and of drc: all passed; hold buffers 5.46%; scan shift hold budget and spare map passed
ltr_top-15,ltr_top,e8768b5,1000,signoff,11.7,0,6.1,0,0,3731.8,,,,,,,spare sites on the least-filled tile of each bin on the views of ltr_cluster-13; logic layout and timing passed (placement open on the tool fault); hold buffers 4.02% with 1342 on phy_tx_data of clusters 2 and 3; a copy of the top without spares at the release commit on the views of ltr_cluster-12 missed setup on the same register read path by 21.1 ps in the flow
ltr_cluster-14,ltr_cluster,ad507a5,1000,signoff,74.1,0,11.3,0,0,3855.8,,,,,,,whole sign-off of the partition with spare cells (layout of the integrated flow; same as run 13): SIGNOFF PASS; 27 passed; figures recorded with --record
ltr_top-16,ltr_top,ad507a5,1000,signoff,9.5,0,9.3,0,0,3647.5,,,,,,,partial sign-off (size logic timing layout) of the top with channel rows and spare cells (one site in each channel) on the views of ltr_cluster-14: 19 passed with placement 4 of 4; figures recorded; power and IR recorded again after the partition's run (108.76 mW)
ltr_cluster-15,ltr_cluster,77b8d9d,1000,signoff,74.1,0,11.3,0,0,3855.8,,,,,,,release run 1.1 (make signoff from a clean checkout): SIGNOFF PASS; 28 passed; mutants 27 of 30 and 18 of 20; IR 0.36%; 32.6 min beside the top build
ltr_top-17,ltr_top,77b8d9d,1000,signoff,9.5,0,9.3,0,0,3647.5,,,,,,,release run 1.1 (make signoff from a clean checkout): SIGNOFF PASS; 30 passed; placement 4 of 4; IR 1.63%; own checks 27 of 28 steps (clock report fails on shift-mode scan_clk skew); 121 min in all
ltr_cluster-16,ltr_cluster,0f1e0fb,1000,signoff,75.1,0,10.7,,,3869.9,,,,,,,shift lead as a source latency on the clk_core port of the one scan_clk clock (76 59 49 ps at SS TT FF); partial sign-off of the timing groups and crossings: sdc failed (latency must be set on a clock); hold buffers 5.82%
ltr_top-19,ltr_top,24c7861,1000,final,,,,,,,,,,,,,trunk from the clk_core test mux with repeaters 120 um apart on the views of ltr_cluster-16; leads 51 ps at SS; flat timing and clock report on the flow's extraction: every partition figure passed; 108.3 ps over every register at SS (limit 100)
ltr_cluster-17,ltr_cluster,1360e07,1000,signoff,76.2,0,10.0,,,3879.2,,,,,,,clk_core port clocked by scan_clk_core with the lead as its source latency (90 70 58 ps); partial sign-off of the timing groups and crossings: 9 passed; clock_skew 12.8 ps (87.9 in release 1.1)
ltr_top-20,ltr_top,1360e07,1000,final,,,,,,,,,,,,,lead aimed at 66 ps at SS on the views of ltr_cluster-17; flat: 119.0 ps over every register at SS with the pclk registers earliest; shift FF hold -7.1 ps on scan_in[1] into u_cluster0
ltr_cluster-18,ltr_cluster,c223cb9,1000,final,,,,,,,,,,,,,clk_core chain inputs held 25 ps early in the shift constraints
ltr_top-21,ltr_top,0265afe,1000,final,,,,,,,,,,,,,pclk mux scan_clk input held back to the clk_core registers' mean on the views of ltr_cluster-18; flat: 53.6 ps across the hierarchy and 71.6 ps over every register at SS; u_cluster0 lead 56.0 ps below its band; shift FF hold -9.5 ps on scan_in[5]
ltr_cluster-19,ltr_cluster,903a51f,1000,final,72.2,0,11.8,,,3885.5,,,,,,,chain inputs of both trees held 25 ps early; hold buffers 6.24% (603 on the crossings into clk_core)
ltr_top-22,ltr_top,903a51f,1000,final,,,,,,,,,,,,,bands widened below the aim on the views of ltr_cluster-19; flat: 103.1 ps across the hierarchy at SS (the tree split the top's flops into groups 50 ps apart); SRAM pair 3 40.6 and 41.1 ps ahead
ltr_top-23,ltr_top,3b5b544,1000,signoff,35.8,0,8.7,,,3620.5,,,,,,,tree skew bound 20 ps (also tried 60 ps and no pin delay); flat: 70.7 ps across the hierarchy and over every register at SS; partition skews 32.5 to 34.8 ps; SRAM 7 40.5 ps ahead at SS and u_cluster2 lead 47.3 ps at FF miss the plan's bands; partial sign-off of slack recorded; hold buffers 1.00%
ltr_cluster-20,ltr_cluster,84760c5,1000,signoff,74.3,0,11.6,0,0,3886.6,,,,,,,release run 1.2 (make signoff from a clean checkout): SIGNOFF PASS; 28 passed; clock_skew 12.7 ps (87.9 in 1.1); hold buffers 6.24%; 18.8 min beside the top build
ltr_top-24,ltr_top,84760c5,1000,signoff,35.8,0,8.7,0,0,3622.8,,,,,,,release run 1.2 (make signoff from a clean checkout): SIGNOFF PASS; 30 passed; IR 1.65%; own checks 26 of 30 steps (flat shift FF hold -4.7 ps on rst_rx0_n into u_cluster0 with the hold budget and hand-off on it; clock report on u_cluster2's FF lead 50.0 ps); 75 min in all
ltr_cluster-21,ltr_cluster,b69d9a3,1000,signoff,74.6,0,10.5,0,0,3887.2,,,,,,,make signoff from a clean checkout of the fix of release 1.2's open items (rst_rx_n held 25 ps early): SIGNOFF PASS; 28 passed; hold buffers 6.26%
ltr_top-25,ltr_top,b69d9a3,1000,signoff,10.6,0,8.3,0,0,3609.9,,,,,,,make signoff from a clean checkout of the fix (lead sizing 4 ps inside each band): SIGNOFF FAIL on record alone (setup 10.6 ps against the recorded 35.8); every own check passed; flat hold 8.5 ps at shift FF; leads within their bands; 62.6 min
ltr_top-26,ltr_top,9f3ff8c,1000,final,58.7,0,9.6,,,,,,,,,,"top synthesized against the partition's budget view (flat timing on the flow's extraction, partition of run 21): func SS setup 58.7 ps flat, shift FF hold 9.6 ps; against release 1.2's partition 48.3 ps; tree without data-path timing tried and dropped (-17.1 ps at route); partial sign-off of slack recorded 61.5 ps setup, 8.3 ps hold"
ltr_cluster-22,ltr_cluster,2fe7a5c,1000,signoff,74.6,0,10.5,0,0,3887.2,,,,,,,release run 1.3 (make signoff from a clean checkout): SIGNOFF PASS; 28 passed; layout that of run ltr_cluster-21 bit for bit; hold buffers 6.26%
ltr_top-27,ltr_top,2fe7a5c,1000,signoff,61.5,0,8.3,0,0,3626.1,,,,,,,"release run 1.3 (make signoff from a clean checkout): SIGNOFF FAIL on record alone (wire length 740984 um against 762919 recorded; only slack had been recorded for the new layout); own checks 26 of 30 steps (partition pins 10.6 and 13.1 ps apart at TT and FF; scan trace of the final netlist stopped at a CKINVDCx20); flat setup 61.4 ps, hold 6.8 ps; 62.1 min in all"
ltr_cluster-23,ltr_cluster,e1b0896,1000,signoff,74.6,0,10.5,0,0,3887.2,,,,,,,release run 1.4 (make signoff from a clean checkout): SIGNOFF PASS; 28 passed; layout that of release 1.3
ltr_top-28,ltr_top,e1b0896,1000,signoff,61.5,0,8.3,0,0,3626.1,,,,,,,"release run 1.4, base top (release 1.3's layout bit for bit): SIGNOFF PASS; 30 passed, record included"
ltr_top_eco-01,ltr_top_eco,e1b0896,1000,signoff,61.9,0,7.5,0,0,3626.1,,,,,,,"release run 1.4, metal-only slip ECO on release 1.3's top: SIGNOFF FAIL on electrical alone (slew 638 ps at SS on cluster 3's slip net at spare_10_5/B); frozen, equiv, goals (0 cells changed, 18 nets), DRC, LVS, bench, coverage and mutants passed; 8 spares on sites 03 and 10; masks M1 to M7 and V1 to V6; 75.4 min whole run"
ltr_top-29,ltr_top,6002123,1000,signoff,45.5,0,9.0,0,0,3620.2,,,,,,,trunk base top (partition clk_core pins on a trunk of their own; record ltr_top-29-pin-trunk) rebuilt from its clock stage on release 1.3's placement and partition: SIGNOFF PASS; 29 passed; record written; pins 1.5/1.5/1.6 ps apart at SS/TT/FF; setup 45.5 ps (61.5 before); own checks of the layout all passed
ltr_top_eco-02,ltr_top_eco,33a0b81,1000,signoff,45.4,0,9.0,0,0,3620.2,,,,,,,"slip ECO with the tap and load rule and the clock guard (record ltr_top_eco-02-tap-rule) on the trunk base of run ltr_top-29: SIGNOFF PASS; 30 passed; record written; 18 nets rerouted, no cell changed; own checks of the layout all passed"
ltr_cluster-24,ltr_cluster,67b2b51,1000,signoff,74.6,0,10.5,0,0,3887.2,,,,,,,release run 1.5 (make signoff from a clean checkout): SIGNOFF PASS; 28 passed; layout that of release 1.3 bit for bit; hold buffers 6.26%
ltr_top-30,ltr_top,67b2b51,1000,signoff,45.5,0,9.0,0,0,3620.2,,,,,,,"release run 1.5, trunk base top (layout of run ltr_top-29 bit for bit): SIGNOFF PASS; 30 passed, record included; partition clk_core pins 1.5/1.5/1.6 ps apart at SS/TT/FF"
ltr_top_eco-03,ltr_top_eco,67b2b51,1000,signoff,45.4,0,9.0,0,0,3620.2,,,,,,,"release run 1.5, slip ECO with tap and load rule and clock guard on the trunk base (layout of run ltr_top_eco-02 bit for bit): SIGNOFF PASS; 31 passed, record included; 18 nets rerouted, no cell changed; clock nets +0.246 fF in all; every own check of the run passed (48 steps); 78.8 min whole run"
ltr_top-32,ltr_top,e075512,1000,final,40.9,0,2.6,,,,,,,,,,clock gate on each SRAM (release 1.6): power 89.08 mW against 109.54; timing clocks electrical power levels passed; hold buffers 2394 (5.52%) after one delay buffer at each partition pin
ltr_cluster-25,ltr_cluster,36a8196,1000,signoff,27.7,0,4.7,,,3709.1,,,,,,,release 1.6 recovery first layout (working tree on 36a8196: chains restitched after the tree; hold margins by group; RVT scan flops; recovery to 30 ps; BUFx3 SLVT port buffers): partial sign-off (timing; power; placement); electrical failed on 111 scan_en pins; 12.537 mW; hold buffers 831
ltr_cluster-26,ltr_cluster,de14b26,1000,signoff,56.7,0,4.5,,,3664.6,,,,,,,release 1.6 recovery (record ltr_cluster-25-area-power-recovery): partial sign-off (timing; power; placement) all passed; 12.407 mW; hold buffers 396 (0.87%); 17 on scan inputs
ltr_cluster-27,ltr_cluster,1fafd69,1000,signoff,56.7,0,4.5,0,0,3664.6,,,,,,,layout of run 26 (whole run): SIGNOFF FAIL; 26 passed; goals failed on cell area 3664.6 against 3663; record failed before the figures were recorded; own checks of the partition passed
ltr_top-33,ltr_top,8b6c072,1000,final,55.2,0,10.1,,,,,,,,,,trial of the repair after the tree at 30 ps setup margin on release 1.5's partition views with the SRAM clock gates: flow setup at SS 34.5 -> 55.2 ps; partial sign-off (timing and clocks) setup 69.3 ps and hold 5.5 ps (SRAM wd_in at FF); hold buffers 1.51%
ltr_cluster-28,ltr_cluster,db54a92,1000,signoff,59.5,0,7.1,0,0,3661.5,,,,,,,development run of release 1.6 (make signoff with --record): SIGNOFF PASS; 27 passed; hold first repaired at global route; power 12.405 mW; hold buffers 0.78%
ltr_top-34,ltr_top,db54a92,1000,signoff,38.3,0,8.8,0,0,3589.4,,,,,,,development run of release 1.6 on ltr_cluster-28: SIGNOFF PASS; 29 passed; power 84.81 mW; scan shift found 2135 flops off the top's chains (restitch forked five chains that hop through output inverters); handoff and scan table failed on the same trace
ltr_top_eco-04,ltr_top_eco,b73ec59,1000,signoff,38.1,0,8.8,0,0,3589.4,,,,,,,"slip ECO on ltr_top-34: SIGNOFF PASS; 30 passed; bit 3 on site 28; clock guards narrowed beside the change's pins; 18 nets rerouted; ECO checks passed; the run ended 43 passed and 5 failed, all from the top's forked chains"
ltr_top-35,ltr_top,e8e0f1e,1000,signoff,6.1,0,8.2,0,0,3587.2,,,,,,,"second development run of release 1.6 on ltr_cluster-28 (restitch leaves chains that hop through output inverters as placed: 2 of the top's 8 restitched): SIGNOFF PASS; 29 passed; power 84.82 mW; setup at SS 6.1 ps on the APB address decode path; scan shift, hand-off and scan table passed; recorded"
ltr_top_eco-05,ltr_top_eco,e8e0f1e,1000,signoff,6.0,0,8.1,0,0,3587.2,,,,,,,"slip ECO on ltr_top-35: SIGNOFF FAIL on gatesim alone (final netlist, test=eb_close_reset seed 5: cluster 1 presents 1 new word after a skip, 2 expected); 29 passed; every ECO own check passed; recorded"
ltr_cluster-29,ltr_cluster,97a27aa,1000,signoff,59.5,0,7.1,0,0,3661.5,,,,,,,"release run 1.6 (make signoff from a clean checkout): SIGNOFF PASS; 28 passed, record included; layout of run ltr_cluster-28 bit for bit; power 12.405 mW; hold buffers 0.78%, 0.05% on scan inputs"
ltr_top-36,ltr_top,97a27aa,1000,signoff,6.1,0,8.2,0,0,3587.2,,,,,,,"release run 1.6, base top (layout of run ltr_top-35 bit for bit): SIGNOFF PASS; 30 passed, record included; power 84.82 mW"
ltr_top_eco-06,ltr_top_eco,97a27aa,1000,signoff,6.0,0,8.1,0,0,3587.2,,,,,,,"release run 1.6, slip ECO (layout of run ltr_top_eco-05 bit for bit): SIGNOFF OPEN; 30 passed, gatesim open (pending row: eb_close_reset seed 5 on the final netlist); 48 steps passed, none failed; 73.4 min whole run"
ltr_top_eco-07,ltr_top_eco,cbb867c,1000,signoff-only,,,,,,,,,,,,,"development run on the corrected ECO bench patch (sign-off --only design coverage gatesim mutants, on a development build of e171b27 whose GDS equals run ltr_top_eco-08's): design 14/14; coverage 3/3; gatesim 24 of 25 with every netlist run passed and only the stale pending row failing; mutants 29/30 and 16/20"
ltr_cluster-30,ltr_cluster,cbb867c,1000,signoff,59.5,0,7.1,0,0,3661.5,,,,,,,"release run 1.6.1 (make signoff from a clean checkout): SIGNOFF PASS; 28 passed, record included; GDS of all three layouts identical to a development build of e171b27; figures equal to the record; power 12.405 mW"
ltr_top-37,ltr_top,cbb867c,1000,signoff,6.1,0,8.2,0,0,3587.2,,,,,,,"release run 1.6.1, base top: SIGNOFF PASS; 30 passed, record included; power 84.82 mW"
ltr_top_eco-08,ltr_top_eco,cbb867c,1000,signoff,6.0,0,8.1,0,0,3587.2,,,,,,,"release run 1.6.1, slip ECO on the corrected bench patch: SIGNOFF PASS; 31 passed, gatesim 24 of 24; 48 steps passed, none failed; 65.7 min whole run"
ltr_top-38,ltr_top,67b2b51,1000,final,38.8,0,10.1,,,,,,,,,,"rebuild of release 1.5 (partition and top) for the trace of release 1.6's clock and hold-buffer moves (record ltr_top-38-sram-gate-trace), beside rebuilds of e075512 (SRAM clock gates alone) and cbb867c's top on release 1.5's partition views; sign-off parasitics only; clock report equal to release run 1.5's; insertion at SS 451.6 / 462.5 / 463.1 ps against release 1.6's 492.8; hold buffers 372 / 2394 / 1869 against 463"
ltr_cluster-31,ltr_cluster,c58a5f8,1100,signoff,24.8,0,3.7,,,3689,30.3,25.3,20.3,23.9,26.5,26.2,"first partition built at 909 ps; sign-off at the 1.1 GHz grade: SIGNOFF FAIL on crossings (a write pointer bit ended chain 7), power and IR (workload at the bench's 1 ns), die area 6844.6 um2 over 6840 (outline sized from the new netlist) and record (no row); slack passed in every scene; stage columns are the stage summaries' worst slack over all scenes"
ltr_top-39,ltr_top,c58a5f8,1100,signoff-only,14.1,0,8.1,,,,-15.0,-12.7,-21.8,-14.0,11.4,10.7,"top of release 1.6.1's RTL built at 909 ps on run ltr_cluster-31's partition (record ltr_top-40-decode-buffers); sign-off --only timing clocks electrical sdc constrained exceptions at 1.1 GHz: slack 45 of 45, the APB decode 14.1 ps and the SRAM read 15.2 ps at SS; power and IR not run (workload failed at 0.909 ns on the bench's time step, passed by hand at 0.910 ns); place and cts columns are the stage summaries' worst slack"
ltr_top-40,ltr_top,ec189a1,1100,final,-66.8,,,,,,-15.0,-12.7,-108.7,-66.3,-66.0,-66.8,"run ltr_top-39 with the decode's 157 placement buffers kept (tests/cases/ltr_top_decode_keep.patch), the fix that run ltr_top-31 proposed: 77.5 ps worse at the final stage, rejected; flow figures, no sign-off"
ltr_cluster-32,ltr_cluster,7cd10b1,1100,signoff-only,,,,,,,,,,,,,"development partition with a scan_clk port buffer of its own (BUFx2 SLVT; record ltr_top-41-shift-entry-and-top-chains); sign-off --only timing parasitics at 1.1 GHz; shift-mode scan_clk skew over both trees 54.1 / 28.2 / 20.5 ps at SS / TT / FF (76.8 / 40.0 / 27.2 on release 1.6.1); hold buffers 1.09% of cell area, 0.05% on scan inputs; a control build with the former BUFx2 RVT read 91.2 ps at SS on the flow's extraction"
ltr_top-41,ltr_top,36e0147,1100,signoff-only,-8.6,,,,,,,,,,,,"development top on run ltr_cluster-32 with chains restitched through inverters (record ltr_top-41-shift-entry-and-top-chains): all eight top chains in clock order, scan shift 40 of 40 chains; shift skew across the hierarchy 74.8 / 59.8 / 52.4 ps at SS / TT / FF; setup -8.6 ps at SS on the APB decode of the release RTL (flat -9.0); partition clk_core pins 11.9 ps apart at SS; hold buffers 3.03% of cell area, not traced"
ltr_cluster-33,ltr_cluster,429fc7b,1100,signoff,49.0,0,7.8,0,0,3699.6,-11.8,49.5,28.3,50.4,52.6,52.6,"development build of the grades (record ltr_top-42-grade-layouts), --record: first run FAIL on crossings (chain 7 ends on the reset synchroniser's second stage), second run with one chain-tail entry SIGNOFF PASS, 28 passed, record compared; power 13.81 mW at 0.910 ns"
ltr_cluster-33,ltr_cluster,429fc7b,1000,signoff,79.5,0,7.8,0,0,3699.6,,,,,,,"same layout at 1.0 GHz, --record: SIGNOFF PASS, 27 passed; power 12.61 mW; func SS setup 140.0 ps, worst 79.5 ps in shift FF"
ltr_top-42,ltr_top,429fc7b,1100,signoff,37.4,0,8.7,0,0,3638.9,-60.2,20.1,42.8,45.2,40.3,39.8,"development top on run ltr_cluster-33 with the APB read stage, --record: 28 passed, levels failed on the partition's first run; worst setup adp_tx_valid[2] into u_cluster2; power 91.86 mW at 0.910 ns; flat timing setup 40.2 ps, hold 3.7 ps"
ltr_top-42,ltr_top,429fc7b,1000,signoff,128.4,0,8.7,0,0,3638.9,,,,,,,"same layout at 1.0 GHz, --record: SIGNOFF PASS, 29 passed; power 86.07 mW"
ltr_top_eco-09,ltr_top_eco,429fc7b,1100,signoff,21.7,0,8.7,0,0,3638.9,,,,,,,"slip ECO on run ltr_top-42, --record: 27 passed; power, IR and levels found no partition report while the partition's second run ran, and passed in a run of those three alone (power 91.87 mW)"
ltr_top_eco-09,ltr_top_eco,429fc7b,1000,signoff,112.7,0,8.7,0,0,3638.9,,,,,,,"same ECO at 1.0 GHz, --record: SIGNOFF PASS, 30 passed; power 86.07 mW"
ltr_cluster-34,ltr_cluster,eafd749,1100,signoff,49.0,0,7.8,0,0,3699.6,-11.8,49.5,28.3,50.4,52.6,52.6,"release run 1.7 (make signoff from a clean checkout, 113.3 min): SIGNOFF PASS, 28 passed, record included; power 13.81 mW at 0.910 ns"
ltr_cluster-34,ltr_cluster,eafd749,1000,signoff,79.5,0,7.8,0,0,3699.6,,,,,,,"release run 1.7 at 1.0 GHz: SIGNOFF PASS, 28 passed; power 12.61 mW"
ltr_top-43,ltr_top,eafd749,1100,signoff,37.4,0,8.7,0,0,3638.9,-60.2,20.1,42.8,45.2,40.3,39.8,"release run 1.7, base top: SIGNOFF PASS, 30 passed; power 91.86 mW at 0.910 ns"
ltr_top-43,ltr_top,eafd749,1000,signoff,128.4,0,8.7,0,0,3638.9,,,,,,,"release run 1.7, base top at 1.0 GHz: SIGNOFF PASS, 30 passed; power 86.07 mW"
ltr_top_eco-10,ltr_top_eco,eafd749,1100,signoff,21.7,0,8.7,0,0,3638.9,,,,,,,"release run 1.7, slip ECO: SIGNOFF PASS, 31 passed; 74 steps passed, none failed"
ltr_top_eco-10,ltr_top_eco,eafd749,1000,signoff,112.7,0,8.7,0,0,3638.9,,,,,,,"release run 1.7, slip ECO at 1.0 GHz: SIGNOFF PASS, 31 passed"
ltr_cluster-35,ltr_cluster,bb39486,1100,signoff-partial,31.8,0,5.8,0,,,-11.8,29.0,19.1,32.9,32.2,32.1,"first partition from the mended TX crossbar, slack and electrical only: electrical FAIL, slew of the scan_en tree 0.326 ns against 0.32 at SS (an INVx1 behind the port buffer, five loads, both modes); worst setup adp_tx_valid to the TX input register (record ltr_top-44-mended-rtl)"
ltr_top-44,ltr_top,bb39486,1100,cts,,,,,,,-52.6,,,,,,"top on ltr_cluster-35 with the mended sweep sequencer: stopped in the tree step, 0 scan_clk inputs on the clk_core test mux (placement's repair had put inverter pairs on the scan_clk port net); early sign-off on the placed top passed"
ltr_top-45,ltr_top,0fd7a67,1100,signoff-partial,27.6,0,9.9,0,,,-52.6,6.7,41.3,25.4,25.1,25.0,"top on ltr_cluster-35 with scan_clk dont_touch through placement's repairs, slack and electrical only: both PASS"
ltr_cluster-36,ltr_cluster,0fd7a67,1100,signoff-partial,30.1,0,5.1,0,,,-11.8,29.0,19.1,33.0,32.3,32.2,"partition with design repair of global route and ECO lifting the test ports' case analysis, slack and electrical only: both PASS"
ltr_top-46,ltr_top,0fd7a67,1100,signoff-partial,12.5,0,7.0,0,,,-52.8,-1.2,5.4,-7.3,12.9,12.6,"top on ltr_cluster-36, slack and electrical only: both PASS; worst setup adp_tx_valid[1] into u_cluster1"
ltr_top_eco-11,ltr_top_eco,0fd7a67,1100,signoff-partial,12.5,0,7.0,0,,,,,,,,,"slip ECO applied by its script to ltr_top-46, slack and electrical only: both PASS"
ltr_cluster-37,ltr_cluster,329f910,1100,signoff,30.1,0,5.1,0,0,3696.6,-11.8,29.0,19.1,33.0,32.3,32.2,"release run 1.7.1 (SIGNOFF_ARGS=--record make signoff from a clean checkout, 160.0 min): SIGNOFF PASS, 27 passed, record written; power 13.51 mW at 0.910 ns; same layout as ltr_cluster-36"
ltr_cluster-37,ltr_cluster,329f910,1000,signoff,84.8,0,5.1,0,0,3696.6,,,,,,,"release run 1.7.1 at 1.0 GHz: SIGNOFF PASS, 27 passed; power 12.34 mW; func SS setup 121.1 ps, worst 84.8 ps in shift FF"
ltr_top-47,ltr_top,329f910,1100,signoff,12.5,0,7.0,0,0,3806.9,-52.8,-1.2,5.4,-7.3,12.9,12.6,"release run 1.7.1, base top: SIGNOFF FAIL on goals alone (cell area 3806.9 against 3695), 28 passed; hold buffers 4.43%; flat shift FF hold -3.1 ps; skew across the hierarchy 91.0 ps; power 90.76 mW at 0.910 ns (record ltr_top-44-mended-rtl)"
ltr_top-47,ltr_top,329f910,1000,signoff,103.5,0,7.0,0,0,3806.9,,,,,,,"release run 1.7.1, base top at 1.0 GHz: SIGNOFF FAIL on goals alone (cell area), 28 passed; power 85.07 mW"
ltr_top_eco-12,ltr_top_eco,329f910,1100,signoff,12.5,0,7.0,0,0,3806.9,,,,,,,"release run 1.7.1, slip ECO: SIGNOFF FAIL on goals alone (cell area), 29 passed; ECO clock coupling +0.137 fF on clknet_leaf_0_scan_clk; 60 steps passed, 14 failed"
ltr_top_eco-12,ltr_top_eco,329f910,1000,signoff,103.5,0,7.0,0,0,3806.9,,,,,,,"release run 1.7.1, slip ECO at 1.0 GHz: SIGNOFF FAIL on goals alone (cell area), 29 passed; power 85.07 mW"
ltr_top-48,ltr_top,9f3b44b,1100,final,,,,0,,,-52.8,,,,,,"development build of ltr_top-47's top with CORE_PIN_DELAY_MAX=1 (one delay buffer a partition pin, as in release 1.7): partition pins at 260 ps at SS, hold buffers still 4.50% (2,026; 806 on the register block's eye tables, 196 on pair_wdata); not signed off (record ltr_top-44-mended-rtl)"
ltr_top-49,ltr_top,fe83cc8,1100,eco,,,,0,,,,,,,,,"development build, working tree on fe83cc8 at 8 threads: eye centre's lane clock gate held back at the tree stage alone (2 BUFx2); tree hold repair 189 buffers (615 in ltr_top-48); routed standard cells 3719.4 um2, hold buffers 3.18%; not signed off (record ltr_top-49-gate-branch)"
ltr_top-50,ltr_top,fe83cc8,1100,eco,-19.3,,,0,,,,,,,-19.3,,"development build, working tree on fe83cc8 at 8 threads: gate also held back at global route on global-route estimates (4 more BUFx2); routed standard cells 3642.3 um2, hold buffers 1.22%; flow setup at SS -19.3 ps on adp_tx_valid[1]; not signed off (record ltr_top-49-gate-branch)"
ltr_top-51,ltr_top,fe83cc8,1100,signoff-partial,-0.4,-0.4,8.8,0,,,,-1.2,16.0,0.8,0.3,0.1,"development build, working tree on fe83cc8 at 8 threads: gate balance bounded by the latest other register, partition pins follow the mean at global route; 3637.6 um2 of standard cells, hold buffers 1.11%; sign-off slack FAIL (adp_tx_valid[1] -0.42 ps); clock report FAIL, skew across the hierarchy 123.0 ps (record ltr_top-49-gate-branch)"
ltr_top-52,ltr_top,fe83cc8,1100,signoff-partial,8.5,0,4.9,0,,,,-1.2,8.2,17.3,11.9,11.8,"development build, working tree on fe83cc8 at 8 threads: gate held back at the tree only, hold at global route on placement estimates; 3637.6 um2 of standard cells, hold buffers 1.07%; sign-off slack PASS; flat timing PASS; clock report FAIL, skew across the hierarchy 109.8 ps (record ltr_top-49-gate-branch)"
ltr_top-53,ltr_top,ce8f6f2,1100,signoff-partial,9.5,0,4.9,0,,,,-1.2,8.2,17.3,12.6,12.5,"development build of ce8f6f2 at 8 threads: latest clk_core branch sized at the routed stage; 3635.5 um2 of standard cells, hold buffers 1.02%; sign-off slack PASS; flat timing PASS; clock report PASS, skew across the hierarchy 78.2 ps, insertion 516.9 ps (record ltr_top-49-gate-branch)"
ltr_cluster-38,ltr_cluster,ce8f6f2,1100,signoff,30.1,0,5.1,0,0,3696.6,,,,,,,"first release run of ce8f6f2, stopped after ltr_top-54: SIGNOFF PASS, 27 passed; same layout as ltr_cluster-37"
ltr_cluster-38,ltr_cluster,ce8f6f2,1000,signoff,84.8,0,5.1,0,0,3696.6,,,,,,,"first release run of ce8f6f2 at 1.0 GHz: SIGNOFF PASS, 27 passed"
ltr_top-54,ltr_top,ce8f6f2,1100,signoff,9.5,0,4.9,0,0,3672.8,,-1.2,8.2,17.3,12.6,12.5,"first release run of ce8f6f2 at 4 threads, same layout as ltr_top-53: SIGNOFF FAIL on goals alone, where the pending row ltr_top:goals:cell_area_um2 had nothing left to fail under (cell area 3672.8 against 3695), 28 passed; power 90.75 mW; the run was stopped here and the rows removed (acaab06)"
ltr_cluster-39,ltr_cluster,acaab06,1100,signoff,30.1,0,5.1,0,0,3696.6,-11.8,29.0,19.1,33.0,32.3,32.2,"release run 1.7.2 (SIGNOFF_ARGS=--record make signoff from a clean checkout, 148.2 min): SIGNOFF PASS, 27 passed, record written; power 13.51 mW at 0.910 ns; same layout as ltr_cluster-37"
ltr_cluster-39,ltr_cluster,acaab06,1000,signoff,84.8,0,5.1,0,0,3696.6,,,,,,,"release run 1.7.2 at 1.0 GHz: SIGNOFF PASS, 27 passed; power 12.34 mW; func SS setup 121.1 ps, worst 84.8 ps in shift FF"
ltr_top-55,ltr_top,acaab06,1100,signoff,9.5,0,4.9,0,0,3672.8,,-1.2,8.2,17.3,12.6,12.5,"release run 1.7.2, base top: SIGNOFF PASS, 29 passed; hold buffers 1.02%; power 90.75 mW at 0.910 ns; worst setup adp_tx_valid[0] into u_cluster0; same layout as ltr_top-53 and ltr_top-54"
ltr_top-55,ltr_top,acaab06,1000,signoff,100.5,0,4.9,0,0,3672.8,,,,,,,"release run 1.7.2, base top at 1.0 GHz: SIGNOFF PASS, 29 passed; power 85.06 mW"
ltr_top_eco-13,ltr_top_eco,acaab06,1100,signoff,9.5,0,4.9,0,0,3672.8,,,,,,,"release run 1.7.2, slip ECO: SIGNOFF PASS, 30 passed; ECO clock coupling at most +0.030 fF a clock net; 74 steps passed, none failed"
ltr_top_eco-13,ltr_top_eco,acaab06,1000,signoff,100.5,0,4.9,0,0,3672.8,,,,,,,"release run 1.7.2, slip ECO at 1.0 GHz: SIGNOFF PASS, 30 passed; power 85.06 mW"
