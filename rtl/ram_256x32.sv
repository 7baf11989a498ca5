module ram_256x32 #(
  parameter bit READ_PORT = 1'b1
) (
  input  logic        clk,

  input  logic        en0,
  input  logic        we0,
  input  logic [7:0]  addr0,
  input  logic [31:0] wdata0,
  output logic [31:0] rdata0,

  input  logic        en1,
  input  logic [7:0]  addr1,
  output logic [31:0] rdata1
);

  logic [31:0] dout0;
  logic [31:0] dout1;
  logic        read0_issued;
  logic        read1_issued;
  logic        read_clock;

  // an instance without a read port holds clk1 low
  assign read_clock = READ_PORT ? clk : 1'b0;

  sky130_sram_1kbyte_1rw1r_32x256_8 u_sram (
    .clk0   (clk),
    .csb0   (!en0),
    .web0   (!we0),
    .wmask0 (4'hf),
    .addr0  (addr0),
    .din0   (wdata0),
    .dout0  (dout0),
    .clk1   (read_clock),
    .csb1   (!en1),
    .addr1  (addr1),
    .dout1  (dout1)
  );

  // read data lands after the falling edge and is taken on the next rising edge
  always_ff @(posedge clk) begin
    read0_issued <= en0 && !we0;
    read1_issued <= en1;
  end

  always_ff @(posedge clk) begin
    if (read0_issued) begin
      rdata0 <= dout0;
    end
    if (read1_issued) begin
      rdata1 <= dout1;
    end
  end

endmodule
