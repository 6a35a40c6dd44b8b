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
