run,stage,banks,cells,cell_area_um2,core_um2,utilization,wns_ps,tns_ps,hold_ps,overflow,drc,record
synth_01,synthesis,8,163603,22560,,,-142,,,,,synth_01_first.rst
synth_02,synthesis,8,135549,20491,,,-106,,,,,synth_01_first.rst
place_01,placement,8,149532,23906,69179,0.679,-281.1,-39554.4,-6.3,,not routed,place_01_first.rst
place_02,placement,8,145828,22715,68846,0.665,-151.5,-8021.8,-0.1,,not routed,place_02_eight_banks.rst
place_03,placement,8,146171,23316,68846,0.674,-218.9,-58168.6,-5.2,16% of die over 100% (worst 197%),not routed,place_02_eight_banks.rst
place_04,placement,4,87745,14587,39146,0.675,-8.1,-18.0,-5.9,3% of die over 100% (worst 123%),not routed,place_04_four_banks.rst
scan_01,scan chains,4,87777,,39146,,,,,,not routed,cts_01_scan_tree.rst
cts_01,clock tree,4,98342,,39146,0.714,-8.1,-62.2,10.0,,not routed,cts_01_scan_tree.rst
route_01,global route (stopped in pin access),4,98342,,39146,0.714,-8.1,-62.2,10.0,not routed (195 pins without access),not routed,route_01_access_and_edges.rst
trial_01,global route (aspect 1.24 and wide south pins; trial only),4,98778,,39118,0.716,0.5,0.0,9.5,11569 tracks on M2/M4/M6 (worst 114%),not routed,route_01_access_and_edges.rst
place_05,placement,4,88349,14601,39118,0.655,-3.7,-11.8,-6.1,,not routed,place_05_taller_core.rst
cts_02,clock tree (place_05 floorplan),4,,,39118,,-6.0,-49.9,9.9,,not routed,route_02_port_regions.rst
route_02,global route,4,,,39118,,-6.0,-49.9,9.9,11080 tracks on M2/M4/M6 at the port regions' inner edges,not routed,route_02_port_regions.rst
place_06,placement (no port regions),4,87268,14548,39118,,-41.6,-976.1,-6.2,,not routed,route_02_port_regions.rst
cts_03,clock tree (no port regions),4,,,39118,,-25.2,-1296.0,10.0,532 tracks (M6 over the ownership RAM),not routed,route_02_port_regions.rst
place_07,placement (port registers and logic fenced),4,88512,14682,39118,,-51.8,-3897.8,-5.1,,not routed,route_02_port_regions.rst
cts_04,clock tree (port registers and logic fenced),4,,,39118,,-72.8,-20036.5,1.9,4860 tracks beside the regions,not routed,route_02_port_regions.rst
place_08,placement (no regions; SLVT in repair),4,87263,14434,39118,,31.0,0.0,-5.3,,not routed,route_02_port_regions.rst
cts_05,clock tree,4,,,39118,,1.7,0.0,10.0,496 tracks over adjusted capacity (all on free tracks),not routed,route_02_port_regions.rst
route_03a,detailed route,4,,,39118,,,,,496 tracks over the reserve (free tracks),254 markers (south pins; stacked ways),route_03_routed.rst
route_03b,detailed route,4,,,39118,,,,,,180 markers (south pins),route_03_routed.rst
route_03c,detailed route,4,101272,,39118,,36.1,0.0,3.7,,118 markers (south pin vias outside the die; constant net),route_03_routed.rst
route_03d,finished layout (sign-off trial),4,100385,,39118,,37.2,0.0,6.5,467 tracks over the reserve (free tracks),0,route_03_routed.rst
route_03e,finished layout,4,100557,,39118,,28.8,0.0,9.4,552 tracks over the reserve (free tracks),0,route_03_routed.rst
route_04,finished layout (trial: M8 drawn by script; tree skew bound 20 ps),4,100895,,39118,,30.5,0.0,2.6,467 tracks over the reserve (free tracks),2314 markers (all V8),signoff_01.rst
route_05,finished layout (port buffers kept; scan enable tree raised),4,101864,,39118,,17.2,0.0,6.8,469 tracks over the reserve (free tracks),0,signoff_01.rst
cts_02,finished layout (trial: tree skew limit 20 ps),4,100472,,39118,72,33.7,0.0,8.5,475 tracks over the reserve (free tracks),0,cts_02_skew_limit.rst
handoff_01,hand-off views and port timing (development layout),4,100472,,39118,,,,,,,handoff_01.rst
grid_01,drop estimate on route_05's placed layout (grid redrawn; 1.85% VDD 1.75% VSS),4,87773,14469,39118,,,,,,not routed,grid_01_m8_straps.rst
grid_02,finished layout (M8 straps in every gap; sign-off drop 1.88% VDD 1.78% VSS),4,100463,,39118,,28.6,0.0,6.2,584 tracks over the reserve (free tracks),0,grid_01_m8_straps.rst
ci_03,CI from a clean clone (30 steps),4,100463,,39118,,28.6,0.0,6.2,584 tracks over the reserve (free tracks),0,ci_03.rst
signoff_02,full sign-off (SIGNOFF OPEN: goal table access rate),4,100463,16008,39118,,28.1,0.0,7.8,584 tracks over the reserve (free tracks),0,signoff_02.rst
latency_01,lookup latency on the RTL and the routed netlist (8 and 8 cycles; zero delay),4,,,,,,,,,,latency_01.rst
mutants_02,mutant survivor proofs (23 and 106 proved by the property checker with both bad twins failing and no answer from the equivalence checker),4,,,,,,,,,,mutants_02_survivors.rst
mutants_01,mutant survivor proofs (23 and 106 proved by the property checker; bad twin of 106 without a verdict),4,,,,,,,,,,mutants_01_survivors.rst
synth_03,synthesis of the ingress that offers both queue entries (commit ded04df),4,79263,24111,,,,,,,,route_06_ingress.rst
place_09,placement of the ingress change (die widened by the utilization target),4,89396,14735,39309,,-61.7,-479.2,-5.0,,,route_06_ingress.rst
place_10,placement of the ingress change in the frozen core,4,89695,14720,39118,,-16.0,-42.6,-5.3,,,route_06_ingress.rst
route_06a,finished layout of the ingress change (hold margin 10 ps),4,99949,,39118,,37.4,0.0,-1.5,297 tracks over the reserve (free tracks),0,route_06_ingress.rst
route_06b,finished layout of the ingress change (hold margin 15 ps),4,102400,,39118,,25.2,0.0,4.5,313 tracks over the reserve (free tracks),0,route_06_ingress.rst
handoff_02,hand-off views and port timing of the release candidate (commit 2485373; 2 listed misses),4,102400,,39118,,,,,,,handoff_02.rst
signoff_03,full sign-off of commit 2485373 (SIGNOFF FAIL: electrical; ten checks stopped on a full disk),4,102400,16251,39118,,30.1,0.0,3.6,313 tracks over the reserve (free tracks),0,signoff_03.rst
signoff_03b,rerun of mutants gatesim and drc on the signoff_03 build (all pass),4,,,,,,,,,,signoff_03.rst
signoff_03c,rerun of power ir routing and the constraint audits on the signoff_03 build (power ir routing pass; audits unfinished),4,,,,,,,,,,signoff_03.rst
route_07a,scan-enable tree nets cut at 40 um or 16 sinks,4,104435,,39118,,25.0,0.0,1.8,313 tracks over the reserve (free tracks),0,route_07_scan_enable_eco.rst
route_07b,scan-enable tree nets cut at 50 um or 40 sinks,4,102844,,39118,,24.9,0.0,0.9,313 tracks over the reserve (free tracks),0,route_07_scan_enable_eco.rst
route_07c,route_07b with hold repair on the routed layout (10 ps),4,105039,,39118,,24.8,0.0,14.5,313 tracks over the reserve (free tracks),0,route_07_scan_enable_eco.rst
ci_04,CI from a clean clone of 661fe56 (33 steps; 18 min),4,105039,,39118,,24.8,0.0,14.5,313 tracks over the reserve (free tracks),0,ci_04.rst
signoff_04,full sign-off of release commit 661fe56 (SIGNOFF OPEN: only the goal bench_table_access_rate pending),4,105039,16466,39118,,34.3,0.0,13.5,313 tracks over the reserve (free tracks),0,signoff_04.rst
signoff_04b,DRC draw of seed 2 on the signoff_04 GDS (pass),4,,,,,,,,,,signoff_04.rst
signoff_04c,DRC draw of seed 3 on the signoff_04 GDS (pass),4,,,,,,,,,,signoff_04.rst
signoff_04r,release run (--release) on the signoff_04 build (SIGNOFF FAIL: goals only; 28 passed),4,105039,16466,39118,,34.3,0.0,13.5,,0,signoff_04.rst
power_01,sign-off power check on release 1.0's layout rebuilt from dbe34b2 (121.1 mW; cells and power by role),4,105039,,39118,,24.8,0.0,14.5,,0,power_01_release_1_1.rst
ramgate_01,finished layout with clock gates in the ownership and payload RAM wrappers (114.8 mW),4,104558,,39118,,24.1,0.0,14.3,,0,ramgate_01_ram_clock_gates.rst
cts_06,finished layout (trial: clock gates of up to 32 registers; 115.4 mW),4,104359,,39118,,35.5,0.0,14.5,,0,cts_06_gate_width.rst
hold_01,finished layout (trial: scan order after the tree; stage hold margins; delay cells; 2105 hold cells),4,95174,,39118,,30.8,0.0,6.7,,0,hold_01_scan_order.rst
place_11,finished layout (trial: placer's late repairs only; 6533 repair cells),4,103004,,39118,,36.4,0.0,14.9,312 tracks over the reserve (free tracks),0,place_11_repair_buffers.rst
route_08,finished layout with RAM gates and ramgate_01/cts_06/hold_01 steps (port-register skew 27.1/17.8 ps),4,91474,,39118,,23.2,0.0,6.9,,0,power_01_release_1_1.rst
route_09,route_08 with the place_11 setting (107.7 mW; port-register skew 35.8 ps at the slow corner: setting taken back),4,90064,,39118,,32.3,0.0,7.3,881 tracks over the reserve (free tracks),0,place_11_repair_buffers.rst
handoff_03,hand-off views of release 1.0 rebuilt; p07_cpl_ready optimism traced to the full adders' CON to SN arcs,4,105039,,39118,,,,,,,handoff_03_full_adder_arc.rst
signoff_05,full sign-off of release commit f5aa375 (SIGNOFF OPEN: goals bench_table_access_rate and power_mw pending),4,91474,14726,39118,,26.2,0.0,3.5,within free tracks,0,signoff_05.rst
ci_05,CI from a clean clone of ce10eeb (36 steps; 24 min at 4 threads),4,91474,,39118,,23.2,0.0,6.9,within free tracks,0,ci_05.rst
signoff_05b,DRC draw of seed 2 on the signoff_05 GDS (pass),4,,,,,,,,,,signoff_05.rst
signoff_05r,release run (--release) on the signoff_05 build (SIGNOFF FAIL: goals only; 28 passed),4,91474,14726,39118,,26.2,0.0,3.5,,0,signoff_05.rst
signoff_05c,DRC draw of seed 3 on the signoff_05 GDS (pass),4,,,,,,,,,,signoff_05.rst
handoff_04,port timing of the views with inputs driven as the functional SDC (release 1.1; 2663 listed misses),4,91474,,39118,,,,,,,handoff_04_input_slew.rst
place_12,finished layout (trial: completion queue and side registers in 6 um strips at the west and east edges; port-register skew 37.5 ps at the slow corner),4,94028,,39118,,6.5,0.0,6.1,,0,place_12_completion_sides.rst
place_13,finished layout of the completion path split by side without regions (726 of 1456 queue cells in the other half); the layout of ramgate_02b,4,92150,,39118,,21.2,0.0,4.8,,0,place_12_completion_sides.rst
place_14,clock tree of the split completion path with the edge strips (global route overflowed by 934 tracks; stopped),4,,,39118,,18.6,0.0,10.0,934 tracks over the adjusted capacity,,place_12_completion_sides.rst
ramgate_02a,finished layout of release 1.1 with the way clock gates (2128 tree buffers),4,91273,,39118,,37.5,0.0,5.2,,0,ramgate_02_way_gates.rst
ramgate_02b,finished layout of the release 1.2 RTL (way gates and split completion path; 82.0 mW),4,92150,,39118,,21.2,0.0,4.8,,0,ramgate_02_way_gates.rst
signoff_06,make signoff --record on a clean clone of 844d8c2 (SIGNOFF FAIL: mutants stopped on a full disk and passed when rerun alone; open goal: access rate; 82.0 mW),4,92150,14810,39118,,21.0,0.0,4.4,,0,signoff_06.rst
ci_06,CI from a clean clone of 8c98bfb (38 steps; 1669 s of steps at 4 threads),4,92150,,39118,,21.2,0.0,4.8,within free tracks,0,ci_06.rst
cells_01,finished layout (trial: tree leaves aimed at 50 ps of clock slew; port-register skew 38.9 ps at the slow corner),4,91172,,39118,,15.3,0.0,4.5,,0,cells_01_tree_placement_skew.rst
cells_02a,finished layout (trial: placer repairs kept below 20% overflow; port-register skew 30.1 ps at the slow corner),4,91559,,39118,,24.4,0.0,6.5,,0,cells_01_tree_placement_skew.rst
cells_02b,finished layout (cells_02a with the port-skew step on the open database's extraction; 28.3 ps),4,91551,,39118,,24.4,0.0,6.5,,0,cells_01_tree_placement_skew.rst
cells_02c,finished layout (the port-skew step on a written DEF's extraction; 24.5 ps; sign-off electrical failed at p06_cpl_ready),4,91551,,39118,,21.8,0.0,6.5,,0,cells_01_tree_placement_skew.rst
cells_03,finished layout (cells_02c with every port's buffer or inverter kept; 24.3 ps),4,91558,,39118,,30.0,0.0,7.0,,0,cells_01_tree_placement_skew.rst
signoff_07,make signoff --record on a clean clone of 36c2aff (SIGNOFF OPEN: only the access rate goal open; 27 passed; 81.7 mW),4,91558,14802,39118,,38.9,0.0,5.1,,0,signoff_07.rst
ci_07,CI from a clean clone of 36c2aff (38 steps; 1567 s of steps at 4 threads),4,91558,,39118,,30.0,0.0,7.0,within free tracks,0,ci_07.rst
signoff_07r,signoff run --release on the build of signoff_07 (SIGNOFF FAIL: the access rate goal; 28 passed; record 17 of 17),4,91558,14802,39118,,38.9,0.0,5.1,,0,signoff_07.rst
eco_01,functional ECO of release 1.3 on release 1.2's routed database (80 cells from the patched netlist and 29 repair buffers added; none removed or moved),4,91667,,39118,,30.0,0.0,7.0,,0,eco_01.rst
signoff_08,make signoff --record side by side on a clean clone of e007217 (release 1.2: SIGNOFF OPEN; 27 passed; same figures; the ECO run stopped by the out-of-memory killer),4,91558,14802,39118,,38.9,0.0,5.1,,0,signoff_08.rst
signoff_08e,ECO configuration's sign-off run repeated alone on the build of signoff_08 (SIGNOFF OPEN: only the access rate goal open; 28 passed; 109 added; 270 nets rerouted),4,91667,14812,39118,,38.9,0.0,4.3,,0,signoff_08.rst
ci_08,CI from a clean clone of e007217 (38 steps; 1592 s at 4 threads; ECO left to make signoff),4,91558,,39118,,30.0,0.0,7.0,within free tracks,0,ci_08.rst
mutants_03,hand-written mutants of release 1.3's log logic through the patched bench's errors and logs tests (16 of 16 killed; comment-only mutant survives and fails the check),,,,,,,,,,,mutants_03_log_logic.rst
signoff_09,make signoff --record side by side on a clean clone of b97b8aa (release 1.3: both configurations SIGNOFF OPEN with only the access rate goal open; 27 and 28 passed; same figures as signoff_07 and signoff_08e; 4809 s),4,91667,14812,39118,,38.9,0.0,4.3,,0,signoff_09.rst
signoff_09r,signoff run --release of release 1.2's configuration on the build of signoff_09 (SIGNOFF FAIL: the access rate goal; 28 passed; record 17 of 17),4,91558,14802,39118,,38.9,0.0,5.1,,0,signoff_09.rst
signoff_09re,signoff run --release of the ECO configuration on the build of signoff_09 (SIGNOFF FAIL: the access rate goal; 29 passed; record 17 of 17),4,91667,14812,39118,,38.9,0.0,4.3,,0,signoff_09.rst
ci_09,CI from a clean clone of ee07a6b (40 steps incl. the log mutants; 1636 s at 4 threads; ECO layout left to make signoff),4,91558,,39118,,30.0,0.0,7.0,within free tracks,0,ci_09.rst
trackers_01,new layout run of release 1.4's RTL and SDC on the working build (tracker held until its clear-busy write; ACK_FLUSH drops queued snoops; RAM check derates; slew repair with scan_en free; hand-off hold bounds set again; 27 hand-written mutants killed),4,92974,14944,39118,,46.9,0.0,5.3,within free tracks,0,trackers_01.rst
ci_10,CI from a clean clone of dfd8a5d (release 1.4; 42 steps incl. macro-slack and the hand-written mutants; 1989 s at 4 threads beside signoff_10),4,92974,,39118,,46.9,0.0,5.3,within free tracks,0,ci_10.rst
signoff_10,make signoff --record on a clean clone of dfd8a5d (release 1.4: SIGNOFF OPEN with only the access rate goal open; 27 passed; every own check passed; 6407 s),4,92974,14944,39118,,44.5,0.0,4.9,within free tracks,0,signoff_10.rst
signoff_10b,DRC draw of seed 2 on the signoff_10 GDS (pass; 1231 s),4,,,,,,,,,,signoff_10.rst
signoff_10c,DRC draw of seed 3 on the signoff_10 GDS (pass; 1236 s),4,,,,,,,,,,signoff_10.rst
flush_01,new layout run of release 1.5's RTL on the working build (snp_valid gated from the ACK_FLUSH pulse to the drop; flush_window test fails on release 1.4's RTL; 32 hand-written mutants killed; p06_cpl_ready hand-off setup bounds),4,91918,14852,39118,,23.6,0.0,3.9,within free tracks,0,flush_01.rst
ci_11,CI from a clean clone of 6f26de1 (release 1.5; 42 steps; 1668 s at 4 threads beside signoff_11),4,91918,,39118,,23.6,0.0,3.9,within free tracks,0,ci_11.rst
signoff_11,make signoff --record on a clean clone of 6f26de1 (release 1.5: SIGNOFF OPEN with only the access rate goal open; 27 passed; every own check passed; 4773 s),4,91918,14852,39118,,14.6,0.0,6.1,within free tracks,0,signoff_11.rst
signoff_11b,DRC draw of seed 2 on the signoff_11 GDS (pass; 1534 s),4,,,,,,,,,,signoff_11.rst
signoff_11c,DRC draw of seed 3 on the signoff_11 GDS (pass; 1581 s),4,,,,,,,,,,signoff_11.rst
