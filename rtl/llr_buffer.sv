module llr_buffer
  import cpm_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        fi_start,
  input  window_t     fi_window,
  input  logic        fi_done,
  input  logic        llr_valid,
  input  logic [4:0]  llr_place,
  input  logic [11:0] llr_data,

  output logic        half_free,
  output logic        busy,

  output logic [15:0] llr_tdata,
  output logic        llr_tvalid,
  input  logic        llr_tready,
  output logic        llr_tuser,
  output logic        llr_tlast
);

  logic [11:0] entries [2][32];
  logic [1:0]  claimed;
  logic [1:0]  claimed_next;
  logic [1:0]  ready;
  logic [5:0]  half_symbols [2];
  logic [1:0]  half_first;
  logic [1:0]  half_last;
  logic        claim_half;
  logic        fill_half;
  logic        read_half;
  logic [4:0]  read_place;
  logic        load;
  logic        read_end;
  logic        tvalid_next;
  logic [11:0] read_data;

  assign load = ready[read_half] & (~llr_tvalid | llr_tready);
  assign read_end = {1'b0, read_place} == half_symbols[read_half] - 6'd1;
  assign read_data = entries[read_half][read_place];
  assign tvalid_next = load | (llr_tvalid & ~llr_tready);

  always_comb begin
    claimed_next = claimed;
    if (fi_start) begin
      claimed_next[claim_half] = 1'b1;
    end
    if (load && read_end) begin
      claimed_next[read_half] = 1'b0;
    end
  end

  // entries
  always_ff @(posedge clk) begin
    if (llr_valid) begin
      entries[fill_half][llr_place] <= llr_data;
    end
  end

  // half claim and release
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      claimed <= '0;
      ready <= '0;
      claim_half <= 1'b0;
      fill_half <= 1'b0;
      read_half <= 1'b0;
      read_place <= '0;
      half_first <= '0;
      half_last <= '0;
      half_symbols[0] <= '0;
      half_symbols[1] <= '0;
      half_free <= 1'b1;
      busy <= 1'b0;
    end else begin
      claimed <= claimed_next;
      half_free <= ~(claimed_next[0] & claimed_next[1]);
      busy <= (claimed_next != 2'b00) | tvalid_next;

      if (fi_start) begin
        half_symbols[claim_half] <= fi_window.symbols;
        half_first[claim_half] <= fi_window.first;
        half_last[claim_half] <= fi_window.last;
        fill_half <= claim_half;
        claim_half <= ~claim_half;
      end

      if (fi_done) begin
        ready[fill_half] <= 1'b1;
      end

      if (load) begin
        if (read_end) begin
          ready[read_half] <= 1'b0;
          read_half <= ~read_half;
          read_place <= '0;
        end else begin
          read_place <= read_place + 5'd1;
        end
      end
    end
  end

  // stream output
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      llr_tvalid <= 1'b0;
      llr_tdata <= '0;
      llr_tuser <= 1'b0;
      llr_tlast <= 1'b0;
    end else begin
      llr_tvalid <= tvalid_next;
      if (load) begin
        llr_tdata <= {{2{read_data[11]}}, read_data[11:6], {2{read_data[5]}}, read_data[5:0]};
        llr_tuser <= half_first[read_half] & (read_place == 5'd0);
        llr_tlast <= half_last[read_half] & read_end;
      end
    end
  end

endmodule
