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
