// Faults of the test SRAM models, chosen per instance by plusargs.
package sram_fault_pkg;

  typedef enum {
    NONE,
    STUCK_0,
    STUCK_1,
    DECODER
  } kind_t;

  // A stuck bit reads as its value at one address. A decoder fault returns
  // the word at address ^ (1 << bit) when that address was the previous
  // access, as a word line that stays open would.
  typedef struct {
    kind_t kind;
    int    address;
    int    bit_index;
  } fault_t;

  localparam int FAULTS = 4;

  function automatic bit contains(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Fault N is given as +faultN_at=TEXT +faultN_kind=stuck0|stuck1|decoder
  // +faultN_address=A +faultN_bit=B, and applies to every instance whose
  // path contains TEXT.
  function automatic fault_t find(string path);
    fault_t fault = '{NONE, 0, 0};
    for (int n = 0; n < FAULTS; n++) begin
      string at;
      string kind;
      if (!$value$plusargs($sformatf("fault%0d_at=%%s", n), at) || !contains(path, at)) begin
        continue;
      end
      void'($value$plusargs($sformatf("fault%0d_kind=%%s", n), kind));
      void'($value$plusargs($sformatf("fault%0d_address=%%d", n), fault.address));
      void'($value$plusargs($sformatf("fault%0d_bit=%%d", n), fault.bit_index));
      case (kind)
        "stuck0":  fault.kind = STUCK_0;
        "stuck1":  fault.kind = STUCK_1;
        "decoder": fault.kind = DECODER;
        default:   $fatal(1, "%s: unknown fault kind '%s'", path, kind);
      endcase
      $display("%s: %s fault at address %0d, bit %0d", path, kind, fault.address, fault.bit_index);
      return fault;
    end
    return fault;
  endfunction

endpackage
