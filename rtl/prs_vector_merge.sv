// Collects the vector beats of the six partitions and sends whole vectors in round-robin order.
module prs_vector_merge
  import prs_pkg::*;
(
  input  logic                                 core_clk,
  input  logic                                 core_rst_n,
  input  logic                                 test_mode,

  // PARTITION BEATS
  input  logic [PARTITIONS-1:0][BEAT_BITS-1:0] beat_data,
  input  logic [PARTITIONS-1:0]                beat_index,
  input  logic [PARTITIONS-1:0][3:0]           beat_status,
  input  logic [PARTITIONS-1:0]                beat_valid,
  output logic [PARTITIONS-1:0]                beat_ready,

  // HEADER VECTOR
  output logic [VECTOR_BITS-1:0]               vec_data,
  output logic [2:0]                           vec_port,
  output logic [3:0]                           vec_status,
  output logic                                 vec_valid,
  input  logic                                 vec_ready
);

  localparam int SELECT_COPIES = 8;
  localparam int SLICE_BITS = VECTOR_BITS / SELECT_COPIES;

  // ASSEMBLY REGISTERS
  logic [PARTITIONS-1:0][VECTOR_BITS-1:0] assembled;
  logic [PARTITIONS-1:0][3:0]             assembled_status;
  logic [PARTITIONS-1:0]                  full_q;
  logic [PARTITIONS-1:0]                  load_low;
  logic [PARTITIONS-1:0]                  load_high;

  // ARBITER
  logic [PARTITIONS-1:0]                  grant_q;       // one-hot, moves at the next edge with room
  logic [SELECT_COPIES-1:0][PARTITIONS-1:0] select_q;    // copies of grant_q, one per data slice
  logic [PARTITIONS-1:0]                  next_grant;
  logic [PARTITIONS-1:0]                  after_last_q;  // partitions after the last granted
  logic [PARTITIONS-1:0]                  waiting;
  logic [PARTITIONS-1:0]                  after_grant;
  logic [PARTITIONS-1:0]                  next_after_last;
  logic [PARTITIONS-1:0]                  after_waiting;
  logic [PARTITIONS-1:0]                  candidates;
  logic [2:0]                             grant_port;
  logic [VECTOR_BITS-1:0]                 grant_data;
  logic [3:0]                             grant_status;
  logic                                   take;

  // OUTPUT AND SKID REGISTERS
  logic [VECTOR_BITS-1:0]                 vec_data_q;
  logic [2:0]                             vec_port_q;
  logic [3:0]                             vec_status_q;
  logic                                   vec_valid_q;
  logic [VECTOR_BITS-1:0]                 skid_data_q;
  logic [2:0]                             skid_port_q;
  logic [3:0]                             skid_status_q;
  logic                                   skid_valid_q;
  logic [SELECT_COPIES-1:0]               skid_select_q; // copies of skid_valid_q, one per data slice
  logic                                   out_free;
  logic                                   load_out;
  logic                                   load_skid;
  logic [SELECT_COPIES-1:0]               out_clk;       // one gate per data slice
  logic [SELECT_COPIES-1:0]               skid_clk;

  // BEAT INTAKE
  assign beat_ready = ~full_q;
  assign load_low = beat_valid & ~full_q & ~beat_index;
  assign load_high = beat_valid & ~full_q & beat_index;

  // Each half has its own clock gate, because the banks are the widest in the
  // top and toggle only when a beat lands.
  for (genvar p = 0; p < PARTITIONS; p++) begin : g_assembly
    logic                 low_clk;
    logic                 high_clk;
    logic [BEAT_BITS-1:0] low_q;                   // slots 0 to 23
    logic [BEAT_BITS-1:0] high_q;                  // slots 24 to 47
    logic [3:0]           status_q;

    prs_clock_gate u_low_gate (
      .clk       (core_clk),
      .enable    (load_low[p]),
      .test_mode (test_mode),
      .gated_clk (low_clk)
    );

    prs_clock_gate u_high_gate (
      .clk       (core_clk),
      .enable    (load_high[p]),
      .test_mode (test_mode),
      .gated_clk (high_clk)
    );

    always_ff @(posedge low_clk) begin
      low_q <= beat_data[p];
    end

    always_ff @(posedge high_clk) begin
      high_q <= beat_data[p];
      status_q <= beat_status[p];
    end

    assign assembled[p] = {high_q, low_q};
    assign assembled_status[p] = status_q;
  end

  // ROUND ROBIN
  // The grant is registered, so the 768-bit select starts at a flop. A vector
  // completed at an edge takes part from the next arbitration on.
  assign take = (grant_q != '0) & !skid_valid_q;
  assign waiting = full_q & ~(grant_q & {PARTITIONS{take}});

  always_comb begin
    logic granted_below;
    granted_below = 1'b0;
    for (int p = 0; p < PARTITIONS; p++) begin
      after_grant[p] = granted_below;
      granted_below = granted_below | grant_q[p];
    end
  end

  assign next_after_last = take ? after_grant : after_last_q;
  assign after_waiting = waiting & next_after_last;
  assign candidates = (after_waiting != '0) ? after_waiting : waiting;
  assign next_grant = candidates & ~(candidates - 1'b1);

  // Clearing the mask after reset gives partition 0 the first grant.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      full_q <= '0;
      after_last_q <= '0;
      grant_q <= '0;
    end else begin
      full_q <= waiting | load_high;
      after_last_q <= next_after_last;
      grant_q <= next_grant;
    end
  end

  // The select drives 775 bits. Copies of the grant take that load, one per
  // slice of the vector, so the arbiter loop sees a flop with a light output
  // and each select tree stays within its slice.
  always_ff @(posedge core_clk) begin
    select_q <= {SELECT_COPIES{next_grant}};
  end

  // GRANTED VECTOR
  always_comb begin
    grant_port = '0;
    grant_data = '0;
    grant_status = '0;
    for (int p = 0; p < PARTITIONS; p++) begin
      if (select_q[0][p]) begin
        grant_port = 3'(p);
      end
      grant_status = grant_status | ({4{select_q[0][p]}} & assembled_status[p]);
      for (int c = 0; c < SELECT_COPIES; c++) begin
        grant_data[c*SLICE_BITS +: SLICE_BITS] = grant_data[c*SLICE_BITS +: SLICE_BITS] | ({SLICE_BITS{select_q[c][p]}} & assembled[p][c*SLICE_BITS +: SLICE_BITS]);
      end
    end
  end

  // OUTPUT STAGE
  // The arbiter looks only at the skid flag, so vec_ready reaches no more
  // than the clock gate enables and the two valid flags. Each data slice has
  // its own output and skid gates beside its registers. A single gate for
  // the whole vector sat at the root of a 300 ps subtree along the east
  // strip, and vec_ready missed its enable by 44 ps at sign-off.
  assign out_free = !vec_valid_q | vec_ready;
  assign load_out = out_free & (skid_valid_q | take);
  assign load_skid = take & !out_free;

  for (genvar c = 0; c < SELECT_COPIES; c++) begin : g_slice_gate
    prs_clock_gate u_out_gate (
      .clk       (core_clk),
      .enable    (load_out),
      .test_mode (test_mode),
      .gated_clk (out_clk[c])
    );

    prs_clock_gate u_skid_gate (
      .clk       (core_clk),
      .enable    (load_skid),
      .test_mode (test_mode),
      .gated_clk (skid_clk[c])
    );
  end

  // The skid flag is copied for the same reason as the grant.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      vec_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
      skid_select_q <= '0;
    end else if (out_free) begin
      vec_valid_q <= skid_valid_q | take;
      skid_valid_q <= 1'b0;
      skid_select_q <= '0;
    end else if (take) begin
      skid_valid_q <= 1'b1;
      skid_select_q <= '1;
    end
  end

  for (genvar c = 0; c < SELECT_COPIES; c++) begin : g_slice
    always_ff @(posedge out_clk[c]) begin
      if (skid_select_q[c]) begin
        vec_data_q[c*SLICE_BITS +: SLICE_BITS] <= skid_data_q[c*SLICE_BITS +: SLICE_BITS];
      end else begin
        vec_data_q[c*SLICE_BITS +: SLICE_BITS] <= grant_data[c*SLICE_BITS +: SLICE_BITS];
      end
    end

    always_ff @(posedge skid_clk[c]) begin
      skid_data_q[c*SLICE_BITS +: SLICE_BITS] <= grant_data[c*SLICE_BITS +: SLICE_BITS];
    end
  end

  // Port and status are reset on the free clock, so that they are never
  // unknown after a reset, even before the first vector.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      vec_port_q <= '0;
      vec_status_q <= '0;
    end else if (load_out && skid_select_q[0]) begin
      vec_port_q <= skid_port_q;
      vec_status_q <= skid_status_q;
    end else if (load_out) begin
      vec_port_q <= grant_port;
      vec_status_q <= grant_status;
    end
  end

  always_ff @(posedge skid_clk[0]) begin
    skid_port_q <= grant_port;
    skid_status_q <= grant_status;
  end

  assign vec_data = vec_data_q;
  assign vec_port = vec_port_q;
  assign vec_status = vec_status_q;
  assign vec_valid = vec_valid_q;

endmodule
