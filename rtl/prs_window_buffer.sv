// Input register, window queue and context windows of a partition.
module prs_window_buffer
  import prs_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 test_mode,

  // HEADER WINDOWS
  input  logic [WINDOW_BITS-1:0]               hdr_data,
  input  logic                                 hdr_valid,
  output logic                                 hdr_ready,
  input  logic                                 enable_next,

  // PACKET STARTS
  output logic                                 window_available,
  input  logic                                 start,
  input  logic                                 start_context,
  output logic [CONTEXTS-1:0][WINDOW_BITS-1:0] context_window,

  // PACKET ORDER
  output logic                                 order_valid,
  output logic                                 order_context,
  input  logic                                 order_pop,

  output logic                                 empty
);

  localparam int QUEUE_DEPTH = 2;
  localparam int ORDER_DEPTH = 4;

  logic                   accept;
  logic                   input_full;
  logic                   input_full_next;
  logic [WINDOW_BITS-1:0] input_window;
  logic                   input_clk;
  logic                   move;
  logic [1:0]             queue_count;
  logic [1:0]             queue_count_next;
  logic                   queue_write;
  logic                   queue_read;
  logic [QUEUE_DEPTH-1:0][WINDOW_BITS-1:0] queue_window;
  logic [WINDOW_BITS-1:0] head_window;
  logic                   ready_next;
  logic [ORDER_DEPTH-1:0] order_entry;
  logic [1:0]             order_head;
  logic [1:0]             order_tail;
  logic [2:0]             order_count;

  // INPUT REGISTER
  assign accept = hdr_valid && hdr_ready;

  prs_clock_gate u_input_gate (
    .clk       (clk),
    .enable    (accept),
    .test_mode (test_mode),
    .gated_clk (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_window <= hdr_data;
  end

  // QUEUE
  // The input register moves on only into a free entry, so a start at the
  // same edge frees room one cycle later. This keeps the late start signal
  // off the clock gate enables of the queue.
  assign move = input_full && (queue_count != 2'(QUEUE_DEPTH));
  assign input_full_next = accept || (input_full && !move);
  assign queue_count_next = queue_count + {1'b0, move} - {1'b0, start};

  for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : g_queue
    logic                   entry_clk;
    logic [WINDOW_BITS-1:0] value;

    prs_clock_gate u_gate (
      .clk       (clk),
      .enable    (move && (queue_write == 1'(e))),
      .test_mode (test_mode),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= input_window;
    end

    assign queue_window[e] = value;
  end

  assign head_window = queue_window[queue_read];
  assign window_available = (queue_count != 2'd0);

  // READY
  // The input register and the queue hold three windows, and ready stays
  // high while one of them will be free at the next edge. A start at this
  // edge is left out, to keep the late start decision off the ready flop.
  // Enable is never set during a BIST, so it alone gates the windows.
  assign ready_next = enable_next && !(input_full_next && (queue_count + {1'b0, move} == 2'(QUEUE_DEPTH)));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_full <= 1'b0;
      queue_count <= 2'd0;
      queue_write <= 1'b0;
      queue_read <= 1'b0;
      hdr_ready <= 1'b0;
    end else begin
      input_full <= input_full_next;
      queue_count <= queue_count_next;
      hdr_ready <= ready_next;
      if (move) begin
        queue_write <= !queue_write;
      end
      if (start) begin
        queue_read <= !queue_read;
      end
    end
  end

  // CONTEXT WINDOWS
  for (genvar c = 0; c < CONTEXTS; c++) begin : g_context
    logic                   context_clk;
    logic [WINDOW_BITS-1:0] value;

    prs_clock_gate u_gate (
      .clk       (clk),
      .enable    (start && (start_context == 1'(c))),
      .test_mode (test_mode),
      .gated_clk (context_clk)
    );

    always_ff @(posedge context_clk) begin
      value <= head_window;
    end

    assign context_window[c] = value;
  end

  // PACKET ORDER
  // Starts take windows in arrival order, so the contexts of the starts give
  // the order of the vectors. A context holds at most two packets, one
  // parsing and one finished.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_head <= 2'd0;
      order_tail <= 2'd0;
      order_count <= 3'd0;
    end else begin
      if (start) begin
        order_tail <= order_tail + 2'd1;
      end
      if (order_pop) begin
        order_head <= order_head + 2'd1;
      end
      order_count <= order_count + {2'b00, start} - {2'b00, order_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      order_entry[order_tail] <= start_context;
    end
  end

  assign order_valid = (order_count != 3'd0);
  assign order_context = order_entry[order_head];

  assign empty = !input_full && (queue_count == 2'd0);

endmodule
