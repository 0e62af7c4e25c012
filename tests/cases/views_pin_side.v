// Ports of a cut-down waterfall_tdm for the abstract check
module waterfall_tdm (clk, ch_data, fc_bcr, frame_data, frame_sof);
 input clk;
 input [1:0] ch_data;
 input fc_bcr;
 output [1:0] frame_data;
 output frame_sof;
endmodule
