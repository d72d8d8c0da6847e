run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,primaries,note
synth-01,synth,-57.6,-4517.7,,,,38034.5,31246,16,first synthesis of the full RTL; slack by ideal clocks and fan-out wires; SLVT 6.4%
synth-02,synth,,,,,,37445.0,28381,12,size trial
synth-03,synth,,,,,,37770.1,30435,14,size trial
place-01,place,0.0,0.0,-0.4,,,39451,42993,16,global and detailed placement with scan; 9710 taps; placement parasitics; SLVT 3.4%
eq-01,equivalence,,,,,,,,16,placed and synthesized netlists against the RTL: not equivalent when compared from power-up; equivalent after reset
ci-01,place,-139.7,-730.6,-7.2,,,39332,42875,16,landing checks on a clean copy: bench passes at 1.9988 pixels per cycle; equivalence and early check pass; 6 min 14 s through .ci/run
place-02,place,0.0,0.0,-4.1,,,39264,41338,16,same RTL as ci-01 with a late derate of 1.10 in synthesis; 29507 cells synthesized; worst setup path +69.8 ps; equivalence passes
ci-02,place,0.0,0.0,-4.1,,,39264,41338,16,landing checks through .ci/run on a clean copy with mutants added: all pass in 14 min 9 s on four cores
sta-01,route,48.5,0.0,9.8,,,,,16,sign-off timing of a routed layout of the first RTL in both modes; shift hold missed by 8.9 ps until the AXI4-Lite channels counted from the forwarded shift clock
route-01,finish,0.0,0.0,7.7,0,0,39405.5,45541,16,clean rebuild to GDS with the table copies 1 um apart; 0 router violations; worst setup path +52.4 ps at SS by the flow's extraction; 1 min 46 s
signoff-01,signoff,0.0,0.0,10.1,0,0,39405.5,45541,16,first whole sign-off on route-01: FAIL; setup +68.5 ps at SS; own items failed in structure; crossings; electrical (68 unbuffered ports) and drc (148 M4.S.2 at macro pins); 29 min on 8 cores
route-02,finish,0.0,0.0,9.8,0,0,39488.6,46178,16,port buffers after scan stitching (114 inputs and 68 outputs); 0 router violations; worst setup path +47.1 ps at SS by the flow's extraction
signoff-02,signoff,0.0,0.0,9.1,,,,,16,only structure; crossings; electrical; slack and clocks on route-02: every item passes; setup +59.8 ps at SS
signoff-03,signoff,0.0,0.0,9.1,0,0,39488.6,46178,16,whole sign-off on route-02 with --record: SIGNOFF OPEN; only drc rule M4.S.2 open (152 markers from the fakeram abstracts); 43 min on 8 cores
ir-01,ir,,,,,,,,16,bump-fed IR at 1.25 times the workload (75.7 mW): nominal VDD 1.88% and VSS 1.29%; swapped VDD 1.62% and VSS 1.60%; limit 3%
signoff-04,drc,,,,,,,,16,only drc with --seed 2 on route-02 (another draw of 159 of 792 windows): only rule M4.S.2 fails with 140 markers; every one at a macro pin edge; 14 min
signoff-05,signoff,0.0,0.0,9.1,0,0,39488.6,46178,16,whole sign-off with the SRAM cells empty in the GDS and the outline frozen: SIGNOFF PASS; setup +59.8 ps at SS; hold +9.1 ps; own checks pass; 48 min on 8 cores
bench-02,bench,,,,,,,,16,three cases added to existing runs (window write cut by s_axil_aresetn; window access in a BIST cut by rst_n; W1C race on its clearing edge): 12 runs pass in 4.08 s of Verilator (best of five); workload 1.9988 pixels per cycle; mutants 28/30 and 19/20; lines 100% and branches 99.7%
bist-01,bist,,,,,,,,16,BIST on all twelve macros of the final netlist: DONE and PASS with no FAIL bit; each OR-write model fails exactly its own macros (0x003; 0x004; 0xff8)
views-01,views,,,,,,,,16,hand-off views against the routed block: abstract passes; timing models miss 108 of 676 items at each corner (forwarded clock port on the AXI4-Lite registers' leaf net)
eco-01,eco,0.0,0.0,20.5,0,0,,,16,hold margin of 25 ps in the clock-tree; global-route and ECO repairs; forwarded clock port on a twin of its leaf buffer; ECO adds 171 buffers and reroutes 406 nets; sign-off slack check: setup +69.9 ps; hold +20.5 ps at FF
signoff-06,signoff,0.0,0.0,20.5,0,0,39763.9,49910,16,whole sign-off of the eco-01 layout with --record (lock not compared outside the project folder): SIGNOFF PASS; setup +69.9 ps at SS; hold +20.5 ps at FF; 171 ECO buffers; own checks and the views check pass; 29 min on 8 cores
ir-02,ir,,,,,,,,16,bump-fed IR of the release layout at 1.25 times the workload (75.8 mW): nominal VDD 1.88% and VSS 1.29%; swapped VDD 1.62% and VSS 1.61%; limit 3%
release-01,signoff,0.0,0.0,20.5,0,0,39763.9,49910,16,clean clone of 716ca43 with an empty build: make to the ECO stage; views; own checks and the whole sign-off: SIGNOFF PASS in 31 min 45 s; then signoff --release: SIGNOFF PASS in 31 min 50 s; figures equal signoff-06
rounding-01,model,,,,,,,,16,primary shares on flat patches from the model: the four error parts miss the residual for 160 of 511 values; rounding moves a chosen primary's share by up to 0.43 points; the 7-bit clamp by up to 9.3 points
r11-eco-01,eco,0.0,0.0,20.6,0,0,39767.8,49941,16,release 1.1 functional ECO on release 1.0's final database: 27 gates and 2 flops from the cones plus 2 repair buffers; 0 released cells moved; 90 nets rerouted; whole sign-off of corbina_ht_r11 with --record: SIGNOFF PASS; setup +69.9 ps at SS; hold +20.6 ps at FF; new sweeps fail on release 1.0 and pass on release 1.1
release-02,signoff,0.0,0.0,20.6,0,0,39767.8,49941,16,clean clone of 8070d46 with an empty build: make of release 1.0 and the release 1.1 ECO with own checks and both whole sign-offs: SIGNOFF PASS for both in 79 min; then signoff --release of corbina_ht_r11: SIGNOFF PASS in 37 min; figures equal signoff-06 and r11-eco-01
g900-place-01,place,-59.4,-462.5,0.3,,,39311,41738,16,900 MHz grade: release 1.1's RTL synthesized at 1111 ps (29976 cells; SLVT 9.2%) and placed with release 1.1's pins; worst paths in the error loop from an undersized loop register; 62 endpoints of release 1.1 under 139 ps so no reliance on skew
g900-route-01,eco,0.0,0.0,25.1,0,0,39820.8,50358,16,900 MHz grade through release 1.0's tree; routing; finish and ECO scripts: repair at the tree took -84.7 ps to +34.8 ps by sizing and threshold swaps; 7615 hold buffers (5206 chains on scan inputs); flow timing +34.6 ps setup and +25.1 ps hold
g900-signoff-01,signoff,0.0,0.0,22.9,0,0,39820.8,50358,16,whole sign-off of corbina_ht_900: every check passes but record (no rows yet); setup +48.3 ps at SS; hold +22.9 ps at FF; 68.23 mW; frozen pins; pin order and outline kept; own checks pass; bump-fed IR 2.11% at 1.25 times
release-03,signoff,0.0,0.0,22.9,0,0,39820.8,50358,16,clean clone of 0423ba3 with an empty build: make of release 1.0; the release 1.1 ECO and the 900 MHz grade with own checks and three whole sign-offs: SIGNOFF PASS for all three in 2 h 13 min; DEFs equal the working build's; then signoff --release of corbina_ht_900: SIGNOFF PASS in 39 min
ci-03,place,,,,,,,,16,landing checks with coverage and the 900 MHz grade's early check on its synthesized netlist through .ci/run on clean clones: 23 min 17 s beside a whole sign-off; 21 min 18 s alone; 15 min 12 s alone with the two sign-off runs side by side; all pass
spares-place-01,eco,34.6,0.0,25.1,0,0,,550,16,placement ECO of 50 spare groups (500 RVT spares and 50 tie cells) on a 27 um grid over release 1.2's final grade layout: worst reach 29.92 um; 0 released cells moved; tie nets on M2 to M4; 0 router violations; reach check fails without group 31; flow timing
metal-eco-01,eco,34.6,0.0,25.1,0,0,,0,16,first metal revision: RTL comparison finds s_axil_rdata; bits 8 and 12 become old OR (_10517_ AND net1491) on five spares; 11 nets rerouted on M2 to M4 with 43103 nets held; masks V4 to Pad unchanged; first BIST run failed on the base bench's ID; a first cone comparison by structure and one solver run timed out; flow timing
spares-signoff-01,signoff,0.0,0.0,22.9,0,0,39866.0,50908,16,whole sign-off of corbina_ht_900_spares with --record: SIGNOFF PASS; frozen netlist (spare_* only); placement; clock tree; pins; 550 cells added; 0 moved; own checks pass; bump-fed IR 2.11% at 1.25 times; a first run without --record stopped
metal-signoff-01,signoff,0.0,0.0,22.9,0,0,39866.0,50908,16,whole sign-off of corbina_ht_900_metal with --record: SIGNOFF PASS; base layers; clock tree; V4 to V9; M5 to M9 and Pad unchanged; 11 nets rerouted; 0 cells added; ID 0x4854_1110; own checks pass
ci-04,ci,,,,,,,,16,landing checks with the metal revision's ID bench through .ci/run on a clean clone of 788c048 with an empty HOME: pass in 13 min 53 s
release-04,signoff,0.0,0.0,22.9,0,0,39866.0,50908,16,clean clone of 65c2d17 (7afd35c pulled before first use of the changed script) with an empty build: make -j 2 SIGNOFF_JOBS=7 of all five layouts with own checks and five whole sign-offs: SIGNOFF PASS for all five in 2 h 2 min; DEFs equal the working build's; signoff --release of corbina_ht_900_metal: SIGNOFF PASS in 42 min
r11-power-01,power,,,,,,,,16,sign-off's power check alone on release 1.1's final layout at TT on the workload: 60.668 mW; macros 48.116 (27.616 from the views and 20.5 added); logic 12.552; the views charge 1.345 pJ on every clock edge of every macro (25.824 mW for twelve); hold-repair cells 0.26 mW; six damaged inputs each fail the breakdown; 9 min 28 s on 4 cores
hold-levers-01,eco,0.0,0.0,25.0,0,0,,,16,hold-repair levers of the recovered 800 MHz layout from one placement through the ECO stage: default levers 8128 hold cells; chains reordered after the tree 4097; delay cells in hold repair 6567; both 3534 (chosen; limit 3825); leaf changes 4419 to 806; chain wire 13.3 to 29.4 mm; flow timing setup +60.4 ps and hold +25.0 ps; 43.45 to 43.30 mW at TT with spares; chain check fails on the placement's table
power-levers-01,eco,0.0,0.0,25.0,0,0,,46059,16,clock-network and datapath levers of the recovered 800 MHz layout from one placement through the ECO stage and spares: leaves of up to 30 sinks within 50 um 720 to 540 tree buffers and 43.298 to 42.946 mW at TT (logic 12.227 to 11.877; kept); BUFx5 and BUFx6f in the tree 43.053 mW; both 42.964 mW; leaves of 40 and power recovery after routing leave hold under the margin (recovery changed 382 cells); kept layout 3373 hold cells; flow setup +55.4 ps and hold +25.0 ps; sign-off slack +74.0 ps setup and +22.1 ps hold
r14-route-01,eco,0.0,0.0,25.0,0,0,5737.0,46059,16,recovered 800 MHz layout from the committed scripts at 0a32bd4: 540 tree buffers; chains reordered; ECO stage 146 cells added and 298 nets rerouted; flow setup +55.4 ps and hold +25.0 ps; 3373 hold-repair cells; 47 spare groups of 517 cells with worst reach 29.862 um; own checks pass; final DEF equals the cluster trial of power-levers-01
r14-signoff-01,signoff,0.0,0.0,22.1,0,0,5737.0,46059,16,whole sign-off of corbina_ht_r14 with --record at fb68bbc: SIGNOFF PASS; 42.946 mW at TT (release 1.1 60.668); logic 11.877 mW; setup +74.0 ps; hold +22.1 ps at FF; goals met; bump-fed IR 1.23%/1.18% nominal and 1.39%/1.18% swapped
release-05,signoff,0.0,0.0,22.1,0,0,5737.0,46059,16,clean clone of fb68bbc (2ae1ce9 with the recorded figures pulled before the recovered layout's sign-off) with an empty build: make -j 2 SIGNOFF_JOBS=7 of all six layouts with own checks and six whole sign-offs: SIGNOFF PASS for all six in 2 h 30 min; DEFs of releases 1.0 to 1.3 equal release-04's; signoff --release of corbina_ht_r14: SIGNOFF PASS in 50 min
ci-05,ci,,,,,,,,16,landing checks with release 1.1's testbench on the RTL with the memory clock gates through .ci/run on a clean clone of 3d6885a with no HOME: pass in 16 min 47 s
d4096-synth-01,synth,-173.4,-102828.7,,,,27689.4,28940,16,first synthesis of the 4096-column derivative (release 1.4's RTL with the column patch at 4096 columns): 7722 flops 62 clock gates 9 macros; SLVT 6.0%; slack by ideal clocks before repair
d4096-place-01,place,0.0,0.0,1.8,,,28908.0,38265,16,derivative floorplan and placement: first floorplan run stopped with the north pins 8 nm past the edge (rounding after scaling); second run placed 186 pins in release 1.1's order; outline 279.18 x 199.26 um frozen; 55.37% placed; bank 1's longest path +221.9 ps over 301 um
d4096-route-01,eco,0.0,0.0,24.9,3,0,5591.9,42440,16,derivative layout from the committed scripts: 541 tree buffers; ECO stage 120 cells added and 242 nets rerouted; flow setup +32.8 ps and hold +24.9 ps; 2840 hold-repair cells; 40 spare groups of 440 cells with worst reach 29.781 um; global route ended with 3 edges over by one track; own checks pass except the views check (0.016 to 0.065 ps on s_axil_bready setup)
d4096-eq-01,equivalence,,,,,,,,16,column patch at 6144 columns equal to release 1.4's RTL (both proved equal to one netlist) in 32 s; seen to fail undecided on a wrong tile group and not equivalent on a wrong part number; elaboration stops at 2048 columns
d4096-bench-01,bench,,,,,,,,16,patched bench: 25 of 25 runs (12 at 4096 columns on the derivative's RTL; 12 at 6144 on release 1.4's RTL; the D1 page failing on a late tile prefetch) in 17 s; sign-off design and bench pass; 1.9988 pixels per cycle
d4096-signoff-01,signoff,0.0,0.0,22.5,0,0,5591.9,42440,16,whole sign-off of corbina_ht_4096 with --record at 859a7c2: SIGNOFF PASS in 41 min 49 s; 42.43 mW at TT (release 1.4 42.95); setup +47.4 ps; hold +22.5 ps at FF; sign-off IR 0.99%; goals met
ci-06,ci,,,,,,,,16,landing checks with the derivative's patch check (both column patches; design and bench at 4096 columns; elaboration; bench at both counts; early check) through .ci/run on a clean clone of 8fd3740 with no HOME beside two sign-offs: pass in 21 min 44 s; again on edd69f3 in 20 min 30 s
release-06,signoff,0.0,0.0,22.5,0,0,5591.9,42440,16,clean clone of 1d42d82 (8fd3740 and 44a544e pulled while it ran) with an empty build: make -j 2 SIGNOFF_JOBS=7 built all seven layouts and signed off five in 2 h 43 min then stopped at the derivative's views check miss; make -k signoff-r14 and signoff-metal and the derivative's IR and checks finished the rest: SIGNOFF PASS at all seven levels; DEFs of releases 1.0 to 1.4 equal release-05's; derivative's DEF equals the working build's; signoff --release of corbina_ht_4096: SIGNOFF PASS
gate-fault-01,netlist,,,,,,,,16,read of releases 1.4 and 1.5: the tile gate's SE on a TIELOx1 of its own in both final netlists (a shared constant 0 in synthesis); gate mapped and kept; no effect in func BIST and capture; in shift the tile macro is clocked only when its chip enable is 1
d4096-views-01,views,,,,,,,,16,derivative's views check miss traced to the check's block timing (other inputs at 0 ps slew where the models hold them at their slew limits); fixed in the check; 0 misses on all seven levels at SS TT FF with the 0.01 ps tolerance; a model moved by 0.1 ps fails
r16-eq-01,equivalence,,,,,,,,16,release 1.6's RTL at its defaults equal to release 1.5's at 6144 columns (34 s) and 4096 columns (32 s) with scan_en and scan_mode held at 0 and unknowns don't care; a default GRADE of 1 fails at s_axil_rdata[8]
r16-metal-01,route,0.0,0.0,25.0,0,0,5737.0,46059,16,release 1.4's revision: tile gate SE joined to scan_en_buf_0_0_y; REVISION bit from 5 spares (AND of four nets); 14 nets rerouted on M2 to M4 with 0 violations; held masks unchanged; flow timing equal to release 1.4's
r16-metal-01,route,0.0,0.0,24.9,0,0,5591.9,42440,16,derivative's revision: tile gate SE joined to scan_en_buf_0_73_y; REVISION bit from 3 spares; 9 nets rerouted on M2 to M4 with 0 violations; held masks unchanged; flow timing equal to the derivative's; release 1.3's change list rebuilt byte for byte
r16-checks-01,checks,,,,,,,,16,test-enable trace; lint; macro-clock simulation on all nine levels: pass on releases 1.0 to 1.3 and both revisions; fail on releases 1.4 and 1.5 at exactly the tile gate; each with its bad inputs failing
r16-signoff-01,signoff,0.0,0.0,21.9,0,0,5737.0,46059,16,whole sign-off of corbina_ht_r14_metal with --record at 78e5c82: SIGNOFF PASS in 1 h 16 min beside two sign-offs; setup +74.0 ps; hold +21.9 ps at FF; 42.95 mW; logic 11.88 mW; 14 nets rerouted; goals met
r16-signoff-01,signoff,0.0,0.0,22.5,0,0,5591.9,42440,16,whole sign-off of corbina_ht_4096_metal with --record in the clean rebuild at 368877f: SIGNOFF PASS in 34 min 45 s; setup +47.4 ps; hold +22.5 ps at FF; 42.43 mW; 9 nets rerouted; goals met
ci-07,ci,,,,,,,,16,landing checks with release 1.6's patch check (design and bench of both revisions) and the lint of the revised RTL through .ci/run on a clean clone of 368877f with no HOME beside three sign-offs: pass in 21 min 40 s
release-07,signoff,0.0,0.0,21.9,0,0,,,16,clean clone of 78e5c82 (368877f and bde0882 pulled) with an empty build: all nine layouts built; final DEFs of releases 1.0 to 1.5 equal release-06's and the revisions' equal the working build's; SIGNOFF PASS for corbina_ht_4096 and corbina_ht_4096_metal; --release SIGNOFF PASS for both revisions; own checks of every level run (test-enable checks failing on 1.4 and 1.5 as listed); sign-offs of the six older levels stopped for time
metal-power-01,signoff,,,,,,,,16,power run alone on the 900 MHz metal revision: 68.23 mW; macros 53.98 mW; logic 14.25 mW (release 1.7's logic goal 14.2 mW); by role and unit
r14-hold-trace-01,analysis,,,,,,,,16,release 1.4's hold chains traced: one-leaf scan hops miss the 25 ps margin by clock-to-output against SI hold (20.5 ps median without the chain); memory-input chains move to the macro pin with the delay cells and need no fix
d4096m-synth-02,synth,,,,,,,,16,derivative revision's synthesis reference 30787 against 28940 cells: both reproduced byte for byte; the difference is synthesis variation in the error loops (seeds give 28629 to 30256 on release 1.5's RTL); area within 0.5%
r17-route-01,route,0.0,0.0,20.1,0,0,,45469,16,"release 1.7's 900 MHz layout: levers judged at the tree stage and by power (delay cells, reorder and larger leaves kept; one-leaf scan hops repaired to 20 ps); flow setup +42.4 ps; hold +20.1 ps; 2393 hold cells; 48 spare groups; worst reach 29.916 um"
ci-08,ci,,,,,,,,16,"landing checks with release 1.7's bench (GRADE 1, REVISION 2 at 1.111 ns) and lint through .ci/run on a clean clone of 2c970eb with no HOME beside a sign-off and the rebuild's checks: pass in 23 min 22 s"
r17-signoff-01,signoff,0.0,0.0,19.1,0,0,,45469,16,whole sign-off of corbina_ht_900_r17 with --record on the working build: SIGNOFF PASS in 35 min 29 s at ten cores; setup +53.0 ps; hold +19.1 ps at FF; 48.67 mW; logic 13.86 mW; 2393 hold cells; IR 1.45/1.32% nominal and 1.57/1.33% swapped; own checks pass
signoff-memory-01,signoff,,,,,,,,16,memory and time of whole sign-offs: 11 to 19 GiB each at three to seven cores (22 GiB under the release bars); 35 to 65 min at six to ten cores; a fourth run beside three was killed for memory; make signoff set to -j 2 at seven cores
release-08,signoff,0.0,0.0,19.1,0,0,,,16,clean clone of 145a65b (later commits pulled as recorded) with an empty build: all ten layouts built; older final DEFs equal release-07's; corbina_ht_900_r17 equal to the working build's; SIGNOFF PASS at all ten levels (corbina_ht_900_r17 under --release); own checks pass except the listed tile-gate failures of releases 1.4 and 1.5; the last three levels finished in the next session on the same build folder
compact-place-01,place,47.3,0.0,,0,,,,16,compact outline 299.70 x 213.84 um from channels sized by pins and memory inputs; five outlines placed from the first synthesis and routed globally without a tree: facing -23.3 ps; east +41.3/+35.7/-75.4 ps (lane 1's loop down the first channel); top +47.3 ps placed and +52.8 ps on global routes; no overflow in any; release 1.4 +35.6 ps
compact-route-01,eco,39.6,0.0,20.4,0,0,,43463,16,compact layout at 152ad56 and ae4034f (heavier M8 and M9): first layout 43.24 mW over the 42.95 mW goal; levers judged by sign-off's power: own leaves 43.70; recovery 43.17; best of four draws 43.12; top arrangement with draws and recovery 42.91 mW (adopted); 649 tree buffers; 46 spare groups with worst reach 29.916 um; final DEF 1f21a1c0542d
compact-signoff-01,signoff,0.0,0.0,19.5,0,0,,43463,16,whole sign-off of corbina_ht_compact with --record: first layout (152ad56) SIGNOFF PASS but bump-fed IR 2.33% over the slice's 2.0% at the west table copy; M8/M9 1.5 um every 5 um at ae4034f: SIGNOFF PASS in 37 min; setup +53.5 ps; hold +19.5 ps at FF; 42.85 mW; logic 11.81 mW; IR 1.39%/0.78% nominal and 0.79%/1.17% swapped; 1939 hold cells; own checks pass
release-09,signoff,0.0,0.0,19.5,0,0,,,16,clean clone of 152ad56 (8571481 and 895e973 pulled as recorded) with an empty build: all eleven layouts built in 39 min; ten older final DEFs equal release-08's; compact equal to the working build's; sign-offs two at a time on disjoint lists; SIGNOFF PASS with own checks for corbina_ht_r14_metal; corbina_ht_compact (--release: record 20 of 20; goals 7 of 7); corbina_ht_900_r17; corbina_ht_4096_metal; corbina_ht_900; corbina_ht_900_spares; corbina_ht_900_metal; corbina_ht_r14 (its listed tile-gate failures aside) within the session; corbina_ht; corbina_ht_r11 and corbina_ht_4096 continuing on its build folder
ci-09,ci,,,,,,,,16,landing checks with the compact level (bench with GRADE 0 and REVISION 2; lint; synthesis floorplan and global placement with the placement checks; compact floorplan rules and their doctored inputs; early sign-off) through .ci/run on a clean clone of e5dc5d7 with no HOME beside two rebuild sign-offs: pass in 20 min 38 s
reset-eco-01,eco,32.8,0.0,20.1,0,0,,,16,reset change by ECO on the four hand-off layouts (worst of the four at the stage): reset_ports and window_reset fail on release 1.6's RTL and pass on release 1.9's at both column counts; first ECO missed five window strobes (sign-off equiv) and the cone script now proves changed supports with ABC; the revisions' new cells and fill were on no supply net; one repair buffer of corbina_ht_r14_metal was out of spare reach; final 33 to 37 cells added and 81 to 85 nets rerouted; no cell moved or resized
ci-10,ci,,,,,,,,16,landing checks with release 1.9's reset bench and lint through .ci/run on clean clones with no HOME: 687b83b failed at the compact placement's early check (reset gates' false path on release 1.8's placement); f798121 passed in 32 min 56 s beside two sign-offs; 332edd2 passed in 29 min 51 s beside one
r19-signoff-01,signoff,47.4,0.0,19.1,0,0,,,16,whole sign-off with --record and own checks of the four hand-off levels with the reset ECO (worst of the four): SIGNOFF PASS for corbina_ht_compact (+53.5 ps; 42.86 mW) and corbina_ht_900_r17 (+53.0 ps at 1.111 ns; 48.68 mW) at 28bf7f8; corbina_ht_4096_metal (+47.4 ps; 42.44 mW) at 88624ef; corbina_ht_r14_metal (+73.9 ps; 42.96 mW) at 63b2be0 after its 88624ef layout failed own spare reach; own checks pass on all four; same mutant survivors as before
powerup-eco-01,eco,32.8,0.0,20.1,0,0,,,16,"power-up change by ECO on the four release 1.9 layouts (worst of the four at the stage): axil_powerup fails on release 1.9's RTL from the deposited start for all 21 release orders and passes on release 1.10's at both column counts; random starts fail 17 of 1500 (four-state) and 74 of 5000 (Verilator) on 1.9 and none on 1.10; a multicycle from axil_reset (-267.0 to +983.1 ps) left the models 48 ps short, so a proved false path and a views-only disabled arc; first ECO left release 1.9's five gates floating and they are now removed; 5 cells added and 5 removed, 11 to 14 nets rerouted, stage timing unchanged"
ci-11,ci,,,,,,,,16,"landing checks with release 1.10's power-up bench, axil_reset proof and lint through .ci/run on a clean clone of 621c635 with no HOME beside one sign-off: pass in 29 min 18 s; 84 power-up runs and 8 reset-bench runs as expected"
r110-signoff-01,signoff,47.4,0.0,19.1,0,0,,,16,"whole sign-off with --record and own checks of the four hand-off levels with the power-up ECO (worst of the four): SIGNOFF PASS for corbina_ht_r14_metal (+73.9 ps; 42.96 mW), corbina_ht_compact (+53.5 ps; 42.86 mW) and corbina_ht_900_r17 (+53.0 ps at 1.111 ns; 48.68 mW) at 6a0c8c6, and corbina_ht_4096_metal (+47.4 ps; 42.44 mW) at 621c635; every figure equal to release 1.9's; exceptions 10 with 55 endpoints; own checks pass on all four; same mutant survivors"
