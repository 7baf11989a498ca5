module apb_registers
  import cpm_pkg::*;
#(
  parameter int LANES = 3
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         apb_sel,
  input  logic         apb_enable,
  input  logic         apb_write,
  input  logic [11:2]  apb_addr,
  input  logic [15:0]  apb_wdata,
  output logic [31:0]  apb_rdata,
  output logic         apb_ready,
  output logic         apb_slverr,

  output burst_cfg_t   settings,
  output logic         settings_send,
  input  logic         settings_ready,
  input  logic         settings_pending,
  input  logic         config_loaded,

  input  logic         status_take,
  input  status_word_t status_word,
  output logic         status_request
);

  localparam logic [9:0] ADDR_ID          = 10'h000;
  localparam logic [9:0] ADDR_INDEX       = 10'h001;
  localparam logic [9:0] ADDR_WINDOW      = 10'h002;
  localparam logic [9:0] ADDR_BURST_LEN   = 10'h003;
  localparam logic [9:0] ADDR_SCALE       = 10'h004;
  localparam logic [9:0] ADDR_STATUS      = 10'h005;
  localparam logic [9:0] ADDR_BURST_COUNT = 10'h006;

  logic        respond;
  logic        write_access;
  logic        field_error;
  logic        address_error;
  logic [31:0] read_value;
  logic        index_legal;
  logic        window_legal;
  logic        changed;
  logic        core_loaded;
  logic        cfg_err;
  logic        framing_err;
  logic        length_err;
  logic        overrun;
  logic        core_busy;
  logic [15:0] burst_count;
  logic        clear_cfg_err;
  logic        clear_framing_err;
  logic        clear_length_err;
  logic        clear_overrun;

  // respond in the setup phase, or in an access phase left waiting by a reset release
  assign respond = apb_sel && !(apb_enable && apb_ready);
  assign write_access = respond && apb_write && !field_error && !address_error;

  // field ranges
  assign index_legal = (apb_wdata[3:0] != 4'd0) && (apb_wdata[11:8] != 4'd0);
  assign window_legal = (apb_wdata[3:0] >= 4'd2) && (apb_wdata[3:0] <= 4'd8)
                      && (apb_wdata[13:8] >= 6'd16) && (apb_wdata[13:8] <= 6'd32);

  // address decode and read data
  always_comb begin
    read_value = '0;
    field_error = 1'b0;
    address_error = 1'b0;
    case (apb_addr)
      ADDR_ID: begin
        read_value = {24'h43504D, 8'(LANES)};
        address_error = apb_write;
      end
      ADDR_INDEX: begin
        read_value[3:0] = settings.h0;
        read_value[11:8] = settings.h1;
        field_error = apb_write && !index_legal;
      end
      ADDR_WINDOW: begin
        read_value[3:0] = settings.obs_len;
        read_value[13:8] = settings.bcjr_len;
        field_error = apb_write && !window_legal;
      end
      ADDR_BURST_LEN: begin
        read_value[15:0] = settings.burst_len;
      end
      ADDR_SCALE: begin
        read_value[4:0] = settings.metric_shift;
        read_value[11:8] = settings.llr_shift;
      end
      ADDR_STATUS: begin
        read_value[0] = core_loaded;
        read_value[1] = changed || settings_pending;
        read_value[2] = core_busy;
        read_value[8] = cfg_err;
        read_value[9] = framing_err;
        read_value[10] = length_err;
        read_value[11] = overrun;
      end
      ADDR_BURST_COUNT: begin
        read_value[15:0] = burst_count;
        address_error = apb_write;
      end
      default: begin
        address_error = 1'b1;
      end
    endcase
  end

  // response
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      apb_ready <= 1'b0;
      apb_slverr <= 1'b0;
      apb_rdata <= '0;
    end else begin
      apb_ready <= respond;
      if (respond) begin
        apb_slverr <= field_error || address_error;
        apb_rdata <= (apb_write || address_error) ? '0 : read_value;
      end
    end
  end

  // settings registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settings <= CFG_DEFAULT;
    end else if (write_access) begin
      case (apb_addr)
        ADDR_INDEX: begin
          settings.h0 <= apb_wdata[3:0];
          settings.h1 <= apb_wdata[11:8];
        end
        ADDR_WINDOW: begin
          settings.obs_len <= apb_wdata[3:0];
          settings.bcjr_len <= apb_wdata[13:8];
        end
        ADDR_BURST_LEN: begin
          settings.burst_len <= apb_wdata[15:0];
        end
        ADDR_SCALE: begin
          settings.metric_shift <= apb_wdata[4:0];
          settings.llr_shift <= apb_wdata[11:8];
        end
        default: begin
        end
      endcase
    end
  end

  // send after every write, after reset and while the core has no settings
  assign settings_send = changed || !core_loaded;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      changed <= 1'b1;
    end else if (write_access && (apb_addr >= ADDR_INDEX) && (apb_addr <= ADDR_SCALE)) begin
      changed <= 1'b1;
    end else if (settings_ready) begin
      changed <= 1'b0;
    end
  end

  sync_2ff #(
    .WIDTH (1)
  ) u_loaded_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (config_loaded),
    .q     (core_loaded)
  );

  // sticky bits, an event wins over a clear in the same cycle
  assign clear_cfg_err = write_access && (apb_addr == ADDR_STATUS) && apb_wdata[8];
  assign clear_framing_err = write_access && (apb_addr == ADDR_STATUS) && apb_wdata[9];
  assign clear_length_err = write_access && (apb_addr == ADDR_STATUS) && apb_wdata[10];
  assign clear_overrun = write_access && (apb_addr == ADDR_STATUS) && apb_wdata[11];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_err <= 1'b0;
      framing_err <= 1'b0;
      length_err <= 1'b0;
      overrun <= 1'b0;
    end else begin
      cfg_err <= (cfg_err && !clear_cfg_err) || (respond && field_error);
      framing_err <= (framing_err && !clear_framing_err) || (status_take && status_word.events.framing_err);
      length_err <= (length_err && !clear_length_err) || (status_take && status_word.events.length_err);
      overrun <= (overrun && !clear_overrun) || (status_take && status_word.events.overrun);
    end
  end

  // core status, asked for again after reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_busy <= 1'b0;
      burst_count <= '0;
      status_request <= 1'b1;
    end else if (status_take) begin
      core_busy <= status_word.busy;
      burst_count <= status_word.burst_count;
      status_request <= 1'b0;
    end
  end

endmodule
