// SRAM array of the kit's single-port macros that can hold one fault, chosen by plusargs.
module sram_fault_array #(
  parameter int WIDTH = 48
) (
  input  logic             A_CLK,
  input  logic             A_MEN,
  input  logic             A_WEN,
  input  logic             A_REN,
  input  logic [7:0]       A_ADDR,
  input  logic [WIDTH-1:0] A_DIN,
  output logic [WIDTH-1:0] A_DOUT,
  input  logic [WIDTH-1:0] A_BM,
  input  logic             A_BIST_CLK,
  input  logic             A_BIST_EN,
  input  logic             A_BIST_MEN,
  input  logic             A_BIST_WEN,
  input  logic             A_BIST_REN,
  input  logic [7:0]       A_BIST_ADDR,
  input  logic [WIDTH-1:0] A_BIST_DIN,
  input  logic [WIDTH-1:0] A_BIST_BM
);

  // FAULT SELECTION
  // +fault_class names the fault and +fault_macro a part of the instance
  // path. Only the instance whose path holds that part is armed.
  typedef enum {NONE, SA0, SA1, TF_UP, TF_DOWN, ALIAS, CF_INV, CF_IDEM, MASK} fault_t;

  string  fault_class   = "none";
  string  fault_macro   = "";
  fault_t fault         = NONE;
  int     fault_address = 0;  // word of the cell, or the word that the alias reaches
  int     fault_bit     = 0;  // cell, aggressor or mask bit
  int     fault_other   = 0;  // aliased address, or victim bit
  int     fault_rise    = 1;  // aggressor direction of a coupling fault
  int     fault_value   = 0;  // value that an idempotent coupling forces
  bit     armed         = 1'b0;
  string  path;

  function automatic bit path_holds(string path, string part);
    if (part.len() == 0 || part.len() > path.len())
      return 1'b0;
    for (int i = 0; i + part.len() <= path.len(); i++)
      if (path.substr(i, i + part.len() - 1) == part)
        return 1'b1;
    return 1'b0;
  endfunction

  initial begin
    path = $sformatf("%m");
    void'($value$plusargs("fault_class=%s", fault_class));
    void'($value$plusargs("fault_macro=%s", fault_macro));
    void'($value$plusargs("fault_address=%d", fault_address));
    void'($value$plusargs("fault_bit=%d", fault_bit));
    void'($value$plusargs("fault_other=%d", fault_other));
    void'($value$plusargs("fault_rise=%d", fault_rise));
    void'($value$plusargs("fault_value=%d", fault_value));
    case (fault_class)
      "none":    fault = NONE;
      "sa0":     fault = SA0;
      "sa1":     fault = SA1;
      "tf_up":   fault = TF_UP;
      "tf_down": fault = TF_DOWN;
      "alias":   fault = ALIAS;
      "cf_inv":  fault = CF_INV;
      "cf_idem": fault = CF_IDEM;
      "mask":    fault = MASK;
      default:   $fatal(1, "FAULT unknown class %s", fault_class);
    endcase
    if (fault != NONE && path_holds(path, fault_macro)) begin
      if (fault_address < 0 || fault_address > 255 || fault_bit < 0 || fault_bit >= WIDTH
          || fault == ALIAS && (fault_other < 0 || fault_other > 255 || fault_other == fault_address)
          || (fault == CF_INV || fault == CF_IDEM) && (fault_other < 0 || fault_other >= WIDTH || fault_other == fault_bit))
        $fatal(1, "FAULT out of range at %s: address %0d bit %0d other %0d", path, fault_address, fault_bit, fault_other);
      armed = 1'b1;
      $display("FAULT ARMED %s at %s address %0d bit %0d other %0d rise %0d value %0d width %0d",
               fault_class, path, fault_address, fault_bit, fault_other, fault_rise, fault_value, WIDTH);
    end
  end

  // BIST PORT SELECT
  // As in the kit's model, the enable switches the clock as well, so the
  // array runs on the BIST clock while it is high.
  logic             port_clk;
  logic             port_men;
  logic             port_wen;
  logic             port_ren;
  logic [7:0]       port_addr;
  logic [WIDTH-1:0] port_din;
  logic [WIDTH-1:0] port_bm;

  assign port_clk  = A_BIST_EN ? A_BIST_CLK  : A_CLK;
  assign port_men  = A_BIST_EN ? A_BIST_MEN  : A_MEN;
  assign port_wen  = A_BIST_EN ? A_BIST_WEN  : A_WEN;
  assign port_ren  = A_BIST_EN ? A_BIST_REN  : A_REN;
  assign port_addr = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  assign port_din  = A_BIST_EN ? A_BIST_DIN  : A_DIN;
  assign port_bm   = A_BIST_EN ? A_BIST_BM   : A_BM;

  // FAULT FUNCTIONS
  // An alias makes fault_other decode to the word of fault_address, so that
  // word answers both addresses and fault_other's own word is never reached.
  function automatic logic [7:0] decoded(logic [7:0] address);
    if (armed && fault == ALIAS && address == 8'(fault_other))
      return 8'(fault_address);
    return address;
  endfunction

  function automatic logic [WIDTH-1:0] write_mask(logic [WIDTH-1:0] mask);
    if (armed && fault == MASK)
      mask[fault_bit] = 1'b1;
    return mask;
  endfunction

  // A coupling fault acts on the word as written. Its victim takes the
  // inverted or the forced value when the same write moves the aggressor
  // in the fault's direction, whatever the write gave the victim.
  function automatic logic [WIDTH-1:0] stored(logic [7:0] row, logic [WIDTH-1:0] old_word,
                                              logic [WIDTH-1:0] new_word);
    logic [WIDTH-1:0] word;
    logic             aggressor_moved;
    word = new_word;
    if (!armed || row != 8'(fault_address))
      return word;
    aggressor_moved = fault_rise != 0 ? old_word[fault_bit] === 1'b0 && new_word[fault_bit] === 1'b1
                                      : old_word[fault_bit] === 1'b1 && new_word[fault_bit] === 1'b0;
    case (fault)
      SA0:     word[fault_bit] = 1'b0;
      SA1:     word[fault_bit] = 1'b1;
      TF_UP:   if (old_word[fault_bit] === 1'b0 && new_word[fault_bit] === 1'b1) word[fault_bit] = 1'b0;
      TF_DOWN: if (old_word[fault_bit] === 1'b1 && new_word[fault_bit] === 1'b0) word[fault_bit] = 1'b1;
      CF_INV:  if (aggressor_moved) word[fault_other] = ~new_word[fault_other];
      CF_IDEM: if (aggressor_moved) word[fault_other] = 1'(fault_value);
      default: ;
    endcase
    return word;
  endfunction

  function automatic logic [WIDTH-1:0] sensed(logic [7:0] row, logic [WIDTH-1:0] word);
    if (armed && row == 8'(fault_address) && fault == SA0)
      word[fault_bit] = 1'b0;
    if (armed && row == 8'(fault_address) && fault == SA1)
      word[fault_bit] = 1'b1;
    return word;
  endfunction

  // ARRAY
  logic [WIDTH-1:0] memory [0:255];
  logic [WIDTH-1:0] read_register;

  always @(posedge port_clk) begin
    logic [7:0]       row;
    logic [WIDTH-1:0] mask;
    logic [WIDTH-1:0] word;
    row = decoded(port_addr);
    if (port_men && port_wen) begin
      mask = write_mask(port_bm);
      word = stored(row, memory[row], (memory[row] & ~mask) | (port_din & mask));
      memory[row] <= word;
      if (port_ren)
        read_register <= word;
    end else if (port_men && port_ren) begin
      read_register <= sensed(row, memory[row]);
    end
  end

  assign A_DOUT = read_register;

endmodule

module RM_IHPSG13_1P_256x48_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [47:0] A_DIN,
  input  logic        A_DLY,
  output logic [47:0] A_DOUT,
  input  logic [47:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [47:0] A_BIST_DIN,
  input  logic [47:0] A_BIST_BM
);

  sram_fault_array #(.WIDTH(48)) u_array (.*);

endmodule

module RM_IHPSG13_1P_256x32_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM
);

  sram_fault_array #(.WIDTH(32)) u_array (.*);

endmodule
