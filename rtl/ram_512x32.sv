module ram_512x32 (
  input  logic        clk,
  input  logic        en0,
  input  logic        we0,
  input  logic [8:0]  addr0,
  input  logic [31:0] wdata0,
  output logic [31:0] rdata0
);

  logic [31:0] dout0;
  logic [31:0] dout1_unused;
  logic        read0_issued;

  sky130_sram_2kbyte_1rw1r_32x512_8 u_sram (
    .clk0   (clk),
    .csb0   (!en0),
    .web0   (!we0),
    .wmask0 (4'hf),
    .addr0  (addr0),
    .din0   (wdata0),
    .dout0  (dout0),
    .clk1   (1'b0),
    .csb1   (1'b1),
    .addr1  (9'd0),
    .dout1  (dout1_unused)
  );

  // read data lands after the falling edge and is taken on the next rising edge
  always_ff @(posedge clk) begin
    read0_issued <= en0 && !we0;
  end

  always_ff @(posedge clk) begin
    if (read0_issued) begin
      rdata0 <= dout0;
    end
  end

endmodule
