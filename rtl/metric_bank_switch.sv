module metric_bank_switch (
  input  logic        clk,

  input  logic [3:0]  owner_writer,
  input  logic [3:0]  owner_warmup,
  input  logic [3:0]  owner_forward,
  input  logic [3:0]  owner_final,

  input  logic        wr_en,
  input  logic [8:0]  wr_addr,
  input  logic [31:0] wr_data,

  input  logic        wu_bank_re,
  input  logic [8:0]  wu_bank_addr,
  output logic [31:0] wu_bank_rdata,

  input  logic        fw_bank_re,
  input  logic [8:0]  fw_bank_addr,
  output logic [31:0] fw_bank_rdata,

  input  logic        fi_bank_re,
  input  logic [8:0]  fi_bank_addr,
  output logic [31:0] fi_bank_rdata
);

  logic        bank_en    [4];
  logic        bank_we    [4];
  logic [8:0]  bank_addr  [4];
  logic [31:0] bank_rdata [4];

  // port 0 of each bank
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_we[b] = owner_writer[b] & wr_en;
      bank_en[b] = bank_we[b]
                 | (owner_warmup[b] & wu_bank_re)
                 | (owner_forward[b] & fw_bank_re)
                 | (owner_final[b] & fi_bank_re);
      bank_addr[b] = ({9{owner_writer[b]}} & wr_addr)
                   | ({9{owner_warmup[b]}} & wu_bank_addr)
                   | ({9{owner_forward[b]}} & fw_bank_addr)
                   | ({9{owner_final[b]}} & fi_bank_addr);
    end
  end

  // read data to each recursion
  always_comb begin
    wu_bank_rdata = '0;
    fw_bank_rdata = '0;
    fi_bank_rdata = '0;
    for (int b = 0; b < 4; b++) begin
      wu_bank_rdata = wu_bank_rdata | ({32{owner_warmup[b]}} & bank_rdata[b]);
      fw_bank_rdata = fw_bank_rdata | ({32{owner_forward[b]}} & bank_rdata[b]);
      fi_bank_rdata = fi_bank_rdata | ({32{owner_final[b]}} & bank_rdata[b]);
    end
  end

  ram_512x32 u_metric_bank0 (
    .clk    (clk),
    .en0    (bank_en[0]),
    .we0    (bank_we[0]),
    .addr0  (bank_addr[0]),
    .wdata0 (wr_data),
    .rdata0 (bank_rdata[0])
  );

  ram_512x32 u_metric_bank1 (
    .clk    (clk),
    .en0    (bank_en[1]),
    .we0    (bank_we[1]),
    .addr0  (bank_addr[1]),
    .wdata0 (wr_data),
    .rdata0 (bank_rdata[1])
  );

  ram_512x32 u_metric_bank2 (
    .clk    (clk),
    .en0    (bank_en[2]),
    .we0    (bank_we[2]),
    .addr0  (bank_addr[2]),
    .wdata0 (wr_data),
    .rdata0 (bank_rdata[2])
  );

  ram_512x32 u_metric_bank3 (
    .clk    (clk),
    .en0    (bank_en[3]),
    .we0    (bank_we[3]),
    .addr0  (bank_addr[3]),
    .wdata0 (wr_data),
    .rdata0 (bank_rdata[3])
  );

endmodule
