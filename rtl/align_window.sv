// Alignment window of one channel. Transport words land in a skid FIFO, and
// each cycle up to two halfwords move on into a circular window of
// WINDOW_DEPTH halfwords, as many as the count before this cycle's take leaves
// room for. The packer's take arrives registered and is applied here one cycle
// late, so head and count are corrected by it before use. For the packer we
// also work out the next head packet's length and ready flag, once for the
// case that the packer takes the current head packet in this cycle and once
// for the case that it keeps it.
module align_window #(
  parameter int WINDOW_DEPTH = 9,
  parameter int SKID_DEPTH = 6
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            test_enable,

  input  logic                            rd_valid,
  input  logic [31:0]                     rd_data,
  input  logic [1:0]                      rd_half,
  output logic                            credit,

  input  logic [2:0]                      take,
  input  logic [2:0]                      packet_last,
  output logic [2:0]                      next_last_taken,
  output logic                            next_ready_taken,
  output logic [2:0]                      next_last_kept,
  output logic                            next_ready_kept,
  output logic [16*WINDOW_DEPTH-1:0]      window_data
);

  localparam int IndexBits = $clog2(WINDOW_DEPTH);
  localparam int CountBits = $clog2(WINDOW_DEPTH + 1);
  localparam int SkidBits = $clog2(SKID_DEPTH);
  localparam int SkidCountBits = $clog2(SKID_DEPTH + 1);

  logic [31:0]              skid_data [SKID_DEPTH];
  logic [1:0]               skid_half [SKID_DEPTH];
  logic [SKID_DEPTH-1:0]    skid_clk;
  logic [SkidBits-1:0]      skid_write;
  logic [SkidBits-1:0]      skid_read;
  logic [SkidCountBits-1:0] skid_count;
  logic                     skip_low;
  logic [SkidCountBits-1:0] owed;

  logic [15:0]              entry [WINDOW_DEPTH];
  logic [2:0]               entry_count [2**(IndexBits+1)];
  logic [WINDOW_DEPTH-1:0]  entry_clk;
  logic [WINDOW_DEPTH-1:0]  entry_load;
  logic [IndexBits-1:0]     window_head;
  logic [IndexBits-1:0]     head;
  logic [CountBits-1:0]     window_count;

  logic [SkidBits-1:0]      second_read;
  logic [31:0]              first_data;
  logic [31:0]              second_data;
  logic [1:0]               first_half;
  logic [1:0]               second_half;
  logic                     first_single;
  logic [15:0]              halfword_first;
  logic [15:0]              halfword_second;
  logic [1:0]               available;

  logic [CountBits-1:0]     level;
  logic [CountBits:0]       room;
  logic [1:0]               fill;
  logic [IndexBits-1:0]     tail;
  logic [IndexBits-1:0]     tail_second;

  logic                     release_first;
  logic                     release_second;
  logic [1:0]               released;
  logic [SkidCountBits:0]   owed_total;

  logic [IndexBits:0]       head_sum;
  logic [2:0]               kept_count;
  logic                     kept_present;
  logic [CountBits:0]       kept_space;
  logic [IndexBits:0]       taken_sum;
  logic [2:0]               taken_count;
  logic                     taken_present;
  logic                     taken_inside;
  logic [CountBits:0]       taken_space;

  // skid FIFO store, written at the transport's own pace
  for (genvar i = 0; i < SKID_DEPTH; i++) begin : g_skid
    clock_gate u_gate (
      .clk         (clk),
      .enable      (rd_valid && skid_write == SkidBits'(i)),
      .test_enable (test_enable),
      .gated_clk   (skid_clk[i])
    );

    logic [31:0] data;
    logic [1:0]  half;

    always_ff @(posedge skid_clk[i]) begin
      data <= rd_data;
      half <= rd_half;
    end

    assign skid_data[i] = data;
    assign skid_half[i] = half;
  end

  // next two halfwords of the stream
  always_comb begin
    if (skid_read == SkidBits'(SKID_DEPTH - 1))
      second_read = '0;
    else
      second_read = skid_read + 1'b1;

    first_data = skid_data[skid_read];
    second_data = skid_data[second_read];
    first_half = skid_half[skid_read] & {1'b1, !skip_low} & {2{skid_count != '0}};
    second_half = skid_half[second_read] & {2{skid_count > SkidCountBits'(1)}};
    first_single = ^first_half;

    halfword_first = first_half[0] ? first_data[15:0] : first_data[31:16];
    if (first_half == 2'b11)
      halfword_second = first_data[31:16];
    else if (second_half[0])
      halfword_second = second_data[15:0];
    else
      halfword_second = second_data[31:16];

    if (first_half == 2'b11 || (first_single && second_half != 2'b00))
      available = 2'd2;
    else if (first_single)
      available = 2'd1;
    else
      available = 2'd0;
  end

  // Room is judged from the count after the previous take and before this
  // one, which keeps the packer's late result out of the refill.
  always_comb begin
    level = window_count - CountBits'(take);
    room = (CountBits+1)'(WINDOW_DEPTH) - (CountBits+1)'(level);
    if (room < (CountBits+1)'(available))
      fill = room[1:0];
    else
      fill = available;
  end

  // head and tail of the window
  always_comb begin
    logic [IndexBits:0] head_wrap;
    logic [IndexBits:0] tail_sum;

    head_sum = (IndexBits+1)'(window_head) + (IndexBits+1)'(take);
    head_wrap = head_sum;
    if (head_wrap >= (IndexBits+1)'(WINDOW_DEPTH))
      head_wrap = head_wrap - (IndexBits+1)'(WINDOW_DEPTH);
    head = head_wrap[IndexBits-1:0];

    tail_sum = (IndexBits+1)'(window_head) + (IndexBits+1)'(window_count);
    if (tail_sum >= (IndexBits+1)'(WINDOW_DEPTH))
      tail_sum = tail_sum - (IndexBits+1)'(WINDOW_DEPTH);
    tail = tail_sum[IndexBits-1:0];

    if (tail == IndexBits'(WINDOW_DEPTH - 1))
      tail_second = '0;
    else
      tail_second = tail + 1'b1;
  end

  // window store
  for (genvar i = 0; i < WINDOW_DEPTH; i++) begin : g_entry
    assign entry_load[i] = (fill != 2'd0 && tail == IndexBits'(i)) || (fill == 2'd2 && tail_second == IndexBits'(i));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_load[i]),
      .test_enable (test_enable),
      .gated_clk   (entry_clk[i])
    );

    logic [15:0] halfword;

    always_ff @(posedge entry_clk[i]) begin
      if (tail == IndexBits'(i))
        halfword <= halfword_first;
      else
        halfword <= halfword_second;
    end

    assign entry[i] = halfword;
    assign window_data[16*i +: 16] = halfword;
  end

  // skid words used up by this fill
  always_comb begin
    release_first = fill == 2'd2 || (fill == 2'd1 && first_single);
    release_second = fill == 2'd2 && first_single && second_half != 2'b11;
    released = {1'b0, release_first} + {1'b0, release_second};
    owed_total = (SkidCountBits+1)'(owed) + (SkidCountBits+1)'(released);
  end

  // pointers, counts and credits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_write <= '0;
      skid_read <= '0;
      skid_count <= '0;
      skip_low <= 1'b0;
      owed <= '0;
      credit <= 1'b0;
      window_head <= '0;
      window_count <= '0;
    end else begin
      if (rd_valid) begin
        if (skid_write == SkidBits'(SKID_DEPTH - 1))
          skid_write <= '0;
        else
          skid_write <= skid_write + 1'b1;
      end

      if (release_second)
        skid_read <= (second_read == SkidBits'(SKID_DEPTH - 1)) ? '0 : second_read + 1'b1;
      else if (release_first)
        skid_read <= second_read;

      skid_count <= skid_count + SkidCountBits'(rd_valid) - SkidCountBits'(released);

      if (release_first)
        skip_low <= fill == 2'd2 && first_single && second_half == 2'b11;
      else if (fill == 2'd1)
        skip_low <= 1'b1;

      // Two words can be used up in one cycle while credits go back one at
      // a time, so the second one waits here.
      credit <= owed_total != '0;
      owed <= SkidCountBits'(owed_total - (SkidCountBits+1)'(owed_total != '0));

      window_head <= head;
      window_count <= level + CountBits'(fill);
    end
  end

  // Hit counts seen through a doubled index, so that a head plus an offset
  // below twice the depth needs no wrap before the lookup.
  always_comb begin
    for (int i = 0; i < 2**(IndexBits+1); i++) begin
      if (i < 2*WINDOW_DEPTH)
        entry_count[i] = entry[i % WINDOW_DEPTH][3:1];
      else
        entry_count[i] = 'x;
    end
  end

  // next head packet if the current one stays
  always_comb begin
    kept_present = level != '0 || fill != 2'd0;
    if (level != '0)
      kept_count = entry_count[head_sum];
    else
      kept_count = halfword_first[3:1];
    kept_space = (CountBits+1)'(level) + (CountBits+1)'(fill);
    // An absent header reads as zero hits so that no unknown value reaches
    // the packer's sums in four-state simulation.
    next_last_kept = kept_present ? kept_count : 3'd0;
    next_ready_kept = kept_present && (CountBits+1)'(kept_count) < kept_space;
  end

  // next head packet if the packer takes the current one in this cycle
  always_comb begin
    taken_sum = (IndexBits+1)'(window_head) + (IndexBits+1)'(take) + (IndexBits+1)'(packet_last) + 1'b1;
    taken_inside = level > CountBits'(packet_last) + 1'b1;
    taken_present = taken_inside || (level == CountBits'(packet_last) + 1'b1 && fill != 2'd0);
    if (taken_inside)
      taken_count = entry_count[taken_sum];
    else
      taken_count = halfword_first[3:1];
    taken_space = (CountBits+1)'(level) + (CountBits+1)'(fill) - (CountBits+1)'(packet_last) - 1'b1;
    next_last_taken = taken_present ? taken_count : 3'd0;
    next_ready_taken = taken_present && (CountBits+1)'(taken_count) < taken_space;
  end

endmodule
