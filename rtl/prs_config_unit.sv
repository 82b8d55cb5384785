// Turns configuration packets into partition commands and builds their replies.
module prs_config_unit
  import prs_pkg::*;
(
  input  logic                            core_clk,
  input  logic                            core_rst_n,
  input  logic                            test_mode,

  // REQUEST STREAM
  input  logic [63:0]                     cfg_in_data,
  input  logic                            cfg_in_first,
  input  logic                            cfg_in_last,
  input  logic                            cfg_in_valid,
  output logic                            cfg_in_ready,

  // REPLY STREAM
  output logic [63:0]                     cfg_out_data,
  output logic                            cfg_out_first,
  output logic                            cfg_out_last,
  output logic                            cfg_out_valid,
  input  logic                            cfg_out_ready,

  // PARTITION COMMANDS
  output logic [63:0]                     cfg_req_data,
  output logic                            cfg_req_last,
  output logic [PARTITIONS-1:0]           cfg_req_valid,
  input  logic [PARTITIONS-1:0]           cfg_req_ready,
  input  logic [PARTITIONS-1:0][63:0]     cfg_rsp_data,
  input  logic [PARTITIONS-1:0]           cfg_rsp_last,
  input  logic [PARTITIONS-1:0]           cfg_rsp_valid
);

  typedef enum logic [2:0] {
    IDLE,
    RECEIVE,
    CHECK,
    FORWARD,
    RESPONSE,
    REPLY
  } state_t;

  // PORT SIDE
  logic                   in_ready_q;
  logic                   open_q;                  // a packet is open at the port
  logic                   restart_q;               // a cut packet is being answered
  logic                   port_take;
  logic                   port_close;
  logic                   port_restart;

  // INPUT REGISTER
  logic [63:0]            in_data_q;
  logic                   in_first_q;
  logic                   in_last_q;
  logic                   in_valid_q;
  logic                   consume;
  logic                   restart;

  // PACKET BUFFER
  state_t                 state_q;
  logic [3:0][63:0]       buffer_q;                // header, then data words
  logic [3:0]             word_load;
  logic                   header_load;
  logic                   data_load;
  logic                   response_load;
  logic [2:0]             data_count_q;            // stops at 4, one word too many

  // HEADER CHECKS
  logic [3:0]             opcode;
  logic [3:0]             partition;
  logic                   opcode_good;
  logic                   partition_good;
  logic [1:0]             expected_words;
  logic [3:0]             check_status;

  // PARTITION SIDE
  logic [PARTITIONS-1:0]  target_q;
  logic [63:0]            req_data_q;
  logic                   req_last_q;
  logic                   req_valid_q;
  logic [1:0]             send_index_q;
  logic                   req_accept;
  logic                   req_load;
  logic                   req_clk;
  logic [63:0]            rsp_data;
  logic                   rsp_last;
  logic                   rsp_valid;
  logic [1:0]             rsp_count_q;

  // REPLY SIDE
  logic [63:0]            out_data_q;
  logic                   out_first_q;
  logic                   out_last_q;
  logic                   out_valid_q;
  logic [1:0]             out_index_q;
  logic [1:0]             reply_last_q;
  logic [3:0]             reply_status_q;
  logic                   out_accept;
  logic                   out_load;
  logic                   out_clk;
  logic                   reply_done;

  // PORT SIDE
  // The ready flag drops at the edge that takes a closing word, so it looks
  // at the port inputs directly instead of at the input register.
  assign port_take = cfg_in_valid & in_ready_q;
  assign port_restart = port_take & cfg_in_first & open_q;
  assign port_close = port_take & cfg_in_last & (cfg_in_first | open_q);
  assign reply_done = (state_q == REPLY) & out_accept & out_last_q;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      in_ready_q <= 1'b1;
      open_q <= 1'b0;
      restart_q <= 1'b0;
    end else begin
      if (port_take) begin
        open_q <= (cfg_in_first | open_q) & !cfg_in_last;
      end

      // A held first word that is also last waits for its own reply.
      if (port_close | port_restart) begin
        in_ready_q <= 1'b0;
      end else if (reply_done & (open_q | !restart_q)) begin
        in_ready_q <= 1'b1;
      end

      if (port_restart) begin
        restart_q <= 1'b1;
      end else if (reply_done) begin
        restart_q <= 1'b0;
      end
    end
  end

  assign cfg_in_ready = in_ready_q;

  // INPUT REGISTER
  // The register follows the port, valid or not, except while it holds the
  // word that cut a packet. The enable then comes from a flop, not from the port.
  always_ff @(posedge core_clk) begin
    if (!restart_q) begin
      in_data_q <= cfg_in_data;
      in_first_q <= cfg_in_first;
      in_last_q <= cfg_in_last;
    end
  end

  assign restart = (state_q == RECEIVE) & in_valid_q & in_first_q;
  assign consume = in_valid_q & ((state_q == IDLE) | ((state_q == RECEIVE) & !in_first_q));

  // HEADER CHECKS
  assign opcode = buffer_q[0][63:60];
  assign partition = buffer_q[0][59:56];
  assign opcode_good = (opcode >= OPCODE_TABLE_WRITE) & (opcode <= OPCODE_BIST_START);
  assign partition_good = partition < 4'(PARTITIONS);

  always_comb begin
    unique case (opcode)
      OPCODE_TABLE_WRITE:    expected_words = 2'd3;
      OPCODE_REGISTER_WRITE: expected_words = 2'd1;
      default:               expected_words = 2'd0;
    endcase
  end

  always_comb begin
    if (!opcode_good) begin
      check_status = REPLY_OPCODE;
    end else if (!partition_good) begin
      check_status = REPLY_PARTITION;
    end else if (data_count_q != {1'b0, expected_words}) begin
      check_status = REPLY_LENGTH;
    end else begin
      check_status = REPLY_OK;
    end
  end

  // PARTITION HANDSHAKES
  assign req_accept = req_valid_q & ((target_q & cfg_req_ready) != '0);
  assign rsp_valid = (target_q & cfg_rsp_valid) != '0;
  assign rsp_last = (target_q & cfg_rsp_last) != '0;

  always_comb begin
    rsp_data = '0;
    for (int p = 0; p < PARTITIONS; p++) begin
      rsp_data = rsp_data | ({64{target_q[p]}} & cfg_rsp_data[p]);
    end
  end

  assign out_accept = out_valid_q & cfg_out_ready;

  // CONTROL
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      state_q <= IDLE;
      in_valid_q <= 1'b0;
      req_valid_q <= 1'b0;
      out_valid_q <= 1'b0;
    end else begin
      in_valid_q <= port_take | (in_valid_q & !consume);

      unique case (state_q)
        IDLE: begin
          if (in_valid_q & in_first_q) begin
            state_q <= in_last_q ? CHECK : RECEIVE;
          end
        end

        RECEIVE: begin
          if (restart) begin
            state_q <= REPLY;
          end else if (in_valid_q & in_last_q) begin
            state_q <= CHECK;
          end
        end

        CHECK: begin
          if (check_status == REPLY_OK) begin
            state_q <= FORWARD;
            req_valid_q <= 1'b1;
          end else begin
            state_q <= REPLY;
          end
        end

        FORWARD: begin
          if (req_accept & req_last_q) begin
            state_q <= RESPONSE;
            req_valid_q <= 1'b0;
          end
        end

        RESPONSE: begin
          if (rsp_valid & rsp_last) begin
            state_q <= REPLY;
          end
        end

        REPLY: begin
          if (!out_valid_q) begin
            out_valid_q <= 1'b1;
          end else if (out_accept & out_last_q) begin
            state_q <= IDLE;
            out_valid_q <= 1'b0;
          end
        end
      endcase
    end
  end

  // PACKET BUFFER
  // Each word has its own clock gate. Request data words and response data
  // words share places 1 to 3, because the request has left before the
  // response comes.
  assign header_load = (state_q == IDLE) & in_valid_q & in_first_q;
  assign data_load = (state_q == RECEIVE) & in_valid_q & !in_first_q & (data_count_q < 3'd3);
  assign response_load = (state_q == RESPONSE) & rsp_valid & (rsp_count_q != 2'd0);

  always_comb begin
    word_load[0] = header_load;
    for (int w = 1; w < 4; w++) begin
      word_load[w] = (data_load & (data_count_q[1:0] == 2'(w - 1))) | (response_load & (rsp_count_q == 2'(w)));
    end
  end

  for (genvar w = 0; w < 4; w++) begin : g_word
    logic        word_clk;
    logic [63:0] word_q;

    prs_clock_gate u_word_gate (
      .clk       (core_clk),
      .enable    (word_load[w]),
      .test_mode (test_mode),
      .gated_clk (word_clk)
    );

    if (w == 0) begin : g_header
      always_ff @(posedge word_clk) begin
        word_q <= in_data_q;
      end
    end else begin : g_data
      always_ff @(posedge word_clk) begin
        word_q <= (state_q == RESPONSE) ? rsp_data : in_data_q;
      end
    end

    assign buffer_q[w] = word_q;
  end

  // COUNTS AND REPLY STATUS
  always_ff @(posedge core_clk) begin
    if (header_load) begin
      data_count_q <= 3'd0;
      send_index_q <= 2'd0;
      rsp_count_q <= 2'd0;
    end

    if (consume & (state_q == RECEIVE) & (data_count_q != 3'd4)) begin
      data_count_q <= data_count_q + 3'd1;
    end

    if (req_load) begin
      send_index_q <= send_index_q + 2'd1;
    end

    if (state_q == CHECK) begin
      target_q <= PARTITIONS'(1) << partition;
      reply_status_q <= check_status;
      reply_last_q <= 2'd0;
    end

    if (restart) begin
      reply_status_q <= REPLY_LENGTH;
      reply_last_q <= 2'd0;
    end

    // The first response word carries only the status.
    if ((state_q == RESPONSE) & rsp_valid) begin
      if (rsp_count_q == 2'd0) begin
        reply_status_q <= rsp_data[47:44];
      end
      rsp_count_q <= rsp_count_q + 2'd1;
      reply_last_q <= rsp_count_q;
    end
  end

  // REQUEST REGISTER
  assign req_load = ((state_q == CHECK) & (check_status == REPLY_OK)) | ((state_q == FORWARD) & req_accept & !req_last_q);

  prs_clock_gate u_request_gate (
    .clk       (core_clk),
    .enable    (req_load),
    .test_mode (test_mode),
    .gated_clk (req_clk)
  );

  always_ff @(posedge req_clk) begin
    req_data_q <= buffer_q[send_index_q];
    req_last_q <= send_index_q == expected_words;
  end

  // REPLY REGISTER
  // A clock gate takes cfg_out_ready, so the port drives one enable pin
  // instead of the select of every reply bit.
  assign out_load = (state_q == REPLY) & (!out_valid_q | cfg_out_ready);

  prs_clock_gate u_reply_gate (
    .clk       (core_clk),
    .enable    (out_load),
    .test_mode (test_mode),
    .gated_clk (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (!out_valid_q) begin
      out_data_q <= {buffer_q[0][63:48], reply_status_q, 44'b0};
      out_index_q <= 2'd1;
    end else begin
      out_data_q <= buffer_q[out_index_q];
      out_index_q <= out_index_q + 2'd1;
    end
  end

  // The framing bits are reset on the free clock, so that they are never
  // unknown after a reset, even before the first reply.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      out_first_q <= 1'b0;
      out_last_q <= 1'b0;
    end else if (out_load && !out_valid_q) begin
      out_first_q <= 1'b1;
      out_last_q <= reply_last_q == 2'd0;
    end else if (out_load) begin
      out_first_q <= 1'b0;
      out_last_q <= out_index_q == reply_last_q;
    end
  end

  // OUTPUTS
  assign cfg_out_data = out_data_q;
  assign cfg_out_first = out_first_q;
  assign cfg_out_last = out_last_q;
  assign cfg_out_valid = out_valid_q;

  assign cfg_req_data = req_data_q;
  assign cfg_req_last = req_last_q;
  assign cfg_req_valid = target_q & {PARTITIONS{req_valid_q}};

endmodule
