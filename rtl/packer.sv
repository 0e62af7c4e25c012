// Stage A of the data stream. Each cycle we walk the channels in order from
// the current one, take every head packet that fits in the free slots of the
// word and lies whole in its window, and split the first one that does not
// fit at the end of the word, or wait for it. The walk is a parallel prefix
// over the rotated packet lengths, and each channel's next length and ready
// flag are picked from values its window precomputes for the taken and kept
// cases, so the loop only adds, compares and selects.
module packer #(
  parameter int WINDOW_DEPTH = 9
) (
  input  logic                              clk,
  input  logic                              rst_n,

  input  logic [1:0]                        pack_word,
  input  logic                              pack_run,

  input  logic [23:0]                       next_last_taken,
  input  logic [7:0]                        next_ready_taken,
  input  logic [23:0]                       next_last_kept,
  input  logic [7:0]                        next_ready_kept,
  output logic [23:0]                       packet_last,
  output logic [23:0]                       take,

  output logic [7:0]                        slot_valid,
  output logic [23:0]                       slot_channel,
  output logic [8*$clog2(WINDOW_DEPTH)-1:0] slot_index
);

  localparam int IndexBits = $clog2(WINDOW_DEPTH);

  // Lengths are kept as the index of the packet's last halfword (length
  // minus one), so the +1 per packet folds into the constants below.
  logic [7:0]             current;
  logic                   continuing;
  logic [7:0]             head_ready;

  logic [3:0]             free_slots;
  logic [7:0]             room;
  logic [2:0]             limit [8];
  logic [2:0]             rotated_last [8];
  logic [7:0]             rotated_ready;
  logic [IndexBits-1:0]   rotated_head [8];
  logic [2:0]             current_index;

  logic [3:0]             pair_01;
  logic [3:0]             pair_23;
  logic [3:0]             pair_45;
  logic [3:0]             pair_67;
  logic [4:0]             triple_46;
  logic [4:0]             quad_47;
  logic [5:0]             last_sum [9];
  logic [2:0]             start [8];

  logic [7:0]             fits;
  logic [7:0]             served;
  logic [7:0]             stop;
  logic [7:0]             split;
  logic [2:0]             rotated_take [8];
  logic [2:0]             split_last;

  logic [7:0]             current_next;
  logic                   continuing_next;
  logic [7:0]             served_channel;
  logic [7:0]             split_channel;
  logic [23:0]            take_next;

  logic [8*IndexBits-1:0] head;
  logic [8*IndexBits-1:0] head_base;

  logic [7:0]             slot_valid_next;
  logic [23:0]            slot_channel_next;
  logic [8*IndexBits-1:0] slot_index_next;

  // Each window applies our registered take to its head one cycle late. We
  // keep the same head pointers here, so that the slot map does not wait for
  // a round trip through the windows.
  always_comb begin
    logic [IndexBits:0] head_sum;

    for (int c = 0; c < 8; c++) begin
      head_sum = (IndexBits+1)'(head_base[IndexBits*c +: IndexBits]) + (IndexBits+1)'(take[3*c +: 3]);
      if (head_sum >= (IndexBits+1)'(WINDOW_DEPTH))
        head_sum = head_sum - (IndexBits+1)'(WINDOW_DEPTH);
      head[IndexBits*c +: IndexBits] = head_sum[IndexBits-1:0];
    end
  end

  // free slots and the room left behind each position
  always_comb begin
    if (!pack_run)
      free_slots = 4'd0;
    else if (pack_word == 2'd0)
      free_slots = 4'd4;
    else
      free_slots = 4'd8;

    for (int p = 0; p < 8; p++) begin
      room[p] = free_slots > 4'(p);
      limit[p] = 3'(free_slots - 4'(p) - 4'd1);
    end
  end

  // rotate so that position 0 is the current channel
  always_comb begin
    for (int p = 0; p < 8; p++) begin
      rotated_last[p] = '0;
      rotated_ready[p] = 1'b0;
      rotated_head[p] = '0;
      for (int c = 0; c < 8; c++) begin
        rotated_last[p] = rotated_last[p] | ({3{current[c]}} & packet_last[3*((c+p)%8) +: 3]);
        rotated_ready[p] = rotated_ready[p] | (current[c] & head_ready[(c+p)%8]);
        rotated_head[p] = rotated_head[p] | ({IndexBits{current[c]}} & head[IndexBits*((c+p)%8) +: IndexBits]);
      end
    end
  end

  always_comb begin
    current_index = '0;
    for (int c = 0; c < 8; c++) begin
      if (current[c])
        current_index = current_index | 3'(c);
    end
  end

  // prefix sums, three adder levels
  always_comb begin
    pair_01 = 4'(rotated_last[0]) + 4'(rotated_last[1]);
    pair_23 = 4'(rotated_last[2]) + 4'(rotated_last[3]);
    pair_45 = 4'(rotated_last[4]) + 4'(rotated_last[5]);
    pair_67 = 4'(rotated_last[6]) + 4'(rotated_last[7]);
    triple_46 = 5'(pair_45) + 5'(rotated_last[6]);
    quad_47 = 5'(pair_45) + 5'(pair_67);
    last_sum[0] = 6'd0;
    last_sum[1] = 6'(rotated_last[0]);
    last_sum[2] = 6'(pair_01);
    last_sum[3] = 6'(pair_01) + 6'(rotated_last[2]);
    last_sum[4] = 6'(pair_01) + 6'(pair_23);
    last_sum[5] = last_sum[4] + 6'(rotated_last[4]);
    last_sum[6] = last_sum[4] + 6'(pair_45);
    last_sum[7] = last_sum[4] + 6'(triple_46);
    last_sum[8] = last_sum[4] + 6'(quad_47);

    for (int p = 0; p < 8; p++)
      start[p] = last_sum[p][2:0] + 3'(p);
  end

  // Position p ends at slot p + last_sum[p+1] and starts at p + last_sum[p],
  // so both tests compare with the same limit.
  always_comb begin
    for (int p = 0; p < 8; p++)
      fits[p] = rotated_ready[p] && room[p] && last_sum[p+1] <= 6'(limit[p]);
    for (int p = 0; p < 8; p++) begin
      served[p] = &(fits | ~8'((9'd2 << p) - 9'd1));
      stop[p] = &(fits | ~8'((9'd1 << p) - 9'd1)) && !fits[p];
    end
    for (int p = 0; p < 8; p++)
      split[p] = stop[p] && rotated_ready[p] && room[p] && last_sum[p] <= 6'(limit[p]);
  end

  // takes by position
  always_comb begin
    split_last = '0;
    for (int p = 0; p < 8; p++) begin
      if (served[p])
        rotated_take[p] = rotated_last[p] + 3'd1;
      else if (split[p])
        rotated_take[p] = limit[p] - last_sum[p][2:0] + 3'd1;
      else
        rotated_take[p] = '0;
      if (split[p])
        split_last = split_last | (last_sum[p+1][2:0] - limit[p] - 3'd1);
    end
  end

  // back to channel order
  always_comb begin
    for (int c = 0; c < 8; c++) begin
      served_channel[c] = 1'b0;
      split_channel[c] = 1'b0;
      current_next[c] = 1'b0;
      take_next[3*c +: 3] = '0;
      for (int k = 0; k < 8; k++) begin
        served_channel[c] = served_channel[c] | (current[k] & served[(c-k+8)%8]);
        split_channel[c] = split_channel[c] | (current[k] & split[(c-k+8)%8]);
        take_next[3*c +: 3] = take_next[3*c +: 3] | ({3{current[k]}} & rotated_take[(c-k+8)%8]);
        if ((c-k+8)%8 == 0)
          current_next[c] = current_next[c] | (current[k] & (stop[0] | served[7]));
        else
          current_next[c] = current_next[c] | (current[k] & stop[(c-k+8)%8]);
      end
    end
  end

  // A split packet stays current until its rest has gone, and a wait at
  // position 0 keeps it so while pack_run is low.
  always_comb begin
    if (|split)
      continuing_next = 1'b1;
    else if (stop[0])
      continuing_next = continuing;
    else
      continuing_next = 1'b0;
  end

  // slot map
  always_comb begin
    logic [8:0]           reached;
    logic [7:0]           position;
    logic [2:0]           position_index;
    logic [2:0]           slot_start;
    logic [IndexBits-1:0] index_base;
    logic [IndexBits:0]   index_sum;

    for (int s = 0; s < 8; s++) begin
      reached = '0;
      reached[0] = 1'b1;
      for (int p = 1; p < 8; p++) begin
        if (p <= s)
          reached[p] = last_sum[p] <= 6'(s - p);
      end
      position = reached[7:0] & ~reached[8:1];

      position_index = '0;
      slot_start = '0;
      index_base = '0;
      for (int p = 0; p < 8; p++) begin
        if (position[p])
          position_index = position_index | 3'(p);
        slot_start = slot_start | ({3{position[p]}} & start[p]);
        index_base = index_base | ({IndexBits{position[p]}} & rotated_head[p]);
      end

      slot_valid_next[s] = 4'(s) < free_slots && |(position & {served[6:0], 1'b1} & rotated_ready);
      slot_channel_next[3*s +: 3] = current_index + position_index;

      index_sum = (IndexBits+1)'(index_base) + (IndexBits+1)'(3'(s) - slot_start);
      if (index_sum >= (IndexBits+1)'(WINDOW_DEPTH))
        index_sum = index_sum - (IndexBits+1)'(WINDOW_DEPTH);
      slot_index_next[IndexBits*s +: IndexBits] = index_sum[IndexBits-1:0];
    end
  end

  // loop state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current <= 8'b0000_0001;
      continuing <= 1'b0;
      head_base <= '0;
      head_ready <= '0;
      packet_last <= '0;
    end else begin
      current <= current_next;
      continuing <= continuing_next;
      head_base <= head;
      for (int c = 0; c < 8; c++) begin
        if (split_channel[c]) begin
          packet_last[3*c +: 3] <= split_last;
          head_ready[c] <= 1'b1;
        end else if (served_channel[c]) begin
          packet_last[3*c +: 3] <= next_last_taken[3*c +: 3];
          head_ready[c] <= next_ready_taken[c];
        end else if (!(current[c] && continuing)) begin
          packet_last[3*c +: 3] <= next_last_kept[3*c +: 3];
          head_ready[c] <= next_ready_kept[c];
        end
      end
    end
  end

  // takes and slot map for the windows and the crossbar
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      take <= '0;
      slot_valid <= '0;
      slot_channel <= '0;
      slot_index <= '0;
    end else begin
      take <= take_next;
      slot_valid <= slot_valid_next;
      slot_channel <= slot_channel_next;
      slot_index <= slot_index_next;
    end
  end

endmodule
