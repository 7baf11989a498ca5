module core_config
  import cpm_pkg::*;
(
  input  logic           clk,
  input  logic           rst_n,

  input  logic           settings_take,
  input  burst_cfg_t     settings_word,
  output burst_cfg_t     pending_cfg,
  output logic           config_loaded,

  input  logic           framing_err,
  input  logic           length_err,
  input  logic           overrun,
  input  logic           burst_end,
  input  logic           core_busy,

  input  logic           status_request,
  output logic           status_send,
  output status_word_t   status_word,
  input  logic           status_ready
);

  status_events_t events;
  logic           status_sent;
  logic           status_changed;
  logic           status_asked;

  // pending copy
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_cfg <= CFG_DEFAULT;
      config_loaded <= 1'b0;
    end else if (settings_take) begin
      pending_cfg <= settings_word;
      config_loaded <= 1'b1;
    end
  end

  // status snapshot
  assign events = {overrun, length_err, framing_err};
  assign status_sent = status_send && status_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_word <= '0;
      status_changed <= 1'b1;
    end else begin
      status_word.events <= (status_sent ? '0 : status_word.events) | events;
      status_word.busy <= core_busy;
      status_word.burst_count <= status_word.burst_count + 16'(burst_end);
      status_changed <= (status_changed && !status_sent) || (|events) || burst_end
                     || (core_busy != status_word.busy);
    end
  end

  sync_2ff #(
    .WIDTH (1)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (status_request),
    .q     (status_asked)
  );

  assign status_send = status_changed || status_asked;

endmodule
