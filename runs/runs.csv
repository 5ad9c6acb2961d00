run,level,commit_or_state,stage_reached,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,cells,note
slice-01,stager_slice,29c4902 with a stand-in slice RTL,place,-16.0,-16.0,4.3,,,6276,38862,flow through placement on a stand-in; array pins spilled east of the SRAM block
slice-02,stager_slice,aa8aa59 with the first slice RTL,place,62.6,0.0,4.3,,,5792,32692,first synthesis 28000 cells 10071 um2 with SRAMs; SLVT 0.6%; equivalent to RTL
slice-03,stager_slice,aa8aa59 with the first slice RTL,place,62.6,0.0,4.3,,,5792,32692,early sign-off failed sdc on port budgets per mode; fixed; PARTIAL
slice-04,stager_slice,aa8aa59 with the arbiter change in the slice RTL,place,47.3,0.0,5.8,,,5809,32847,control and scan pins at the north centre; scan budget 5 ns in shift; ci-slice passes
slice-05,stager_slice,aa8aa59 with the stager_params package,place (trial global route),1.5,0.0,5.6,0,,5809,32847,slack with global-route parasitics; worst path read_valid to SRAM wd_in through the arbiter's write select
slice-06,stager_slice,aa8aa59 with the stager_params package,place (trial global route),-7.1,-7.1,4.2,0,,5792,32707,pins on M5 tracks; clean make ci-slice passes in 4 min 47 s; placement estimate +48.1 ps
stager-01,stager,446fb58 with working-copy RTL and a stand-in slice,place,9.1,0.0,-2.9,,,6361,50833,regions dropped before repair and legalization; kept as fences they moved cells up to 278 um and left -415.8 ps
stager-02,stager,446fb58 with working-copy RTL and a stand-in slice,place,18.7,0.0,-4.2,,,6364,51554,early sign-off failed exceptions and constrained and sdc on scan ports and shift-mode budgets; fixed; PARTIAL on netlist and DEF
stager-03,stager,446fb58 with working-copy RTL and a stand-in slice,place (trial global route),-91.2,-18835.8,-4.3,0,,6218,50132,trial global route went from -303.9 to -91.2 ps with routability-driven placement and free commit and issue_enable registers; placement estimate +68.8 ps
stager-04,stager,446fb58 with working-copy RTL and the slice's own views,place (trial global route),-130.4,-54965.3,-4.4,0,,6275,48575,outline 1115.0 x 185.0 um from the routed slice; placement estimate +49.0 ps; scan_out two cycles in func; early PARTIAL
slice-07,stager_slice,e4c8707 with the slice's clock tree and route steps (working copy),route (extracted),78.6,0.0,2.7,0,0,6593,38819,first routed slice; bank gates beside their SRAM clock pins; SRAM pins off the tree while it is built; router clean in 81 s
slice-08,stager_slice,e4c8707 with the slice's clock tree and route steps (working copy),route (histograms),78.6,0.0,2.7,0,0,6593,38819,ECO counts: 8 endpoints under 10 ps of hold at FF and 190 data nets over 100 ps at SS; keep a hold margin of 5 ps and a transition target of 120 ps
slice-signoff-1,stager_slice,layout of slice-07,signoff,92.4,0.0,2.1,,0,6484,38819,SIGNOFF FAIL: scan_en tree 294 pins over 150 ps; rd_valid and wr_valid without buffer; rd_pass unread; IR 1.81%; gatesim assertion in the top's descriptor queue
slice-09,stager_slice,e4c8707 with scan enable repair and port buffers and M5 straps at 2.7 um (working copy),route (extracted),128.4,0.0,2.7,0,0,6494,37728,scan_en tree repaired with its case analysis lifted; 274 data nets over 100 ps and 8 endpoints under 10 ps of hold for the ECO
slice-signoff-2,stager_slice,layout of slice-09,signoff,136.6,0.0,1.8,,0,6385,37728,SIGNOFF PASS; IR 0.82%; clock slew 30.4 ps at TT; port register skew 17.1 ps; figures recorded in runs/signoff.csv
stager-05,stager,05e0fa0 with issue_enable registered in the sequencer and the slice's own views,place (trial global route),-100.3,-19303.2,-4.1,0,,6226,48205,pick loop on global routes: wire 200 to 260 ps of the failing paths against 15 to 40 ps for the distance; sequencer at the west end of a 355 um centre
stager-06,stager,05e0fa0 with working-copy RTL,place (trial global route),-1035.1,-1960096.9,4.8,3329,,,51929,scan swap and stitch added; a 17.4 um hub region for sequencer and credit overflowed the centre (331%) and was dropped; scan flops alone -153.0 and -187.3 ps on two runs
stager-07,stager,05e0fa0 with working-copy RTL,place (trial global route),-117.1,-61656.7,19.0,13,,6796,49265,centre region over the whole strip height: 320.7 um long; trial route -117.1 against -153.0 and -187.3 ps; columns of slices 3 and 4 placed by timing
stager-08,stager,05e0fa0 with working-copy RTL,global route,-69.3,-10109.6,9.6,3,,7660,57243,trunk of BUFx16f to one tap a slice column; shallow tap trees balanced by measured latency; slice pins a trunk stage ahead; 2736 and 939 hold buffers; clock nets without wide rules
stager-09,stager,05e0fa0 with working-copy RTL,route (extracted),-37.4,-769.8,10.6,,4950,7660,57243,detailed routing does not close: shorts and end-of-line faults on M2 M4 M6 at the centre and 130 ring data pins walled in; ECO not run
stager-signoff-1,stager,layout of stager-09,signoff (timing and layout groups),-25.3,-244.9,-52.5,,5989,7583,57243,whole run stopped by the memory limit; FAIL routing (5989 violations and 1 open) parasitics slack (setup func SS; hold shift at the slices' scan inputs) electrical; structure and crossings pass after the constraint and allow fixes
stager-10,stager,5397873 (working copy at its run),route (extracted),-2.5,-19.3,-13.4,0,297,7724,59387,issue control in a 48.4 um gap between slices 3 and 4; placement +46.3 ps and no overflow; central clock tap balanced on placement estimates; routed port registers 45 to 73 ps early at SS
stager-11,stager,5397873 with slices on the M6 pitch and the routed-layout step (working copy),route (extracted),29.9,0.0,13.8,0,331,7813,60687,clock centred by taking three pads off the central tap; 14683 SLVT cells back to LVT (9.8% SLVT); 6708 hold buffers; 331 router violations in the lowest rows of the gap
stager-12,stager,5397873 with region fill and placement density 0.5 and hold buffers from the kit (working copy),global route,39.9,0.0,10.1,0,,,,the gap's lower rows reach the block only through the result bands (3000 upright tracks; 1392 and 2948 nets leave the lower and middle rows); 0.5% of the die over capacity; stopped in detailed routing
stager-13,stager,5397873 with a 40 um strip and no gap (working copy),route,,,,0,856,,,strip 39.1 um tall and plain 10.4 um channels; outline 5.61:1; global route 0.2% over capacity; 190 of the faults at the slices' pins and the rest beside a column of power-grid via stacks
stager-14,stager,as stager-13 with two-cut via stacks from the rails to M7 (working copy),route,,,,0,414,,,narrower via stacks halve the router's faults; the slice pins' faults remain; the slice's abstract draws each pin edge as one obstruction
stager-15,stager,as stager-14 with the slice's pin edges redrawn (working copy),route (extracted),40.6,0.0,11.6,0,35,,51681,detailed routing closed; 35 off-grid header pins in the routed-layout step's route; sign-off of timing: setup and hold met in both modes; 15 slew pins over 150 ps
stager-16,stager,as stager-15 with header pins on the M5 tracks (working copy),route (extracted),44.1,0.0,11.3,0,1324,,,region fill 0.55 crowded the centre; 264 violations after detailed routing and 1324 after the routed-layout step
stager-17,stager,as stager-16 with region fill and placement density 0.45 (working copy),route (extracted),34.0,0.0,10.3,0,0,,53995,detailed routing clean; the routed-layout step routes every net again when its own route leaves faults (159 to 0); one slew pin at 152.1 ps in the flow's report
stager-18,stager,2e5001b with up to eight reroute seeds in the routed-layout step (working copy),route (extracted),30.6,0.0,8.7,0,0,,54113,slew margin 35%; two pads off the central tap; 13244 SLVT cells to LVT; seed 7 of the full reroute closed the route
slice-signoff-3,stager_slice,layout of slice-09 with the four-run slice bench,signoff,136.6,0.0,1.8,,0,6385,37728,SIGNOFF PASS in 87 minutes; coverage 100% of lines and branches; gatesim of four runs; survivor 13 in the skid queue's reset count
project-1,both,layout of stager-18 and slice-09,project checks,30.6,,2.7,,,,,flat timing between registers PASS; clock arrival across levels FAIL (slices 73 to 100 ps later than the top's registers; global skew 112.6 to 171.0 ps against 100); SLVT and floorplan PASS; scan shift of both levels PASS
stager-signoff-2,stager,layout of stager-18,signoff (groups),38.2,0.0,10.8,,,,54113,whole run stopped by the memory limit after size structure design equiv passed; in groups: crossings placement grid macros corners pass; slack passes in both modes at every corner; 22 slew pins over 150 ps at SS; RTL check fails on the scoreboard's register names and runs again with it listed as retimed
stager-signoff-2 (later groups),stager,layout of stager-18,signoff (groups),,,,,,,,LVS bench gatesim power pass; IR drop 9.16% VDD and 6.05% VSS against 1.5%; the SS audit of clocks sdc exceptions constrained did not end within 60 minutes; routing DRC and the RTL check not reported
stager-19,stager,1fe1671,route (ECO step),40.4,0.0,10.9,0 (0.2% of the die above 100% at its tightest gcells),0,7513,57589,grid sized by drop analysis (floorplan VDD 6.9 mV with the slices power); taps balanced to the slices registers; slew repair lifts the scan nets case analysis; slice pin ends redrawn
project-2,both,layout of stager-19 and slice-09,project checks,21.6,,2.7,,,,,"flat timing PASS (register paths setup +40.4 SS); clock arrival across levels PASS (slices registers 6.9 ps after the tops at SS, global skew 84.9 ps); SLVT top 7.8% all 2.6%; floorplan PASS; scan shift of the top PASS"
stager-signoff-3,stager,layout of stager-19 (1fe1671),signoff (groups),30.4,0.0,10.6,,53,7513,57589,"pass: size design structure equiv rtl crossings placement grid macros routing parasitics slack corners electrical power ir (0.99% VDD 0.89% VSS) lvs bench gatesim; drc fails on M4.S.2 (48, tool: SRAM black boxes inside the slice GDS) and V0.M1.AUX.3 (5); SS audit did not end in 180 minutes (tool)"
slice-drc-seed2,stager_slice,layout of slice-09,signoff drc (second draw of windows),,,,,0,,,PASS; 45 of 224 windows; SRAMs taken as their LEF pins
slice-10,stager_slice,4868929,final,128.4,0.0,2.7,,0,6385,,34 supply vias beside SRAM signal pins removed after routing; netlist abstract and timing views unchanged
stager-20,stager,0ce4482,final,36.7,0.0,10.2,,0,,,signal routing from M2 (no M1 wire); 0 violations after the ECO step
project-3,both,layout of stager-20 and slice-10 (0ce4482),project checks,23.5,,2.7,,,,,"flat timing PASS (register paths setup +39.6 SS); clock arrival across levels PASS (slices registers 2.7 ps after the tops at SS, global skew 80.8 ps); SLVT top 8.0% all 2.6%; floorplan PASS; SRAM supply vias PASS with the signal pin clearance; scan shift of both levels PASS"
slice-signoff-4,stager_slice,layout of slice-10 (4868929),signoff (whole),136.6,0.0,1.8,,0,6385,37728,SIGNOFF FAIL on lock only (locked limits had gained die area goals); every other check passed in 49 minutes
slice-signoff-5,stager_slice,0e34619 (clean clone),signoff (whole),136.6,0.0,1.8,,0,6385,37728,SIGNOFF PASS (28 passed) in 35 minutes at 8 cores; 43.12 mW; IR drop 0.807/0.815%; mutants 29 of 30 and 18 of 20 killed
stager-21,stager,b00164a,final,39.0,0.0,10.1,,0,,54093,hold cell recovery after clock centring: 3051 of 5875 hold cells removed (6222 to 2824 hold cells; 6.65% to 3.03% of cell area)
project-4,both,layout of stager-21 and slice-10 (71ad232),project checks,39.0,,2.7,,,,,"all project checks PASS; clock arrival slices after top 3.3/14.6/21.8 ps SS/TT/FF; global skew 81.0 ps SS; hold cells top 3.03% slice 3.95%; SLVT all 2.6%; scan shift 60 chains 0 wrong bits"
eco-slice-01,stager_slice,43a4cb5,eco (final; groups apart),113.5,0.0,2.0,,,,37728,"437 added and 221 resized (1.74%); sign-off groups frozen electrical parasitics slack corners PASS apart: worst slew 95.7 ps of 100, setup +119.2 ps, hold +0.68 ps at 10 ps uncertainty"
slice-drc-seed3,stager_slice,layout of slice-10 (98df06f),signoff drc (second draw of windows; seed 3),,,,,0,,,PASS; 45 of 224 windows; 0 markers in judged rules
eco-stager-01,stager,c870cd8 (rebuilt at 98df06f),eco (final),24.0,0.0,4.9,,0,7236,54141,"48 added and 380 resized (0.79%); 0 pins over 100 ps; hold at 10 ps uncertainty +4.9 FF in the router's timer; hold cells 3.09%"
eco-project-1,both,ECO layouts of eco-slice-01 and eco-stager-01 (98df06f),project checks of the ECO,24.0,,2.0,,,,,"eco-changes PASS (1.74% slice, 0.79% top; none removed or moved); hold cells 4.01%/3.09%; flat timing at 10 ps no negative slack (setup +24.0 SS, hold +2.0 FF); clock arrival slices after top 4.1/15.2/22.3 ps, global skew 81.0 SS; handoff and view-summary PASS"
eco-slice-t3/t4,stager_slice (ECO),layout of eco-slice-01 rebuilt at 98df06f,signoff (groups apart),,,,,0,6416,38165,"all groups but goals PASS apart (t2 t3 t4); frozen 0 changes; 43.14 mW; IR 0.80/0.80%; goals err only for no die area in a run of some groups"
stager-signoff-4,stager,98df06f (clean clone),signoff (whole; stopped),45.6,0.0,9.6,,0,,54093,"no verdict: stopped after about 6 h of sign-off at -j 4 as the second SS audit (func) began; 24 groups PASS incl. drc (0 judged markers) and slack; sdc clocks exceptions constrained ir routing goals not ended; whole run needs about 9.5 h alone"
eco-slice-signoff-1,stager_slice (ECO),98df06f (clean clone),signoff (whole),119.2,0.0,0.68,,0,6416,38165,"SIGNOFF PASS (29 passed) in 43 minutes at 8 cores; 10 ps hold and 100 ps transition judged; worst slew 95.7 ps; 658 cells changed (goal 1131); 43.14 mW; IR 0.80/0.80%"
release-stager_slice,stager_slice,98df06f (clean clone),signoff --release (whole),,,,,,,,"SIGNOFF PASS stager_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults"
stager-22,stager,9961b8a (decap fill),final,38.8,0.0,10.1,,,7228,54093,"fill 166,600 instances (1,293,536 with fillers alone); routed database 179 MB (441); audit search measured: about 6 s a -from search on the flat top, whatever the fan-out"
stager-signoff-5,stager,12930b5 flows; run at 448fb26 (clean clone),signoff (whole),45.6,0.0,9.6,,0,7228,54093,"SIGNOFF FAIL: 28 passed, levels failed (no slice run in the build; power and IR without the slices' power: 16.27 mW, 0.70%); audit, routing, IR, DRC and goals PASS; 3 h 39 min at -j 10; peak 48 GB and 43 GB swap"
eco-project-2,both,12930b5 (decap fill at the top),ECO top and project checks,23.8,,2.0,,,,,"ECO top flow +24.0/+4.9 ps, 48 added 380 resized (0.79%); hold cells 4.01%/3.09%; ECO flat timing +23.8 SS, +2.0 FF at 10 ps; equiv-eco-stager EQUIVALENT; base project-checks PASS (flat +38.8/+2.7)"
slice-signoff-6,stager_slice,12930b5 flows; run at 448fb26 (clean clone of stager-signoff-5),signoff (whole),136.6,0.0,1.8,,0,,37728,"SIGNOFF PASS (28 passed) in 49 minutes at 8 cores, in the top's build; figures as slice-signoff-5"
top-levels,stager,build of stager-signoff-5 after slice-signoff-6,signoff --only levels power ir (working run),,,,,,,,"levels PASS; power 361.21 mW (slices 344.94); IR drop 0.99% of 1.5%"
slice-signoff-7,stager_slice,6bf944e (clean clone; new machine; empty build),signoff (whole),136.6,0.0,1.8,,0,,37728,"SIGNOFF PASS (28 passed) in 47 minutes at 8 cores; recorded figures equal slice-signoff-5 rows; first half of make stager-signoff"
slice-signoff-8,stager_slice,eb891e2 (clean clone; new machine; empty build),signoff (whole),136.6,0.0,1.8,,0,,37728,"SIGNOFF PASS (28 passed) in 42 minutes at 12 cores; recorded figures equal slice-signoff-5 rows; first half of make stager-signoff"
stager-signoff-6,stager,6bf944e (clean clone; new machine; empty build),signoff (whole),,,,,,,,"no verdict: ended by a stop of the machine after about 4 hours at 10 cores; 26 groups passed, none failed; SS audit sessions still running after 3 h 23 min"
stager-signoff-7,stager,eb891e2 (clean clone; new machine; empty build; after slice-signoff-8),signoff (whole),45.6,0.0,9.6,,0,7228,,"SIGNOFF PASS (29 passed) in 3 h 51 min at 10 cores; levels PASS; 361.21 mW; IR 0.99% VDD, 0.89% VSS; audit 3 h 22 min"
project-5,both,eb891e2 (clean clone; build of stager-signoff-7),project checks,38.8,,2.7,,,,,"all PASS: flat timing, clock arrival, SLVT, top floorplan, SRAM supply vias, hold cells 3.03% and 3.95%, scan shift 0 wrong bits; ECO histograms 0 and 8 endpoints, 22 and 274 nets"
stager-drc-seed3,stager,eb891e2 (build of stager-signoff-7),signoff --only drc --seed 3 (working run),,,,,0,,,"drc PASS on 448 other windows; 461060 markers only in 14 rules that are not judged; 45 minutes at 12 cores"
project-6,both,e392acc (working build; new top layout),project checks of both revisions,42.5,,2.7,,,,,"all PASS; clock-skew at 30 ps: port registers worst -25.4 ps base and -26.2 ps ECO at SS; bad cases fail (skid_half register +43.4 ps); ECO top 28 added 1169 resized (2.14%)"
slice-signoff-9,stager_slice,e392acc (clean clone; empty build),signoff (whole),136.6,0.0,1.8,,,6385.4,,"SIGNOFF PASS stager_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record; ended 08:21:07 UTC"
stager-signoff-8,stager,e392acc (clean clone; empty build),signoff (whole),52.9,0.0,4.6,,,7294.9,,"SIGNOFF PASS stager: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record; ended 13:48:35 UTC"
eco-slice-signoff-2,stager_slice_eco,805326b (clean clone; empty build),signoff (whole),119.2,0.0,0.7,,,6416.3,,"SIGNOFF FAIL: 27 passed; frozen and goals failed: no base final DEF in an empty build (fixed by 09cf1d4); IR 0.92%, 45.53 mW on the current bench"
eco-slice-signoff-3,stager_slice_eco,09cf1d4 (clean clone; empty build),signoff (whole),119.2,0.0,0.7,,,6416.3,,"SIGNOFF PASS stager_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record; 437 added 221 resized; IR 0.92%; 45.53 mW; ended 17:28:59 UTC"
eco-stager-signoff-1,stager_eco,09cf1d4 (clean clone; after eco-slice-signoff-3),signoff (whole; stopped),,,,,,,,"electrical FAIL at 500 s: 2 pins over 100 ps at SS (108.1 and 106.0 ps, long scan-input nets); stopped at 17:46; fixed by the slew round of 25ac394"
mutants-3,stager_slice,7a92cde (working tree),signoff --only mutants (working run),,,,,,,,"all 30 of 30, control 18 of 20; write_skid_queue.sv:106 now caught by test=bank_conflict; survivors bank_arbiter.sv:149 x2 change no port"
eco-project-3,both,895dbda (working build; ECO with the slew round),project ECO checks,,,,,,,,"eco-changes PASS (slice 437+221 1.74%; top 28+1171 2.14%), hold cells 4.01% and 3.29% PASS, equiv-eco-stager EQUIVALENT; flat timing setup +42.3 hold +2.0 and clock skew worst -26.2 ps PASS"
eco-slice-signoff-4,stager_slice_eco,37b4977 (clean clone; empty build),signoff (whole),119.2,0.0,0.7,,,6416.3,,"SIGNOFF PASS stager_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record; slew round found no net; figures as eco-slice-signoff-3; ended 18:47:20 UTC"
eco-stager-signoff-2,stager_eco,37b4977 (clean clone; empty build),signoff (whole),52.8,0.0,5.4,,,7308.09378,,"SIGNOFF PASS stager_eco: 30 passed; not applicable: antenna, rebuilt, faults, record; ended 21:25 UTC"
