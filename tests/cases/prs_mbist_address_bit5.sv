// Bad input of the BIST fault test: bit 5 of the recorded failing address stuck at 0.
module prs_mbist
  import prs_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,

  // CONTROL
  input  logic                                  start,
  input  logic                                  idle,
  output logic                                  busy,
  output logic                                  done,
  output logic                                  fail,
  output logic [1:0]                            fail_sram,
  output logic [TABLE_ADDRESS_BITS-1:0]         fail_address,

  // TABLE SRAMS
  output logic                                  access,
  output logic                                  write,
  output logic                                  value,
  output logic [TABLE_ADDRESS_BITS-1:0]         address,
  input  logic [BANKS-1:0][TRANSITION_BITS-1:0] transition_data,
  input  logic [BANKS-1:0][ACTION_BITS-1:0]     action_data
);

  localparam logic [2:0] LAST_ELEMENT = 3'd6;
  localparam int SRAMS = 2 * BANKS;

  typedef enum logic [1:0] {
    STOPPED,
    DRAIN,
    MARCH
  } phase_t;

  phase_t                        phase;
  logic [2:0]                    element;
  logic [1:0]                    step;
  logic [TABLE_ADDRESS_BITS-1:0] index;
  logic [2:0]                    bit_index;
  logic                          last_step;
  logic                          descending;
  logic                          last_index;
  logic                          check_valid;
  logic                          check_value;
  logic [TABLE_ADDRESS_BITS-1:0] check_address;
  logic [SRAMS-1:0]              mismatch;
  logic [1:0]                    first_mismatch;

  assign busy = (phase != STOPPED);
  assign access = (phase == MARCH);

  // MARCH ELEMENTS
  // Elements 0 to 5 are March C-. Element 6 writes one at an address, reads
  // zero at its neighbour across address bit j, and writes zero back, so
  // that a decoder gate which holds the previous word line shows up.
  always_comb begin
    write = 1'b1;
    value = 1'b0;
    last_step = 1'b1;
    descending = 1'b0;
    case (element)
      3'd0: begin
        write = 1'b1;
        value = 1'b0;
      end
      3'd1: begin
        write = (step == 2'd1);
        value = (step == 2'd1);
        last_step = (step == 2'd1);
      end
      3'd2: begin
        write = (step == 2'd1);
        value = (step == 2'd0);
        last_step = (step == 2'd1);
      end
      3'd3: begin
        write = (step == 2'd1);
        value = (step == 2'd1);
        last_step = (step == 2'd1);
        descending = 1'b1;
      end
      3'd4: begin
        write = (step == 2'd1);
        value = (step == 2'd0);
        last_step = (step == 2'd1);
        descending = 1'b1;
      end
      3'd5: begin
        write = 1'b0;
        value = 1'b0;
      end
      default: begin
        write = (step != 2'd1);
        value = (step == 2'd0);
        last_step = (step == 2'd2);
      end
    endcase
  end

  always_comb begin
    address = descending ? ~index : index;
    if ((element == LAST_ELEMENT) && (step == 2'd1)) begin
      address = index ^ (TABLE_ADDRESS_BITS'(1) << bit_index);
    end
  end

  assign last_index = (index == '1);

  // SEQUENCE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= STOPPED;
      done <= 1'b0;
    end else begin
      case (phase)
        STOPPED: begin
          if (start) begin
            phase <= DRAIN;
            done <= 1'b0;
          end
        end
        DRAIN: begin
          if (idle) begin
            phase <= MARCH;
          end
        end
        MARCH: begin
          if (last_step && last_index && (element == LAST_ELEMENT) && (bit_index == 3'd7)) begin
            phase <= STOPPED;
            done <= 1'b1;
          end
        end
        default: begin
          phase <= STOPPED;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (phase != MARCH) begin
      element <= 3'd0;
      step <= 2'd0;
      index <= '0;
      bit_index <= 3'd0;
    end else if (!last_step) begin
      step <= step + 2'd1;
    end else begin
      step <= 2'd0;
      index <= index + 1'b1;
      if (last_index) begin
        if (element != LAST_ELEMENT) begin
          element <= element + 3'd1;
        end else begin
          bit_index <= bit_index + 3'd1;
        end
      end
    end
  end

  // READ CHECK
  always_ff @(posedge clk) begin
    check_value <= value;
    check_address <= address & 8'b1101_1111;
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      mismatch[2*b] = (transition_data[b] != {TRANSITION_BITS{check_value}});
      mismatch[2*b+1] = (action_data[b] != {ACTION_BITS{check_value}});
    end
    first_mismatch = 2'd0;
    for (int m = SRAMS - 1; m >= 0; m--) begin
      if (mismatch[m]) begin
        first_mismatch = 2'(m);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
      fail <= 1'b0;
      fail_sram <= 2'd0;
      fail_address <= '0;
    end else begin
      check_valid <= (phase == MARCH) && !write;
      if (start && (phase == STOPPED)) begin
        fail <= 1'b0;
        fail_sram <= 2'd0;
        fail_address <= '0;
      end else if (check_valid && (|mismatch) && !fail) begin
        fail <= 1'b1;
        fail_sram <= first_mismatch;
        fail_address <= check_address;
      end
    end
  end

endmodule
