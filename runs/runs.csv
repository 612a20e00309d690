run,stage,lanes,synth_cells,registers,cell_area_um2,wns_ns,tns_ns,hold_ns,overflow,drc,record
synth_lanes2,synthesis,2,12479,2238,129950,0.06,0,,,,runs/synth_lanes.rst
synth_lanes3,synthesis,3,17494,2847,180119,0.003,0,,,,runs/synth_lanes.rst
place_lanes2,placement and trial tree,2,12446,,130550,1.22,0,0.07,,,runs/placement_trial_tree.rst
place_lanes3,placement,3,17494,2847,180119,1.21,0,0.17,,,runs/placement_trial_tree.rst
tree_lanes3,trial tree and global route,3,17494,2847,180119,1.64,0,0.06,0,,runs/placement_trial_tree.rst
route_first_grt,global route,3,17494,2847,,2.06,0,0.11,0,,runs/route_first.rst
route_first,routed (func at sign-off),3,17494,2847,260501,2.064,0,0.075,0,0,runs/route_first.rst
signoff_first,whole sign-off (first attempt),3,17494,2847,260501,-12.415,-24.63,0.075,0,0,runs/signoff.rst
signoff,whole sign-off,3,17425,2847,259869,1.747,0,0.082,0,0,runs/signoff.rst
signoff_rebuild,whole sign-off from a clean clone,3,17425,2847,259869,1.747,0,0.082,0,0,runs/signoff.rst
signoff_second_reading_first,whole sign-off (two surviving mutants),3,17873,2868,262827,2.143,0,0.081,0,0,runs/second_reading.rst
signoff_second_reading,whole sign-off,3,17873,2868,262827,2.143,0,0.081,0,0,runs/second_reading.rst
signoff_second_reading_rebuild,whole sign-off from a clean clone,3,17873,2868,262827,2.143,0,0.081,0,0,runs/second_reading.rst
closure_first_lattice_eco,revision B ECO on the first spare lattice (own timing; 73 slew misses),3,17619,2868,,0.756,0,0.066,0,,runs/closure.rst
closure_signoff_base,whole sign-off from a clean clone,3,17609,2868,245035,1.949,0,0.075,5,0,runs/closure.rst
closure_signoff_revb,whole sign-off of revision B from a clean clone,3,17679,2880,245035,1.951,0,0.079,0,0,runs/closure.rst
release_base,release sign-off (--release) after the clean-clone run,3,17609,2868,245035,1.949,0,0.075,5,0,runs/closure.rst
release_revb,release sign-off of revision B (--release) after the clean-clone run,3,17679,2880,245035,1.951,0,0.079,0,0,runs/closure.rst
compact_ends_first,compact derivative at global route: ends (first run),3,17679,2880,,2.083,0,0.105,8,,runs/compact.rst
compact_ends_density40,compact derivative at global route: ends with placement density 0.40,3,17679,2880,,1.851,0,0.097,7,,runs/compact.rst
compact_ends_routability,compact derivative at global route: ends with routability-driven placement,3,17679,2880,,1.427,0,0.094,4,,runs/compact.rst
compact_ends_mouths,compact derivative at global route: ends with band channel mouths,3,17679,2880,,1.272,0,0.104,2,,runs/compact.rst
compact_ends_kept,compact derivative at global route: ends as kept (spares at 2%),3,17679,2880,,1.700,0,0.100,2,,runs/compact.rst
compact_ends_south,compact derivative at global route: ends_south,3,17679,2880,,1.284,0,0.077,10,,runs/compact.rst
compact_east,compact derivative at global route: east,3,17679,2880,,0.545,0,0.098,5,,runs/compact.rst
fast_attempt0,speed grade routed: first pass with the compact derivative's spare plan (2.42%),3,18192,2880,,0.974,0,0.089,0,,runs/fast.rst
fast_attempt1,speed grade routed: its own spare plan (2.12%); link reset spread 1.180 ns at ss,3,18192,2880,242050,0.574,0,0.092,0,0,runs/fast.rst
fast_kept,speed grade routed: link reset ends on one net; spread 0.282 ns at ss,3,18192,2880,,0.573,0,0.092,0,,runs/fast.rst
release12_fast,whole sign-off of the speed grade from a clean clone (make signoff at 5eb81f0),3,18192,2880,242075,0.799,0,0.084,0,0,runs/fast.rst
release12_fast_release,release sign-off of the speed grade (--release) after the clean-clone run,3,18192,2880,242075,0.799,0,0.084,0,0,runs/fast.rst
lp_attempt1,low-power revision routed: memory clock gates alone (56.222 mW; flow's own timing),3,,2880,,2.028,0,0.101,3,,runs/lp.rst
lp_attempt2,low-power revision routed: memory clock gates and lane stage gates (53.293 mW; sign-off --record at c7f9d95),3,17788,2898,241557,0.906,0,0.073,3,0,runs/lp.rst
release13_lp,whole sign-off of the low-power revision from a clean clone (make signoff at c7f9d95),3,17788,2898,241557,0.906,0,0.073,3,0,runs/lp.rst
release13_lp_release,release sign-off of the low-power revision (--release) after the clean-clone run,3,17788,2898,241557,0.906,0,0.073,3,0,runs/lp.rst
twolane_attempt1,two-lane derivative routed: base clock tree with the lane stage gates as they are (42.328 mW; whole sign-off at 46706b7 with the spare plan of 76a9011; record not yet written),2,12713,2283,176741,1.850,0,0.084,1,0,runs/twolane.rst
twolane_attempt2,two-lane derivative routed: lane stage gates copied per cluster of at most 20 flops (43.499 mW; sign-off --record at f3400c4),2,12713,2283,184351,2.218,0,0.078,0,0,runs/twolane.rst
release14_twolane_release,release sign-off of the two-lane derivative from a clean clone (make signoff SIGNOFF_FLAGS=--release at f4a1258),2,12713,2283,184351,2.218,0,0.078,0,0,runs/twolane.rst
release14_check_twolane,whole make signoff from a clean clone after the ordering fix (577fa62; all six pass with every project check),2,12713,2283,184351,2.218,0,0.078,0,0,runs/twolane.rst
revc_eco1,revision C ECO on revision B's routed database: nearest spare of each kind (12 cells; 29 slew and 3 capacitance misses at ss in the flow's timing),3,17722,,,1.820,0,,,0,runs/revc.rst
revc_eco2,revision C ECO: error OR beside the sticky flops and inverter pairs on the long nets (19 cells; 6 slew misses at ss on TURN's flop),3,17722,,,1.820,0,,,0,runs/revc.rst
revc_eco3,revision C ECO as kept: TURN on a single input (19 cells; sign-off --record at c071748),3,17722,,245035,1.950,0,0.079,,0,runs/revc.rst
release15_revc_release,release sign-off of revision C from a clean clone (make signoff SIGNOFF_FLAGS=--release at 2ca6293; all seven pass with every project check in 137 min),3,17722,,245035,1.950,0,0.079,,0,runs/revc.rst
merged_judge_a,merged-memory derivative at global route: 100 um outer strips and placement density 0.50 (make merged-judge at e2852d5; wire 2131.5 mm),3,22859,4481,,1.689,0,0.102,70,,runs/merged.rst
merged_judge_b,merged-memory derivative at global route: 70 um outer strips and placement density 0.50 (make merged-judge; wire 2112.7 mm),3,22859,4481,,2.270,0,0.082,11,,runs/merged.rst
merged_judge_c,merged-memory derivative at global route: B with port 0 facing the band (make merged-judge; wire 2066.5 mm; dropped for its overflow and timing not judged),3,22859,4481,,,,,33,,runs/merged.rst
merged_judge_d,merged-memory derivative at global route: B with placement density 0.40 (kept; make merged-judge; wire 2264.8 mm),3,22859,4481,,2.254,0,0.097,0,,runs/merged.rst
merged_record,merged-memory derivative routed with arrangement D (sign-off --record on the layout of e0d7e4d; 55.598 mW),3,22859,4481,332954,2.256,0,0.092,0,0,runs/merged.rst
release16_merged_release,release sign-off of the merged-memory derivative from a clean clone (make signoff SIGNOFF_FLAGS=--release at b97dfea; all eight pass with every project check in 133 min),3,22859,4481,332954,2.256,0,0.092,0,0,runs/merged.rst
head_check_9258307,whole make signoff from a clean clone of 9258307 without the release flag (all eight pass with every project check and the memory schedule's proof in 112 min),3,22859,4481,332954,2.256,0,0.092,0,0,runs/merged.rst
revd_first_layout,sign-off of revision D's first layout with the base's global-route hook alone (SIGNOFF PASS; the project's reset spread failed at 0.829 ns at ss against the 0.7 ns window),3,17700,2884,249467,2.198,0,0.079,0,0,runs/revd.rst
revd_record,sign-off record run of revision D with the speed grade's link-reset hook at global route on the layout of 67c6525 (SIGNOFF PASS; reset spread 0.216 ns at ss),3,17700,2884,249467,2.198,0,0.080,0,0,runs/revd.rst
release17_revd_release,release sign-off of revision D from a clean clone (make signoff SIGNOFF_FLAGS=--release at 4d8b452; all nine pass with every project check in 67 min),3,17700,2884,249467,2.198,0,0.080,0,0,runs/revd.rst
release18_record_base,sign-off record run of cfb on the mended units (make signoff SIGNOFF_FLAGS=--record on a16330d; SIGNOFF PASS),3,17731,2870,251226,2.240,0,0.069,0,0,runs/release18.rst
release18_record_revb,sign-off record run of cfb_revb on the mended units (make signoff SIGNOFF_FLAGS=--record on a16330d; SIGNOFF PASS),3,17837,2882,251226,2.239,0,0.071,0,0,runs/release18.rst
release18_record_revc,sign-off record run of cfb_revc on the mended units (signoff run signoff/cfb_revc.toml --record at a4a2a7d on the layout of a16330d; SIGNOFF PASS),3,17724,2886,251226,2.239,0,0.072,0,0,runs/release18.rst
release18_record_compact,sign-off record run of cfb_compact on the mended units (make signoff SIGNOFF_FLAGS=--record on a16330d; SIGNOFF PASS),3,17837,2882,245372,2.348,0,0.066,0,0,runs/release18.rst
release18_record_fast,sign-off record run of cfb_fast on the mended units (make signoff SIGNOFF_FLAGS=--record on a16330d; SIGNOFF PASS),3,18309,2882,247841,0.841,0,0.082,0,0,runs/release18.rst
release18_record_lp,sign-off record run of cfb_lp on the mended units (make signoff SIGNOFF_FLAGS=--record on a16330d; SIGNOFF PASS),3,17860,2900,243358,1.059,0,0.077,0,0,runs/release18.rst
release18_record_twolane,sign-off record run of cfb_2lane on the mended units (make signoff SIGNOFF_FLAGS=--record on a16330d; SIGNOFF PASS),2,12798,2285,185503,2.290,0,0.064,0,0,runs/release18.rst
release18_record_merged,sign-off record run of cfb_merged on the mended units (make signoff SIGNOFF_FLAGS=--record on a16330d; SIGNOFF PASS),3,22781,4483,315962,1.234,0,0.069,0,0,runs/release18.rst
release18_record_revd,sign-off record run of cfb_revd on the mended units (make signoff SIGNOFF_FLAGS=--record on a16330d; SIGNOFF PASS),3,17774,2886,243659,1.362,0,0.087,0,0,runs/release18.rst
release18_release_partial,release run of c54009a from a fresh clone (make signoff SIGNOFF_FLAGS=--release; nine layouts byte-equal to the record build; SIGNOFF PASS --release for cfb cfb_revb cfb_lp cfb_compact cfb_2lane cfb_fast; ended unfinished with the session),3,17731,2870,251226,2.240,0,0.069,0,0,runs/release18.rst
release19_base,release run of cfb from a fresh clone of f73b646 (make signoff SIGNOFF_FLAGS=--release; SIGNOFF PASS; record 17 of 17),3,17733,2870,251162,2.006,0,0.055,0,0,runs/release19.rst
release19_revb,release run of cfb_revb from a fresh clone of f73b646 (make signoff SIGNOFF_FLAGS=--release; SIGNOFF PASS; record 17 of 17),3,17747,2882,251162,2.006,0,0.055,0,0,runs/release19.rst
release19_revc,release run of cfb_revc from a fresh clone of f73b646 (make signoff SIGNOFF_FLAGS=--release; SIGNOFF PASS; record 17 of 17),3,17856,2886,251162,2.006,0,0.055,0,0,runs/release19.rst
release19_compact,release run of cfb_compact from a fresh clone of f73b646 (make signoff SIGNOFF_FLAGS=--release; SIGNOFF PASS; record 17 of 17),3,17747,2882,242002,1.887,0,0.070,0,0,runs/release19.rst
release19_fast,release run of cfb_fast from a fresh clone of f73b646 (make signoff SIGNOFF_FLAGS=--release; SIGNOFF PASS; record 17 of 17),3,18336,2882,248862,0.777,0,0.099,0,0,runs/release19.rst
release19_lp,release run of cfb_lp from a fresh clone of f73b646 (make signoff SIGNOFF_FLAGS=--release; SIGNOFF PASS; record 17 of 17),3,17825,2900,246932,1.640,0,0.081,0,0,runs/release19.rst
release19_twolane,release run of cfb_2lane from a fresh clone of f73b646 (make signoff SIGNOFF_FLAGS=--release; SIGNOFF PASS; record 17 of 17),2,12743,2285,181962,2.452,0,0.106,0,0,runs/release19.rst
release19_merged,release run of cfb_merged from a fresh clone of f73b646 (make signoff SIGNOFF_FLAGS=--release; SIGNOFF PASS; record 17 of 17),3,22813,4483,319957,1.391,0,0.086,0,0,runs/release19.rst
release19_revd,release run of cfb_revd from a fresh clone of f73b646 (make signoff SIGNOFF_FLAGS=--release; SIGNOFF PASS; record 17 of 17),3,17753,2886,251801,2.281,0,0.047,0,0,runs/release19.rst
release110_base,release run of cfb from a fresh clone of da508c5 (make signoff SIGNOFF_FLAGS=--release; SIGNOFF PASS; record 17 of 17),3,17952,2870,246368,2.108,0,0.078,0,0,runs/release110.rst
release110_revb,release run of cfb_revb from a fresh clone of da508c5 (make signoff SIGNOFF_FLAGS=--release; SIGNOFF PASS; record 17 of 17),3,17746,2882,246368,2.108,0,0.089,0,0,runs/release110.rst
release110_revc,release run of cfb_revc from a fresh clone of da508c5 (make signoff SIGNOFF_FLAGS=--release; SIGNOFF PASS; record 17 of 17),3,17821,2886,246368,2.108,0,0.089,0,0,runs/release110.rst
release110_compact,release run of cfb_compact from a fresh clone of da508c5 (make signoff SIGNOFF_FLAGS=--release; SIGNOFF PASS; record 17 of 17),3,17746,2882,242546,2.164,0,0.074,0,0,runs/release110.rst
release110_fast,release run of cfb_fast from a fresh clone of da508c5 (make signoff SIGNOFF_FLAGS=--release; SIGNOFF PASS; record 17 of 17),3,18161,2882,243778,0.901,0,0.110,0,0,runs/release110.rst
release110_lp,release run of cfb_lp from a fresh clone of da508c5 (make signoff SIGNOFF_FLAGS=--release; SIGNOFF PASS; record 17 of 17),3,17814,2900,245937,1.455,0,0.066,0,0,runs/release110.rst
release110_twolane,release run of cfb_2lane from a fresh clone of da508c5 (make signoff SIGNOFF_FLAGS=--release; SIGNOFF PASS; record 17 of 17),2,12801,2285,179856,2.103,0,0.086,0,0,runs/release110.rst
release110_merged,release run of cfb_merged from a fresh clone of da508c5 (make signoff SIGNOFF_FLAGS=--release; SIGNOFF PASS; record 17 of 17),3,23019,4483,321844,1.845,0,0.069,0,0,runs/release110.rst
release110_revd,release run of cfb_revd from a fresh clone of da508c5 (make signoff SIGNOFF_FLAGS=--release; SIGNOFF PASS; record 17 of 17),3,17802,2886,253521,1.975,0,0.079,0,0,runs/release110.rst
