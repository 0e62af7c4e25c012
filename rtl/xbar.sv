// Stage B of the data stream: eight slot muxes over all window halfwords
module xbar #(
  parameter int WINDOW_DEPTH = 9
) (
  input  logic [128*WINDOW_DEPTH-1:0]       window_data,
  input  logic [7:0]                        slot_valid,
  input  logic [23:0]                       slot_channel,
  input  logic [8*$clog2(WINDOW_DEPTH)-1:0] slot_index,
  output logic [127:0]                      xbar_data
);

  localparam int IndexBits = $clog2(WINDOW_DEPTH);

  logic [15:0] halfword [8][2**IndexBits];

  // Index codes past the window depth never occur, so they are left open
  // to let synthesis share the mux tree.
  always_comb begin
    for (int c = 0; c < 8; c++) begin
      for (int i = 0; i < 2**IndexBits; i++) begin
        if (i < WINDOW_DEPTH)
          halfword[c][i] = window_data[16*(WINDOW_DEPTH*c + i) +: 16];
        else
          halfword[c][i] = 'x;
      end
    end
  end

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      if (slot_valid[s])
        xbar_data[16*s +: 16] = halfword[slot_channel[3*s +: 3]][slot_index[IndexBits*s +: IndexBits]];
      else
        xbar_data[16*s +: 16] = 16'hFFFF;
    end
  end

endmodule
