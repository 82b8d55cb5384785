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
  input  logic                                 started,

  // CONTEXT WINDOWS
  input  logic [WINDOW_SELECT_COPIES-1:0]      fetch_context,
  input  logic [WINDOW_SELECT_COPIES-1:0]      compare_context,
  input  logic                                 shift,
  input  logic [LENGTH_BITS-1:0]               shift_length,
  output logic [WINDOW_BITS-1:0]               fetch_window,
  output logic [WINDOW_BITS-1:0]               compare_window,

  // PACKET ORDER
  output logic                                 order_valid,
  output logic                                 order_context,
  input  logic                                 order_pop,

  output logic                                 empty
);

  localparam int QUEUE_DEPTH = 2;
  localparam int ORDER_DEPTH = 4;
  localparam int COPY_BYTES = WINDOW_BYTES / WINDOW_SELECT_COPIES;

  logic                                  accept;
  logic                                  input_full;
  logic                                  input_full_next;
  logic [WINDOW_BITS-1:0]                input_window;
  logic                                  input_clk;
  logic                                  move;
  logic [1:0]                            queue_held;
  logic [1:0]                            queue_count;
  logic                                  queue_write;
  logic [WINDOW_SELECT_COPIES-1:0]       queue_read;
  logic [QUEUE_DEPTH-1:0][WINDOW_BITS-1:0] queue_window;
  logic [WINDOW_BITS-1:0]                head_window;
  logic                                  ready_next;
  logic [CONTEXTS-1:0][WINDOW_BITS-1:0]  context_window;
  logic [WINDOW_BITS-1:0]                shifted_window;
  logic [ORDER_DEPTH-1:0]                order_entry;
  logic [1:0]                            order_head;
  logic [1:0]                            order_tail;
  logic [2:0]                            order_count;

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
  // A start is acted on one edge late, while its first state is fetched, so
  // that the late start decision stays off this logic. Until then the started
  // window stays at the queue head, and the queue counts it as gone. The
  // input register moves on only into a free entry, so a start frees room one
  // cycle later.
  assign queue_count = queue_held - {1'b0, started};
  assign move = input_full && (queue_count != 2'(QUEUE_DEPTH));
  assign input_full_next = accept || (input_full && !move);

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

  // Each copy of the read pointer drives one part of the head window.
  always_comb begin
    for (int b = 0; b < WINDOW_BYTES; b++) begin
      head_window[8*b +: 8] = queue_window[queue_read[b / COPY_BYTES]][8*b +: 8];
    end
  end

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
      queue_held <= 2'd0;
      queue_write <= 1'b0;
      queue_read <= '0;
      hdr_ready <= 1'b0;
    end else begin
      input_full <= input_full_next;
      queue_held <= queue_count + {1'b0, move};
      hdr_ready <= ready_next;
      if (move) begin
        queue_write <= !queue_write;
      end
      if (started) begin
        queue_read <= ~queue_read;
      end
    end
  end

  // HEADER SHIFT
  // Byte 0 of a context window is the first byte of the current header, and
  // bytes past the end of the window read as zero. Each copy of the context
  // number drives one part of the window.
  always_comb begin
    for (int b = 0; b < WINDOW_BYTES; b++) begin
      compare_window[8*b +: 8] = context_window[compare_context[b / COPY_BYTES]][8*b +: 8];
    end
  end

  // Each stage moves the window down by a power of two bytes, and a length
  // of 64 or more clears it.
  always_comb begin
    logic [WINDOW_BITS-1:0] stage;
    stage = compare_window;
    for (int k = 0; k < BYTE_INDEX_BITS; k++) begin
      if (shift_length[k]) begin
        stage = stage >> (8 << k);
      end
    end
    shifted_window = shift_length[BYTE_INDEX_BITS] ? '0 : stage;
  end

  // CONTEXT WINDOWS
  // A started context loads its window from the queue head at the end of its
  // first fetch cycle. At the end of each compare cycle with a fresh state
  // the window is shifted, also when the packet ends there, because the next
  // start reloads it anyway.
  for (genvar c = 0; c < CONTEXTS; c++) begin : g_context
    logic                   load;
    logic                   context_clk;
    logic [WINDOW_BITS-1:0] value;

    assign load = (started && (fetch_context[0] == 1'(c))) || (shift && (compare_context[0] == 1'(c)));

    prs_clock_gate u_gate (
      .clk       (clk),
      .enable    (load),
      .test_mode (test_mode),
      .gated_clk (context_clk)
    );

    always_ff @(posedge context_clk) begin
      for (int b = 0; b < WINDOW_BYTES; b++) begin
        value[8*b +: 8] <= (fetch_context[b / COPY_BYTES] == 1'(c)) ? head_window[8*b +: 8] : shifted_window[8*b +: 8];
      end
    end

    assign context_window[c] = value;
  end

  // FETCH WINDOW
  // The first state of a packet reads the queue head, which its context
  // window takes only at the end of this cycle.
  always_comb begin
    for (int b = 0; b < WINDOW_BYTES; b++) begin
      if (started) begin
        fetch_window[8*b +: 8] = head_window[8*b +: 8];
      end else begin
        fetch_window[8*b +: 8] = context_window[fetch_context[b / COPY_BYTES]][8*b +: 8];
      end
    end
  end

  // PACKET ORDER
  // Starts take windows in arrival order, so the contexts of the starts give
  // the order of the vectors. A context holds at most two packets, one
  // parsing and one finished. The started context is in the fetch stage.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_head <= 2'd0;
      order_tail <= 2'd0;
      order_count <= 3'd0;
    end else begin
      if (started) begin
        order_tail <= order_tail + 2'd1;
      end
      if (order_pop) begin
        order_head <= order_head + 2'd1;
      end
      order_count <= order_count + {2'b00, started} - {2'b00, order_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (started) begin
      order_entry[order_tail] <= fetch_context[0];
    end
  end

  assign order_valid = (order_count != 3'd0);
  assign order_context = order_entry[order_head];

  // A window started at the last edge still counts here, which keeps the
  // late start off the idle flag. The engine is busy with it anyway.
  assign empty = !input_full && (queue_held == 2'd0);

endmodule
