// ============================================================================
//  sic_sram_512x32.sv : antenna bank macro with pin registers
// ============================================================================

module sic_sram_512x32 (
  input  logic        clk,

  input  logic        we0,
  input  logic [8:0]  addr0,
  input  logic [31:0] din0,

  input  logic        en1,
  input  logic [8:0]  addr1,
  output logic [31:0] dout1
);

  // --------------------------------------------------------------------------
  //  Pin registers
  // --------------------------------------------------------------------------
  // Select, write and address bits are held inverted and driven through an
  // inverter next to the macro, because those pins need a sharp edge. A
  // register at zero leaves the macro idle. Port 0 only writes, so one
  // register drives both its select and its write enable.
  logic        write0_pin_n;
  logic [8:0]  addr0_held_n;
  logic [31:0] din0_pin;
  logic        select1_pin_n;
  logic [8:0]  addr1_held_n;
  logic        write0_held;
  logic        select1_held;

  always_ff @(posedge clk) begin
    write0_held  <= we0;
    select1_held <= en1;
  end

  assign write0_pin_n  = ~write0_held;
  assign select1_pin_n = ~select1_held;

  always_ff @(posedge clk) begin
    if (we0) begin
      addr0_held_n <= ~addr0;
      din0_pin    <= din0;
    end
  end

  always_ff @(posedge clk) begin
    if (en1) begin
      addr1_held_n <= ~addr1;
    end
  end

  logic [8:0] addr0_pin;
  logic [8:0] addr1_pin;

  assign addr0_pin = ~addr0_held_n;
  assign addr1_pin = ~addr1_held_n;

  // --------------------------------------------------------------------------
  //  Macro
  // --------------------------------------------------------------------------
  // Port 0 read data is never used.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] macro_dout0;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [31:0] macro_dout1;

  sky130_sram_2kbyte_1rw1r_32x512_8 u_sram (
    .clk0   (clk),
    .csb0   (write0_pin_n),
    .web0   (write0_pin_n),
    .wmask0 (4'hf),
    .addr0  (addr0_pin),
    .din0   (din0_pin),
    .dout0  (macro_dout0),
    .clk1   (clk),
    .csb1   (select1_pin_n),
    .addr1  (addr1_pin),
    .dout1  (macro_dout1)
  );

  // --------------------------------------------------------------------------
  //  Read capture
  // --------------------------------------------------------------------------
  // Read data is valid from the falling edge of the cycle after the macro
  // samples the request, and it is captured at the next rising edge.
  logic read1_issued;
  logic read1_sampled;

  always_ff @(posedge clk) begin
    read1_issued  <= en1;
    read1_sampled <= read1_issued;
  end

  always_ff @(posedge clk) begin
    if (read1_sampled) begin
      dout1 <= macro_dout1;
    end
  end

endmodule
