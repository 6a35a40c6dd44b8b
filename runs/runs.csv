run,level,stage reached,WNS ps,TNS ps,hold ps,overflow,DRC count,cell area um2,utilization %,notes
part-01,dcv_part,3_1_gpl,-260.4,-780.4,-6.5,0.0988,-,3259.0,51.69,first placement of the RTL (19256 cells); position straps timed on clk into ring_clk registers
part-02,dcv_part,3_2_stitch,-,-,-,-,-,-,-,detailed placement refused 2419 taps and end caps under hard keep-outs (DPL-0033)
part-03,dcv_part,3_3_dpl,14.5,0.0,-9.8,-,-,3258.3,51.68,rows cut under hard keep-outs; straps bounded by a max delay in the constraints
part-04,dcv_part,3_3_dpl,27.0,0.0,-8.9,0.0984,-,3384.7,52.19,RTL at 4718 registers; outline 146.016 x 171.720
part-05,dcv_part,3_3_dpl,12.0,0.0,-9.9,0.0991,-,3386.3,51.28,outline 148.608 x 171.720 sized from the synthesized area; worst path in the divider
top-01,dcv_top,3_3_dpl,-350.6,-60608.9,28.2,-,-,3023.5,88.07,egress and ingest spread up the spine channel
top-02,dcv_top,3_3_dpl,-105.2,-156.8,26.8,-,-,2809.0,87.98,unit regions in the south strip and channels; far partitions' scan outputs fail
top-03,dcv_top,3_3_dpl,-90.8,-487.1,-8.7,0.0942,-,2869.5,88.00,chains end near their scan ports
top-04,dcv_top,3_3_dpl,-137.6,-364.8,-9.3,0.0986,-,2864.6,88.03,partitions 148.608 wide; only func-mode scan port paths fail
part-06,dcv_part,4_1_cts,7.7,0.0,-21.2,-,-,3919.4,53.37,SRAM clock pins hung on the nearest leaf nets; 5316 hold buffers and hold still failing
part-07,dcv_part,4_1_cts,27.9,0.0,10.0,-,-,3487.9,51.68,one clock buffer for each SRAM fed from a timed choice of tree net; HB delay cells for hold
part-08,dcv_part,5_2_drt,77.8,0.0,-9.6,2,657,-,-,line buffers' pin column under one M5 track; figures timed without wires
part-09,dcv_part,5_2_drt,36.2,0.0,9.9,1,0,-,-,line buffers moved 0.108 um east; routed timing read from SPEF
part-10,dcv_part,6_final,34.7,0.0,10.1,3,0,3552.1,51.93,M6 over 0 to 60 um left to the top; 17 port buffers in repair; sign-off slack electrical clocks placement routing pass
top-05,dcv_top,5_1_grt,64.9,0.0,10.0,23035,-,2949.0,88.06,figures of 4_1_cts; global route stops: spine over capacity at J1 and J3 from the unload OR4 joining rows 0-1 and 2-3
part-11,dcv_part,6_final,32.9,0.0,10.4,1,0,3554.2,53.03,rows kept to the east edge between the tiers so the core is the outline; outline 145.584 x 171.720; line buffers on the 0.432 um step; output port net keeps its name in repair
top-06,dcv_top,5_1_grt,61.3,0.0,10.1,13733,-,3007.6,88.06,figures of 4_1_cts; unload OR4 split by row in the floorplan and placed by region; density 0.40; global route over at J1 and the south strip and J2
top-07,dcv_top,6_final,12.6,0.0,10.3,160 edges,0,3437.1,88.24,partition of part-12; junction and egress gates held in their regions; density 0.60; crosstalk repair off; first routed top; sign-off read setup -14.4 ps and slews over 320 ps
part-12,dcv_part,6_final,30.6,0.0,10.6,-,0,3554.6,53.03,halo pins on M6 1 um deep; M4 bus pins 0.5 um deep with M5 beside them left to the top; sign-off PASS +37.5 / +10.4 ps (not recorded)
top-08,dcv_top,6_final,29.7,0.0,6.7,328 edges,0,3115.0,88.20,routed repair with margins; clock tree with a slew target of 45 ps; sign-off hold -12.1 ps at FF on in_last and clock slew still 65.5 ps at TT; tree setting dropped
part-13,dcv_part,6_final,12.2,0.0,9.6,1 edge,0,3575.4,53.11,port budgets from flat timing: 590 ps on the spine buses; 620 ps on the reset; 440 ps on the halo inputs
part-14,dcv_part,6_final,22.8,0.0,10.3,1 edge,0,3567.6,53.08,inputs' hold repaired on the routed extraction only; port buffers held in that repair; sign-off PASS +15.7 / +10.3 ps
top-09,dcv_top,6_final,41.4,0.0,7.4,240 edges,0,3324.4,88.20,partition of part-13; clock buffers over 60 ps of slew made stronger in the routed repair; sign-off read 456 ps of slew on 228 scan enable pins
top-10,dcv_top,6_final,41.3,0.0,7.2,240 edges,0,3328.9,88.20,scan enable repaired with its case analysis lifted; flat timing +26.7 / +7.2 ps; port budgets within
top-11,dcv_top,5_2_drt,-,-,-,290 to 520 edges short,2384,-,-,trials: M7 straps every 5.4 um (global route 520 edges short); abstract closed over the halo pin runs (290 to 411 edges short); blockage bands outside the partitions' edges (2384 router markers at the pins' gaps); none taken
top-12,dcv_top,6_final,48.3,0.0,8.2,209 edges,0,3465.7,88.26,M8 and M9 straps every 5.4 um; partition of part-13 with its GDS written without time stamps; flat timing +26.7 / +7.3 ps
top-13,dcv_top,6_final,34.2,0.0,7.8,220 edges,0,3345.0,88.21,abstract closes the partition's own M6 jogs at its halo pins; inputs' hold repaired with 15 ps more; sign-off: LVS and DRC pass; one hold cell at 321.4 ps of slew
top-14,dcv_top,6_final,34.1,0.0,7.7,220 edges,0,3345.4,88.21,second routed repair on the first one's extraction; hold cells over 256 ps of slew made stronger; flat timing +26.7 / +7.7 ps; port budgets within
top-15,dcv_top,6_final,55.4,0.0,8.2,155 edges,0,-,-,trial: M6 straps across the spine beside the halo pins; sign-off drop 2.09% on VDD at the spine's east edge; not taken
top-16,dcv_top,6_final,30.7,0.0,6.2,213 edges,0,3294.2,88.18,M5 straps over the spine's rows (offset 0.4 um); drop 1.64% VDD and 1.70% VSS; flat timing +26.7 / +6.2 ps; port budgets within
top-17,dcv_top,5_1_grt,-,-,-,1115 edges,-,-,-,trial: low load command and done stations at J1 and high ones at J2; global route over beside J1; not taken
top-18,dcv_top,6_final,29.5,0.0,7.7,250 edges,0,3319.8,88.20,stations bound: low ones beside row 1's bus pins; high ones at J2; 4731 hold cells; port budgets fail: unload 612.2 of 590 ps and halo transmit 429.4 of 400 ps
top-19,dcv_top,5_1_grt,-,-,-,568 edges,-,-,-,hold repaired behind the global route on the placement estimate (104 hold cells there); the full route after the incremental one (289 edges) ended over the limit
top-20,dcv_top,6_final,32.2,0.0,6.1,242 edges,0,3118.8,88.11,incremental global route kept within its limits; 20080 own cells with 1413 hold cells; flat timing +26.7 / +6.1 ps; port budgets within: unload 535.0 of 590 ps
top-21,dcv_top,6_final,30.1,0.0,11.0,273 edges,0,3146.4,88.12,partition part-14; bound stations; placement-estimate hold repair; inputs' hold on routed wires; 20792 own cells; flat +28.3 / +10.3 ps; unload 506.8 of 590 ps; sign-off PASS +33.8 / +10.4 ps
handoff-01,both,handoff,-,-,-,-,-,-,-,hand-off folder of part-13 and top-16; standalone SDCs time all 3258 and 1986 port slacks as the committed ones (0.0000 ps); one SPEF a level (one extraction rule set)
clean-01,both,signoff,-,-,-,-,-,-,-,make signoff on a clean checkout of bfd48a5 with an empty build folder (55 min 27 s); both layouts byte for byte those of part-14 and top-21; SIGNOFF PASS on both levels and every own check; top mutants 28 of 30; make handoff 17 views 0 faults; --release SIGNOFF PASS on both levels
part-15,dcv_part,6_final,28.3,0.0,10.3,1 edge,0,3556.9,53.04,inputs' surplus hold cells given back after the routed repair (179 cells); spine inputs 296 to 206 hold cells; sign-off PASS +29.3 / +10.3 ps
top-22,dcv_top,6_final,37.9,0.0,11.5,116 edges,0,3194.6,88.14,partition part-15 with the inputs' surplus hold cells given back; top flow unchanged; 20928 own cells with 2557 hold cells; flat +28.3 / +10.3 ps; halo out 371.5 of 400 ps and unload 539.2 of 590 ps; sign-off +79.0 / +10.7 ps; SIGNOFF FAIL in clean-02 on the record alone (still top-21's figures); record renewed; SIGNOFF PASS in clean-03
clean-02,both,signoff,-,-,-,-,-,-,-,make signoff on a clean checkout of 0770971; partition SIGNOFF PASS (part-15); top SIGNOFF FAIL on the record check alone (setup +79.0 against +33.8 ps recorded); stopped before the own checks
clean-03,both,signoff,-,-,-,-,-,-,-,make signoff on a clean checkout of 19f7211 with an empty build folder (59 min 24 s); layouts byte for byte those of clean-02 (part-15 and top-22); SIGNOFF PASS on both levels and every own check; make handoff 17 views 0 faults; --release SIGNOFF PASS on both levels
part-16,dcv_part,6_final,33.3,0.0,11.1,-,0,3503.7,52.82,scan chains reordered by clock arrival after the tree; scan-only hold cells 919 -> 32; 1096 hold cells
part-17,dcv_part,6_final,27.6,0.0,10.7,-,0,3473.6,52.70,SRAM clocks aimed 70 ps ahead; per-pin minimum input delays (margin 25 ps) dropped by the routed repair; 484 hold cells
part-18,dcv_part,6_final,27.6,0.0,9.1,-,0,3453.1,52.62,routed repair keeps each input's minimum delay; margin 15 ps; 228 hold cells
part-19,dcv_part,6_final,-,-,-,-,-,-,-,outline 142.884 um deep off the 0.432 um step; not judged
part-20,dcv_part,6_final,31.9,0.0,10.4,-,0,3439.7,53.52,chains along the clock tree nearest first; outline 142.992 um; 226 hold cells
part-21,dcv_part,6_final,31.9,0.0,8.8,-,0,3436.6,53.51,ECO_PORT_HOLD_MARGIN 3 ps; minimum delays at 5 ps margin; 173 hold cells; mean clock arrival 232.5 ps at SS
part-22,dcv_part,6_final,31.9,0.0,8.8,-,0,3436.6,53.51,run part-21 again with 8 threads; same databases
part-23,dcv_part,6_final,24.9,0.0,9.5,-,0,3432.5,53.01,outline 144.288 um derived at 53%; 144 hold cells
part-24,dcv_part,6_final,24.6,0.0,10.1,-,0,3456.3,53.11,SRAM taps kept off the trunk (mean arrival 177.7 ps); 388 hold cells; sign-off +35.7 / +10.0 ps SIGNOFF PASS (recorded)
top-23,dcv_top,6_final,20.3,0.0,15.2,210 edges,0,-,-,scan chains reordered by clock arrival on the partition of part-15; scan-only hold cells 1796 -> 292; links 21.4 -> 39.5 mm
top-24,dcv_top,5_2_drt,-,-,-,-,41,-,-,chains along the tree latest subtree first; links 39 mm; detailed route left 41 markers
top-25,dcv_top,6_final,27.9,0.0,14.7,311 edges,0,-,-,chains along the tree nearest first; scan-only hold cells 168; 1041 hold cells
top-26,dcv_top,5_2_drt,-,-,-,358 edges,1750,-,-,partition part-21; ICGx3; M7 straps on the spine edges; detailed route left 1750 markers
top-27,dcv_top,6_final,4.1,0.0,8.6,348 edges,0,3013.5,88.04,M7 straps moved; partition clock 52 ps deeper; tree 80 ps deeper; 829 hold cells
top-28,dcv_top,6_final,24.0,0.0,-8.1,319 edges,0,3043.2,88.06,partition part-24; repair's route called again; flat hold -9.1 ps on in_data
top-29,dcv_top,6_final,-1.3,-1.3,-4.8,-,0,3050.0,88.07,port margin 15 ps; final report on the extraction; sign-off slack +4.4 / -1.8 ps
top-30,dcv_top,6_final,20.8,0.0,13.3,305 edges,0,3184.6,88.12,ICGx1 gates; 2337 hold cells (160 scan only); sign-off slack +14.2 / +14.2 ps; flat +24.6 / +10.1 ps; load 653.0 and unload 617.6 ps over their 590 ps budgets
part-25,dcv_part,6_final,24.5,0.0,10.0,-,0,3456.1,53.11,SRAM clock lead back to 20 ps; 423 hold cells (21 scan only; 11 inputs); sign-off +35.5 / +10.0 ps SIGNOFF PASS (recorded)
top-31,dcv_top,6_final,53.8,0.0,8.1,314 edges,0,3038.7,88.06,partition part-25; 1210 hold cells (51 scan only); flat +24.5 / +8.1 ps; load 605.0 and command 614.8 ps over 590; sign-off equiv failed on u_ingest.ld_data[48] (scan exit moved a shared buffer)
top-32,dcv_top,5_1_grt,-,-,-,479 edges,-,-,-,scan exit fix; global route left 479 gcell edges over the adjusted capacity (limit 400) beside junction 1
part-26,dcv_part,6_final,28.8,0.0,10.0,-,0,3458.3,53.12,SRAM clock buffers beside the SRAMs without the trunk-rise rule; view clock tree path 106.6 ps; 467 hold cells (19 scan only; 12 inputs); sign-off +38.5 / +9.9 ps SIGNOFF PASS (recorded)
top-33,dcv_top,6_final,47.7,0.0,7.2,169 edges,0,3033.2,88.06,partition part-26; 775 hold cells (57 scan only); flat +28.8 / +7.2 ps; load 608.7 and unload 612.9 ps over 590; 13 inputs before their minimum delays
top-34,dcv_top,6_final,47.8,0.0,7.1,169 edges,0,3047.4,88.06,budget bounds on pins within 10 ps of their budgets; inputs held; unload 619.2 ps after hold cells at the high unload station
top-35,dcv_top,6_final,47.5,0.0,7.1,169 edges,0,3063.0,88.07,every partition pin bounded; first hold pass keeps setup; check-port-budgets PASS (load 574.7; unload 542.6 ps); sign-off slew 320.4 ps over 320 on one pin
top-36,dcv_top,6_final,47.5,0.0,7.1,169 edges,0,3063.2,88.07,third repair round; sign-off failed DRC on one M3.S.6 marker at u_part5's top edge; all other checks passed
top-37,dcv_top,6_final,50.2,0.0,7.1,-,0,3065.8,88.07,40 nm M3 and M4 strips at the partitions' top and bottom edges; check-port-budgets PASS (load 573.8; unload 569.2 ps); flat +28.8 / +7.1 ps; sign-off +49.7 / +6.6 ps SIGNOFF PASS (29 checks with drc); made again in clean-04
clean-04,both,signoff,-,-,-,-,-,-,-,make signoff on a clean checkout of 3cd27c5 with an empty build folder (2 h 4 min 57 s beside other runs); layouts byte for byte those of part-26 and top-37; SIGNOFF PASS on both levels and every own check; make handoff 17 views 0 faults (91 s); --release SIGNOFF PASS on both levels; release 1.1; the port-budget check of c5fded0 fails the halo transmit outputs' minimum side on these layouts (52.9 ps at u_part4/halo_s_tx_data[14])
rebuild-10,both,6_final,-,-,-,-,-,-,-,release 1.0 rebuilt from a clean checkout of 19f7211 (make part-final part-gds part-views top-final top-gds); GDS and DEF byte for byte those of clean-03; signoff --only slack and the cell classes for the before figures of clean-04
part-27,dcv_part,6_final,33.4,0.0,10.1,-,0,-,-,probe on a scratch checkout of 6592bad: per-pin minimum output delays on 120 halo transmit pins (5 to 60 ps) not committed; 21 more hold cells (488); not signed off
top-38,dcv_top,6_final,65.8,0.0,11.5,-,0,-,-,top on part-27; flat +33.4 / +10.1 ps; check-port-budgets still fails on the output minimum side (halo_s_tx 38.8; halo_n_tx 33.5; done 4.3 ps) as the top's asks moved with its layout; not taken
part-28,dcv_part,6_final,36.9,0.0,10.0,-,0,3463.0,53.13,per-pin minimum output delays on every unload done and halo transmit pin (commit b537ea2; earliest flat departure of clean-04 less 8 and 10 ps); 477 hold cells (16 before output ports); sign-off +44.0 / +9.9 ps SIGNOFF PASS (29 checks); made again byte for byte by the flows of bf11ef9 and ef1590b
top-39,dcv_top,6_final,57.5,0.0,5.1,-,0,-,-,top on part-28 with the output pins' hold bound in the routed repair; check-port-budgets PASS (halo_s_tx 14.3 of its promise at least 5.7 ps inside); flat +27.3 / +5.1 ps; sign-off failed electrical (2 slews up to 386 ps after the last round's setup repair); stopped before drc
clean-05,both,5_3_eco,-,-,-,-,-,-,-,make signoff on a clean checkout of b537ea2; stopped in the partition's routed repair once top-39's sign-off had failed
top-40,dcv_top,6_final,54.4,0.0,8.7,-,0,3041.1,88.06,top-39 from its first repair round with slews repaired after the setup repair (bf11ef9) and a hold aim of 8 ps (ef1590b); partition byte for byte part-28; no slew over its limit; check-port-budgets PASS; flat setup +23.0 ps at SS on in_valid (flat reference 31.4 ps later than the flow's) below the +24 ps floor; sign-off stopped; not taken
clean-06,both,signoff,-,-,-,-,-,-,-,make signoff on a clean checkout of ef1590b; stopped in the partition's sign-off once top-40's flat setup had read +23.0 ps
top-41,dcv_top,6_final,60.3,0.0,8.6,-,0,3059.6,88.07,top-40 from its first repair round with the inputs' maximum delays raised by 30 ps for the setup repair (97be3ca); flat +28.8 / +8.6 ps; check-port-budgets PASS (output promises held by 9.9 ps or more); flow lists unload_low_join_99/B at 323.95 ps, sign-off electrical passes; sign-off --release +59.2 / +8.4 ps SIGNOFF PASS (30 checks); made again in clean-07; release 1.2
clean-07,both,signoff,-,-,-,-,-,-,-,make signoff on a clean checkout of 97be3ca with an empty build folder (2 h 31 min beside other runs); layouts byte for byte those of part-28 and top-41; SIGNOFF PASS on both levels and every own check; make handoff 17 views 0 faults (51 s at a74f987); --release SIGNOFF PASS on both levels on the same layouts; release 1.2
eco-01,dcv_part_eco1,6_final,36.9,0.0,10.0,-,0,3463.5,53.14,ECO 1 on part-28's routed database (flow/eco1_stages.mk): cone of 7 cells on u_correlator.out_estimate[0] and _23834_ removed; 89 reserve blockages restored; 24 nets routed again with 0 markers; LEF equal to part-28's; sign-off +44.0 / +9.9 ps SIGNOFF PASS (29 checks; 7 added 1 removed 0 resized 0 moved 25 nets rerouted); release 1.3
eco-01,dcv_top_eco1,6_final,60.3,0.0,8.6,-,0,3059.6,88.07,top-41's layout unchanged with its GDS merged again with the ECO partition; check-top-layout PASS; flat +28.8 / +8.6 ps; sign-off +59.2 / +8.4 ps SIGNOFF PASS (30 checks; 0 cells added removed resized); release 1.3
clean-08,both,signoff,-,-,-,-,-,-,-,release 1.3 from an empty build folder in three calls (b33ecaa stopped at the ECO patch stage's stamp before the cone existed; 1a733c4 top-eco1; 0c0dcaf make signoff 99 min); frozen layouts byte for byte clean-07's and ECO layouts eco-01's; SIGNOFF PASS at dcv_part_eco1 and dcv_top_eco1 and every own check; --release SIGNOFF PASS on both ECO levels (main checkout at 0c0dcaf); release 1.3
eco-02,dcv_top_eco2,6_final,46.5,0.0,8.6,-,0,3059.9,88.07,ECO 2 on top-41's routed database (flow/eco2_stages.mk): status sender on the ring reset; cone of 25 gates and 2 synchronizer flops on 20 registers (12 renamed); 27 dead cells removed; 78 nets routed again with 0 markers; eco2_cell11 legalized 74.6 um away (DPL-9537); flat +28.9 / +8.6 ps; sign-off +59.2 / +8.4 ps SIGNOFF PASS (30 checks; 27 added 27 removed 0 resized 0 moved 122 nets rerouted); release 1.4
eco-02,dcv_part_eco1,6_final,36.9,0.0,10.0,-,0,3463.5,53.14,the ECO 1 partition of eco-01 rebuilt byte for byte by the ECO scripts of 9a43acd; sign-off +44.0 / +9.9 ps SIGNOFF PASS (30 checks with the lock); release 1.4
clean-09,both,signoff,-,-,-,-,-,-,-,release 1.4 from an empty build folder: calls at 8086a23 and 1b29062 stopped on make-rule faults of the top's guard (no rule for a stage's SPEF; the SPEF then deleted as intermediate); 5b58cce make signoff 72 min; every layout byte for byte eco-02's; SIGNOFF PASS at dcv_part_eco1 and dcv_top_eco2 and every own check; --release SIGNOFF PASS on both levels (main checkout at 7862a4a); release 1.4
