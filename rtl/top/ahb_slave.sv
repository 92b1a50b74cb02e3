// AHB-Lite slave front end with zero wait states and a registered read port.
module ahb_slave (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [2:0]  ahb_hburst,
  input  logic [3:0]  ahb_hprot,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,

  output logic [9:0]  read_address,    // word address of the access in its address phase
  input  logic [31:0] read_data,
  output logic        write_enable,    // data phase of a word write
  output logic [9:0]  write_address,
  output logic [31:0] write_data
);

  localparam logic [2:0] SIZE_WORD = 3'b010;

  assign ahb_hreadyout = 1'b1;
  assign ahb_hresp     = 1'b0;

  // ADDRESS PHASE
  logic selected;
  logic read_access;
  logic write_access;

  assign selected     = ahb_hsel && ahb_htrans[1] && ahb_hready;
  assign read_access  = selected && !ahb_hwrite;
  assign write_access = selected && ahb_hwrite && ahb_hsize == SIZE_WORD;
  assign read_address = ahb_haddr[11:2];

  // DATA PHASE
  logic address_clk;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      write_enable <= 1'b0;
    else
      write_enable <= write_access;

  // Gates that feed reset flops also open in reset, so that a simulator
  // that sees no reset edge at time zero still clears the bank.
  clock_gate u_cg_address (
    .clk         (clk),
    .enable      (write_access || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk or negedge rst_n)
    if (!rst_n)
      write_address <= '0;
    else
      write_address <= ahb_haddr[11:2];

  assign write_data = ahb_hwdata;

  // READ DATA
  logic read_clk;

  clock_gate u_cg_read (
    .clk         (clk),
    .enable      (read_access || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n)
    if (!rst_n)
      ahb_hrdata <= '0;
    else
      ahb_hrdata <= read_data;

endmodule
