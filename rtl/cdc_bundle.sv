module cdc_bundle #(
  parameter int WIDTH = 8
) (
  input  logic             src_clk,
  input  logic             src_rst_n,
  input  logic             src_send,
  input  logic [WIDTH-1:0] src_data,
  output logic             src_ready,
  output logic             src_pending,

  input  logic             dst_clk,
  input  logic             dst_rst_n,
  input  logic             test_mode,
  output logic             dst_take,
  output logic [WIDTH-1:0] dst_data
);

  logic [WIDTH-1:0] held;
  logic             loaded;
  logic             request;
  logic             dst_running;
  logic             acknowledge_seen;
  logic             request_seen;
  logic             request_seen_last;

  // destination reset, seen in the source clock
  reset_sync u_destination_reset_sync (
    .clk       (src_clk),
    .rst_n_in  (dst_rst_n),
    .test_mode (test_mode),
    .rst_n_out (dst_running)
  );

  // source side
  assign src_ready = dst_running && !loaded && !request && !acknowledge_seen;
  assign src_pending = loaded || request;

  // no reset, because a source reset must not change the word under a request
  always_ff @(posedge src_clk) begin
    if (src_send && src_ready) begin
      held <= src_data;
    end
  end

  // the request rises a cycle after the load. A reset that lands on the load cycle clears
  // loaded, and the possibly torn word is never requested.
  always_ff @(posedge src_clk or negedge src_rst_n) begin
    if (!src_rst_n) begin
      loaded <= 1'b0;
    end else begin
      loaded <= src_send && src_ready;
    end
  end

  // A destination reset drops the transfer in flight and holds the next load until the
  // destination runs again, so the first word it takes is loaded after its release. A source
  // reset alone lets a transfer in flight finish with the held word.
  always_ff @(posedge src_clk or negedge dst_running) begin
    if (!dst_running) begin
      request <= 1'b0;
    end else if (loaded) begin
      request <= 1'b1;
    end else if (acknowledge_seen) begin
      request <= 1'b0;
    end
  end

  // not reset by the source, which must keep waiting for an acknowledge that is still high
  sync_2ff #(
    .WIDTH (1)
  ) u_acknowledge_sync (
    .clk   (src_clk),
    .rst_n (1'b1),
    .d     (request_seen),
    .q     (acknowledge_seen)
  );

  // destination side
  sync_2ff #(
    .WIDTH (1)
  ) u_request_sync (
    .clk   (dst_clk),
    .rst_n (dst_rst_n),
    .d     (request),
    .q     (request_seen)
  );

  always_ff @(posedge dst_clk or negedge dst_rst_n) begin
    if (!dst_rst_n) begin
      request_seen_last <= 1'b0;
    end else begin
      request_seen_last <= request_seen;
    end
  end

  assign dst_take = request_seen && !request_seen_last;
  assign dst_data = held;

endmodule
