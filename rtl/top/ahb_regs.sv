// Register file of the AHB domain, with the configuration and interrupt state.
module ahb_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  input  logic [9:0]  read_address,
  output logic [31:0] read_data,
  input  logic        write_enable,
  input  logic [9:0]  write_address,
  input  logic [31:0] write_data,

  output logic [7:0]  ctrl_value,        // {center_limit, enable}
  output logic        config_send,
  input  logic        config_start,
  input  logic        config_waiting,
  input  logic        config_core_valid,

  input  logic [3:0]  mirror_busy,
  input  logic [3:0]  mirror_error,
  input  logic [31:0] mirror_lines_in,
  input  logic [31:0] mirror_lines_out,
  input  logic [31:0] mirror_results,
  input  logic [31:0] mirror_errors,
  input  logic [1:0]  mirror_events,

  output logic        irq
);

  localparam logic [9:0] ADDR_ID         = 10'h000;
  localparam logic [9:0] ADDR_CTRL       = 10'h001;
  localparam logic [9:0] ADDR_STATUS     = 10'h002;
  localparam logic [9:0] ADDR_INT_STATUS = 10'h003;
  localparam logic [9:0] ADDR_INT_ENABLE = 10'h004;
  localparam logic [9:0] ADDR_LINES_IN   = 10'h005;
  localparam logic [9:0] ADDR_LINES_OUT  = 10'h006;
  localparam logic [9:0] ADDR_RESULTS    = 10'h007;
  localparam logic [9:0] ADDR_ERRORS     = 10'h008;

  localparam logic [31:0] ID_VALUE        = 32'h5AD0_0100;
  localparam logic [6:0]  LIMIT_MAX       = 7'd119;
  localparam logic [7:0]  CTRL_RESET      = {7'd32, 1'b1};

  // WRITE DECODE
  logic       ctrl_write;
  logic       int_status_write;
  logic       int_enable_write;
  logic [6:0] written_limit;

  assign ctrl_write       = write_enable && write_address == ADDR_CTRL;
  assign int_status_write = write_enable && write_address == ADDR_INT_STATUS;
  assign int_enable_write = write_enable && write_address == ADDR_INT_ENABLE;
  assign written_limit    = write_data[14:8] > LIMIT_MAX ? LIMIT_MAX : write_data[14:8];

  // NEXT VALUES
  // Reads are registered in the address phase, so they see these values and
  // a read right after a write returns what was written.
  logic [7:0] ctrl_next;
  logic [1:0] int_status;
  logic [1:0] int_status_next;
  logic [1:0] int_status_clear;
  logic [1:0] int_enable;
  logic [1:0] int_enable_next;
  logic       pending;
  logic       pending_next;

  assign ctrl_next        = ctrl_write ? {written_limit, write_data[0]} : ctrl_value;
  assign int_status_clear = int_status_write ? write_data[1:0] : 2'b00;
  assign int_status_next  = (int_status & ~int_status_clear) | mirror_events;
  assign int_enable_next  = int_enable_write ? write_data[1:0] : int_enable;
  assign pending_next     = ctrl_write || (pending && !config_start);

  // REGISTERS
  logic ctrl_clk;

  // Gates that feed reset flops also open in reset, so that a simulator
  // that sees no reset edge at time zero still clears the bank.
  clock_gate u_cg_ctrl (
    .clk         (clk),
    .enable      (ctrl_write || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (ctrl_clk)
  );

  always_ff @(posedge ctrl_clk or negedge rst_n)
    if (!rst_n)
      ctrl_value <= CTRL_RESET;
    else
      ctrl_value <= ctrl_next;

  // The pending flag comes out of reset set, so the reset value of CTRL is
  // sent to the core after every AHB reset.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      int_status <= '0;
      int_enable <= '0;
      pending    <= 1'b1;
      irq        <= 1'b0;
    end else begin
      int_status <= int_status_next;
      int_enable <= int_enable_next;
      pending    <= pending_next;
      irq        <= |(int_status & int_enable);
    end

  // A core reset clears the core copy, and the invalid flag asks for a resend.
  assign config_send = pending || !config_core_valid;

  // READ MUX
  logic [8:0] status_value;

  assign status_value = {ctrl_write || pending || config_waiting || !config_core_valid, mirror_error, mirror_busy};

  always_comb
    case (read_address)
      ADDR_ID:         read_data = ID_VALUE;
      ADDR_CTRL:       read_data = {17'd0, ctrl_next[7:1], 7'd0, ctrl_next[0]};
      ADDR_STATUS:     read_data = {23'd0, status_value};
      ADDR_INT_STATUS: read_data = {30'd0, int_status_next};
      ADDR_INT_ENABLE: read_data = {30'd0, int_enable_next};
      ADDR_LINES_IN:   read_data = mirror_lines_in;
      ADDR_LINES_OUT:  read_data = mirror_lines_out;
      ADDR_RESULTS:    read_data = mirror_results;
      ADDR_ERRORS:     read_data = mirror_errors;
      default:         read_data = '0;
    endcase

endmodule
