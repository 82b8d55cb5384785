// Bad input of the BIST fault test: the BIST register reads SRAM 0 whichever failed.
module prs_table_port
  import prs_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 test_mode,

  // COMMANDS
  input  logic [63:0]                          cfg_req_data,
  input  logic                                 cfg_req_last,
  input  logic                                 cfg_req_valid,
  output logic                                 cfg_req_ready,
  output logic [63:0]                          cfg_rsp_data,
  output logic                                 cfg_rsp_last,
  output logic                                 cfg_rsp_valid,

  // REGISTERS
  output logic                                 enable_next,
  output logic [TABLE_ADDRESS_BITS-1:0]        start_address,
  input  logic                                 idle,

  // BIST
  output logic                                 bist_start,
  input  logic                                 bist_busy,
  input  logic                                 bist_done,
  input  logic                                 bist_fail,
  input  logic [1:0]                           bist_sram,
  input  logic [TABLE_ADDRESS_BITS-1:0]        bist_address,
  input  logic                                 bist_access,
  input  logic                                 bist_write,
  input  logic                                 bist_value,
  input  logic [TABLE_ADDRESS_BITS-1:0]        bist_access_address,

  // TABLE SRAMS
  output logic                                 test_access,
  output logic                                 test_write,
  output logic [BANKS-1:0]                     test_bank,
  output logic [TABLE_ADDRESS_BITS-1:0]        test_address,
  output logic [ENTRY_BITS-1:0]                test_write_data,
  input  logic [BANKS-1:0][TRANSITION_BITS-1:0] transition_data,
  input  logic [BANKS-1:0][ACTION_BITS-1:0]    action_data
);

  localparam int WORDS = ENTRY_BITS / 64;

  typedef enum logic [2:0] {
    COLLECT,
    DECODE,
    ACCESS,
    CAPTURE,
    REPLY
  } phase_t;

  phase_t                             phase;
  logic                               enable;
  logic                               take;
  logic [1:0]                         word_count;
  logic [3:0]                         opcode;
  logic                               bank;
  logic [TABLE_ADDRESS_BITS-1:0]      address;
  logic [WORDS-1:0][63:0]             entry;
  logic [WORDS-1:0][63:0]             entry_next;
  logic [WORDS-1:0]                   entry_load;
  logic [WORDS-1:0][63:0]             read_entry;
  logic                               table_command;
  logic                               register_read;
  logic                               register_write;
  logic                               bist_command;
  logic                               register_known;
  logic                               register_writable;
  logic [3:0]                         status;
  logic [63:0]                        register_value;
  logic [1:0]                         reply_index;
  logic [63:0]                        reply_word;
  logic [1:0]                         reply_left;
  logic                               port_access;

  // COMMAND WORDS
  assign take = cfg_req_valid && cfg_req_ready;

  always_ff @(posedge clk) begin
    if (take && (word_count == 2'd0)) begin
      opcode <= cfg_req_data[63:60];
      bank <= cfg_req_data[8];
      address <= cfg_req_data[7:0];
    end
  end

  // DECODE
  assign table_command = (opcode == OPCODE_TABLE_WRITE) || (opcode == OPCODE_TABLE_READ);
  assign register_write = (opcode == OPCODE_REGISTER_WRITE);
  assign register_read = (opcode == OPCODE_REGISTER_READ);
  assign bist_command = (opcode == OPCODE_BIST_START);
  assign register_writable = (address == REGISTER_CONTROL) || (address == REGISTER_START);
  assign register_known = register_writable || (address == REGISTER_BIST) || (address == REGISTER_IDLE);

  always_comb begin
    if (bist_busy && (table_command || register_write || bist_command)) begin
      status = REPLY_BUSY;
    end else if ((register_write && !register_writable) || (register_read && !register_known)) begin
      status = REPLY_REGISTER;
    end else begin
      status = REPLY_OK;
    end
  end

  always_comb begin
    register_value = '0;
    case (address)
      REGISTER_CONTROL: register_value[0] = enable;
      REGISTER_START:   register_value[TABLE_ADDRESS_BITS-1:0] = start_address;
      REGISTER_BIST: begin
        register_value[0] = bist_done;
        register_value[1] = bist_fail;
        register_value[2] = bist_busy;
        register_value[9:8] = 2'd0;
        register_value[23:16] = bist_address;
      end
      REGISTER_IDLE:    register_value[0] = idle;
      default:          register_value = '0;
    endcase
  end

  // ENABLE
  // A BIST start clears the bit. The window buffer takes the next value, so
  // that its ready flop follows the bit without a cycle of delay.
  always_comb begin
    enable_next = enable;
    if ((phase == DECODE) && (status == REPLY_OK)) begin
      if (register_write && (address == REGISTER_CONTROL)) begin
        enable_next = entry[0][0];
      end
      if (bist_command) begin
        enable_next = 1'b0;
      end
    end
  end

  // ENTRY WORDS
  // Data words of a command, the register value of a read or the entry read
  // from the SRAMs.
  for (genvar w = 0; w < WORDS; w++) begin : g_read_word
    if (w < TRANSITION_BITS / 64) begin : g_transition
      assign read_entry[w] = transition_data[bank][64*w +: 64];
    end else begin : g_action
      assign read_entry[w] = action_data[bank];
    end
  end

  always_comb begin
    for (int w = 0; w < WORDS; w++) begin
      entry_load[w] = (phase == CAPTURE) || (take && (word_count == 2'(w + 1)));
      entry_next[w] = (phase == CAPTURE) ? read_entry[w] : cfg_req_data;
    end
    if ((phase == DECODE) && register_read) begin
      entry_load[0] = 1'b1;
      entry_next[0] = register_value;
    end
  end

  for (genvar w = 0; w < WORDS; w++) begin : g_entry
    logic        word_clk;
    logic [63:0] value;

    prs_clock_gate u_gate (
      .clk       (clk),
      .enable    (entry_load[w]),
      .test_mode (test_mode),
      .gated_clk (word_clk)
    );

    always_ff @(posedge word_clk) begin
      value <= entry_next[w];
    end

    assign entry[w] = value;
  end

  // SEQUENCE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= COLLECT;
      cfg_req_ready <= 1'b0;
      word_count <= 2'd0;
      cfg_rsp_valid <= 1'b0;
      cfg_rsp_last <= 1'b0;
      reply_left <= 2'd0;
      enable <= 1'b0;
      start_address <= '0;
      bist_start <= 1'b0;
    end else begin
      enable <= enable_next;
      bist_start <= 1'b0;
      case (phase)
        COLLECT: begin
          cfg_req_ready <= 1'b1;
          if (take) begin
            if (word_count != 2'(WORDS)) begin
              word_count <= word_count + 2'd1;
            end
            if (cfg_req_last) begin
              cfg_req_ready <= 1'b0;
              word_count <= 2'd0;
              phase <= DECODE;
            end
          end
        end

        DECODE: begin
          if (table_command && (status == REPLY_OK)) begin
            phase <= ACCESS;
          end else begin
            cfg_rsp_valid <= 1'b1;
            cfg_rsp_last <= !(register_read && (status == REPLY_OK));
            reply_left <= (register_read && (status == REPLY_OK)) ? 2'd1 : 2'd0;
            phase <= REPLY;
          end
          if (register_write && (status == REPLY_OK) && (address == REGISTER_START)) begin
            start_address <= entry[0][TABLE_ADDRESS_BITS-1:0];
          end
          if (bist_command && (status == REPLY_OK)) begin
            bist_start <= 1'b1;
          end
        end

        ACCESS: begin
          if (opcode == OPCODE_TABLE_READ) begin
            phase <= CAPTURE;
          end else begin
            cfg_rsp_valid <= 1'b1;
            cfg_rsp_last <= 1'b1;
            reply_left <= 2'd0;
            phase <= REPLY;
          end
        end

        CAPTURE: begin
          cfg_rsp_valid <= 1'b1;
          cfg_rsp_last <= 1'b0;
          reply_left <= 2'(WORDS);
          phase <= REPLY;
        end

        REPLY: begin
          if (reply_left != 2'd0) begin
            reply_left <= reply_left - 2'd1;
            cfg_rsp_last <= (reply_left == 2'd1);
          end else begin
            cfg_rsp_valid <= 1'b0;
            cfg_rsp_last <= 1'b0;
            cfg_req_ready <= 1'b1;
            phase <= COLLECT;
          end
        end

        default: begin
          phase <= COLLECT;
        end
      endcase
    end
  end

  // RESPONSE WORDS
  // The status word goes first, then the entry words in order. A table
  // command reaches its status word only with an OK status.
  always_comb begin
    case (reply_index)
      2'd0:    reply_word = entry[0];
      2'd1:    reply_word = entry[1];
      default: reply_word = entry[2];
    endcase
  end

  always_ff @(posedge clk) begin
    if ((phase == REPLY) && (reply_left != 2'd0)) begin
      cfg_rsp_data <= reply_word;
      reply_index <= reply_index + 2'd1;
    end else begin
      cfg_rsp_data <= {16'h0000, status, 44'h0};
      reply_index <= 2'd0;
    end
  end

  // SRAM ACCESS
  // The header fields hold still until the reply has been sent, so they
  // drive the SRAMs directly. The port and the march never run together,
  // because table commands get a busy reply while a BIST is pending or
  // running.
  assign port_access = (phase == ACCESS);
  assign test_access = port_access || bist_access;
  assign test_write = port_access ? (opcode == OPCODE_TABLE_WRITE) : bist_write;
  assign test_bank = port_access ? {bank, !bank} : {BANKS{bist_access}};
  assign test_address = port_access ? address : bist_access_address;
  assign test_write_data = bist_access ? {ENTRY_BITS{bist_value}} : entry;

endmodule
