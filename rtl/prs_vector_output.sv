// Finished vectors of both contexts, sent in packet order as two beats.
module prs_vector_output
  import prs_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 test_mode,

  // FINISHED PACKETS
  input  logic                                 commit,
  input  logic                                 commit_context,
  input  logic [3:0]                           commit_status,
  input  logic [CONTEXTS-1:0][VECTOR_BITS-1:0] header_vector,
  output logic [CONTEXTS-1:0]                  busy,

  // PACKET ORDER
  input  logic                                 order_valid,
  input  logic                                 order_context,
  output logic                                 order_pop,

  // HEADER VECTOR BEATS
  output logic [BEAT_BITS-1:0]                 vec_data,
  output logic                                 vec_beat,
  output logic [3:0]                           vec_status,
  output logic                                 vec_valid,
  input  logic                                 vec_ready,

  output logic                                 empty
);

  logic [CONTEXTS-1:0]                  committed;
  logic [3:0]                           committed_status;
  logic [CONTEXTS-1:0]                  copy;
  logic [CONTEXTS-1:0]                  loaded;
  logic [CONTEXTS-1:0][3:0]             finished_status;
  logic [CONTEXTS-1:0][VECTOR_BITS-1:0] finished_vector;
  logic [VECTOR_BITS-1:0]               head_vector;
  logic                                 second;
  logic                                 load_beat;
  logic                                 beat_clk;
  logic [BEAT_BITS-1:0]                 beat_next;

  // FINISHED VECTORS
  // A commit is acted on one edge late, so that the late commit decision
  // drives only a few flops. The context's next turn in the compare stage is
  // later still, so busy is set in time. The last lanes of a packet reach its
  // header vector one edge after the commit, so the copy waits for the second
  // edge. The next packet of the context clears its vector only at the third.
  for (genvar c = 0; c < CONTEXTS; c++) begin : g_finished
    logic                   finished_clk;
    logic [VECTOR_BITS-1:0] value;

    prs_clock_gate u_gate (
      .clk       (clk),
      .enable    (copy[c]),
      .test_mode (test_mode),
      .gated_clk (finished_clk)
    );

    always_ff @(posedge finished_clk) begin
      value <= header_vector[c];
    end

    assign finished_vector[c] = value;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= '0;
      committed <= '0;
      copy <= '0;
      loaded <= '0;
    end else begin
      for (int c = 0; c < CONTEXTS; c++) begin
        committed[c] <= commit && (commit_context == 1'(c));
        copy[c] <= committed[c];
        if (committed[c]) begin
          busy[c] <= 1'b1;
        end else if (order_pop && (order_context == 1'(c))) begin
          busy[c] <= 1'b0;
        end
        if (copy[c]) begin
          loaded[c] <= 1'b1;
        end else if (order_pop && (order_context == 1'(c))) begin
          loaded[c] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    committed_status <= commit_status;
    for (int c = 0; c < CONTEXTS; c++) begin
      if (committed[c]) begin
        finished_status[c] <= committed_status;
      end
    end
  end

  // BEATS
  assign head_vector = finished_vector[order_context];
  assign load_beat = (!vec_valid || vec_ready) && order_valid && loaded[order_context];
  assign order_pop = load_beat && second;
  assign beat_next = second ? head_vector[VECTOR_BITS-1:BEAT_BITS] : head_vector[BEAT_BITS-1:0];

  prs_clock_gate u_beat_gate (
    .clk       (clk),
    .enable    (load_beat),
    .test_mode (test_mode),
    .gated_clk (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    vec_data <= beat_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vec_valid <= 1'b0;
      vec_beat <= 1'b0;
      vec_status <= STATUS_OK;
      second <= 1'b0;
    end else if (load_beat) begin
      vec_valid <= 1'b1;
      vec_beat <= second;
      vec_status <= finished_status[order_context];
      second <= !second;
    end else if (vec_ready) begin
      vec_valid <= 1'b0;
    end
  end

  assign empty = !(|busy) && !(|committed) && !vec_valid;

endmodule
