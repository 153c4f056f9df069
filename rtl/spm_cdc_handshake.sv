// Request and acknowledge crossing

module spm_cdc_handshake #(
  parameter int REQUEST_WIDTH = 1,
  parameter int RESPONSE_WIDTH = 1
) (
  input  logic                      scan_enable,

  // source side
  input  logic                      source_clk,
  input  logic                      source_reset_n,
  input  logic                      source_reset_pin_n,
  input  logic                      source_start,
  input  logic [REQUEST_WIDTH-1:0]  source_data,
  output logic                      source_ready,
  output logic                      source_done,
  output logic [RESPONSE_WIDTH-1:0] source_response,

  // destination side
  input  logic                      destination_clk,
  input  logic                      destination_reset_n,
  output logic                      destination_start,
  output logic [REQUEST_WIDTH-1:0]  destination_data,
  input  logic                      destination_done,
  input  logic [RESPONSE_WIDTH-1:0] destination_response
);

  logic request;
  logic [1:0] drain_count;
  logic acknowledge;
  logic acknowledge_synced;
  logic request_synced;
  logic launch;
  logic held_clk;
  logic [REQUEST_WIDTH-1:0] held_data;
  logic busy;
  logic withdrawn;
  logic source_released;
  logic capture;
  logic capture_clk;

  // Source side

  spm_sync acknowledge_sync (
    .clk      (source_clk),
    .data_in  (acknowledge),
    .data_out (acknowledge_synced)
  );

  assign source_ready = !request && drain_count == 2'd0 && !acknowledge_synced;
  assign launch = source_start && source_ready;
  assign source_done = request && acknowledge_synced;

  // The response is held by the destination while its acknowledge is up, so it is only valid with source_done.
  assign source_response = destination_response;

  // Ignore the acknowledge for two cycles after the request falls. The synchronizer still shows
  // samples taken before the destination saw the fall, and after a destination reset such a
  // sample can be a stale low between two acknowledges of the same request.
  always_ff @(posedge source_clk) begin
    if (!source_reset_n) begin
      request <= 1'b0;
      drain_count <= 2'd2;
    end else if (source_done) begin
      request <= 1'b0;
      drain_count <= 2'd2;
    end else if (launch) begin
      request <= 1'b1;
    end else if (drain_count != 2'd0) begin
      drain_count <= drain_count - 2'd1;
    end
  end

  // Held request data
  spm_clock_gate held_gate (
    .clk         (source_clk),
    .enable      (launch),
    .scan_enable (scan_enable),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_data <= source_data;
  end

  // Destination side

  spm_sync request_sync (
    .clk      (destination_clk),
    .data_in  (request),
    .data_out (request_synced)
  );

  // Source reset pin
  // The source's request flop holds a random value until the source has taken its reset,
  // so no request is served while the pin is low. The pin is seen high two destination
  // edges after it rises, and the source's own synchronizer holds the request flop
  // cleared for two source edges after that, so a request served from then on was launched.
  spm_sync source_pin_sync (
    .clk      (destination_clk),
    .data_in  (source_reset_pin_n),
    .data_out (source_released)
  );

  assign capture = request_synced && source_released && !busy && !acknowledge;

  // A request that falls while it is served was withdrawn by a source reset. It is finished,
  // so a template write is never cut short, but not acknowledged.
  always_ff @(posedge destination_clk) begin
    if (!destination_reset_n) begin
      busy <= 1'b0;
      withdrawn <= 1'b0;
      acknowledge <= 1'b0;
    end else if (capture) begin
      busy <= 1'b1;
      withdrawn <= 1'b0;
    end else if (busy && destination_done) begin
      busy <= 1'b0;
      acknowledge <= request_synced && !withdrawn;
    end else if (busy && !request_synced) begin
      withdrawn <= 1'b1;
    end else if (acknowledge && !request_synced) begin
      acknowledge <= 1'b0;
    end
  end

  always_ff @(posedge destination_clk) begin
    if (!destination_reset_n) begin
      destination_start <= 1'b0;
    end else begin
      destination_start <= capture;
    end
  end

  // Captured request data
  spm_clock_gate capture_gate (
    .clk         (destination_clk),
    .enable      (capture),
    .scan_enable (scan_enable),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    destination_data <= held_data;
  end

endmodule
