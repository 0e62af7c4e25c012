// Frame scheduler: bunch phase and counter, trigger-primitive path and frame output.
// The first fc_bcr after the working copy is loaded fixes the phase for good, and
// later ones only reload the bunch counter in phase 2 or count as mismatches. The
// phase and lock registers describe the pin cycle held in the input registers, so
// they go straight out to the channels as bx_*. Each frame word is assembled from
// the crossbar output and, for word 0, the primitive pipeline and bunch counter.
module frame_sched (
  input  logic         clk,
  input  logic         rst_n,

  // pins
  input  logic         fc_bcr,
  input  logic         fc_l1a,
  input  logic [7:0]   sc_data,
  input  logic [39:0]  ch_tp,

  // working copy and buffer state
  input  logic         cfg_loaded,
  input  logic [11:0]  bunch_offset,
  input  logic [7:0]   chan_over,

  // crossbar
  input  logic [127:0] xbar_data,

  // frame output and throttle
  output logic [127:0] frame_data,
  output logic         frame_sof,
  output logic         frame_valid,
  output logic         throttle,

  // to the channels and the packer
  output logic [1:0]   bx_phase,
  output logic         bx_locked,
  output logic         bx_l1a,
  output logic [11:0]  bx_id,
  output logic [1:0]   pack_word,
  output logic         pack_run,

  output logic         bcr_mismatch_event
);

  localparam logic [11:0] LAST_BUNCH = 12'd3563;

  // Fast command inputs
  logic bcr_in;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bcr_in <= 1'b0;
      bx_l1a <= 1'b0;
    end else begin
      bcr_in <= fc_bcr;
      bx_l1a <= fc_l1a;
    end
  end

  // Lock, phase and bunch counter
  logic [11:0] id_following;

  assign id_following = (bx_id >= LAST_BUNCH) ? 12'd0 : bx_id + 12'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bx_locked <= 1'b0;
      bx_phase  <= 2'd0;
      bx_id     <= 12'd0;
    end else if (!bx_locked) begin
      if (bcr_in && cfg_loaded) begin
        bx_locked <= 1'b1;
        bx_phase  <= 2'd0;
        bx_id     <= bunch_offset;
      end
    end else if (bx_phase == 2'd2) begin
      bx_phase <= 2'd0;
      bx_id    <= bcr_in ? bunch_offset : id_following;
    end else begin
      bx_phase <= bx_phase + 2'd1;
    end
  end

  assign pack_word = bx_phase;

  // Mismatch check
  logic bcr_agrees;

  assign bcr_agrees = bx_phase == 2'd2 && id_following == bunch_offset;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bcr_mismatch_event <= 1'b0;
    end else begin
      bcr_mismatch_event <= bx_locked && bcr_in && !bcr_agrees;
    end
  end

  // Throttle
  // The flop holds the inverse because the kit's flops only reset to 0 and
  // throttle must be high during reset.
  logic throttle_n;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      throttle_n <= 1'b0;
    end else begin
      throttle_n <= bx_locked && !(|chan_over);
    end
  end

  assign throttle = !throttle_n;

  // Frame run and word 0 marks
  logic [1:0] locked_delay;
  logic       word_run;
  logic       word_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      locked_delay <= 2'd0;
      pack_run     <= 1'b0;
      word_run     <= 1'b0;
      word_first   <= 1'b0;
    end else begin
      locked_delay <= {locked_delay[0], bx_locked};
      pack_run     <= locked_delay[1];
      word_run     <= pack_run;
      word_first   <= pack_run && pack_word == 2'd0;
    end
  end

  // Primitive and slow-control pipeline
  // Four stages that shift every cycle, the first being the input register, and
  // the frame register as the fifth. Word 0 takes the phase 1 sample from the last.
  logic [3:0][47:0] primitive_pipe;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      primitive_pipe <= '0;
    end else begin
      primitive_pipe <= {primitive_pipe[2:0], ch_tp, sc_data};
    end
  end

  // Bunch counter of the frame
  logic [11:0] frame_bunch;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_bunch <= 12'd0;
    end else if (bx_phase == 2'd2) begin
      frame_bunch <= bx_id;
    end
  end

  // Frame output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_data  <= '0;
      frame_sof   <= 1'b0;
      frame_valid <= 1'b0;
    end else begin
      frame_sof   <= word_first;
      frame_valid <= word_run;
      if (!word_run) begin
        frame_data <= '0;
      end else if (word_first) begin
        frame_data <= {4'b1010, frame_bunch, primitive_pipe[3], xbar_data[63:0]};
      end else begin
        frame_data <= xbar_data;
      end
    end
  end

endmodule
