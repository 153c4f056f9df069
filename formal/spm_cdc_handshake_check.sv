// Formal harness of the register crossing

module spm_cdc_handshake_check (
  input  logic       source_tick,
  input  logic       destination_tick,
  input  logic       presetn,
  input  logic       rst_core_n,
  input  logic       source_start,
  input  logic [1:0] source_data,
  input  logic       core_done,
  input  logic [1:0] destination_response
);

  localparam int RESET_EDGES = 4;
  localparam int CLOCK_RATIO = 2;
  localparam int ROUND_LIMIT = 12;

  // Clocks
  // Each clock has its rising edges at free steps of the solver's clock. A pclk edge needs at
  // least CLOCK_RATIO clk_core edges since the one before, so clk_core is never the slower
  // clock, and phase and ratio are free above that bound.
  logic source_clk = 1'b0;
  logic destination_clk = 1'b0;
  logic source_edge;
  logic destination_edge;
  logic [2:0] ratio_edges = CLOCK_RATIO;

  assign source_edge = !source_clk && source_tick;
  assign destination_edge = !destination_clk && destination_tick;

  always @($global_clock) begin
    source_clk <= source_edge;
    destination_clk <= destination_edge;
    if (source_edge) begin
      ratio_edges <= 3'd0;
    end else if (destination_edge && ratio_edges != CLOCK_RATIO) begin
      ratio_edges <= ratio_edges + 3'd1;
    end
  end

  always @* begin
    if (source_edge) begin
      assume (ratio_edges == CLOCK_RATIO);
    end
  end

  // Reset pins
  // Both pins are low when power comes up, and each low pulse spans at least four rising edges
  // of its own clock. With the clock ratio above, these are the only assumptions.
  logic presetn_previous = 1'b0;
  logic rst_core_n_previous = 1'b0;
  logic [2:0] source_low_edges = 3'd0;
  logic [2:0] destination_low_edges = 3'd0;

  always @($global_clock) begin
    presetn_previous <= presetn;
    rst_core_n_previous <= rst_core_n;
    if (presetn) begin
      source_low_edges <= 3'd0;
    end else if (source_edge && source_low_edges != RESET_EDGES) begin
      source_low_edges <= source_low_edges + 3'd1;
    end
    if (rst_core_n) begin
      destination_low_edges <= 3'd0;
    end else if (destination_edge && destination_low_edges != RESET_EDGES) begin
      destination_low_edges <= destination_low_edges + 3'd1;
    end
  end

  always @* begin
    if (presetn && !presetn_previous) begin
      assume (source_low_edges == RESET_EDGES);
    end
    if (rst_core_n && !rst_core_n_previous) begin
      assume (destination_low_edges == RESET_EDGES);
    end
  end

  // Reset synchronizers
  logic source_reset_n;
  logic destination_reset_n;

  spm_reset_sync source_reset (
    .clk         (source_clk),
    .reset_pin_n (presetn),
    .scan_mode   (1'b0),
    .reset_n     (source_reset_n)
  );

  spm_reset_sync destination_reset (
    .clk         (destination_clk),
    .reset_pin_n (rst_core_n),
    .scan_mode   (1'b0),
    .reset_n     (destination_reset_n)
  );

  // Crossing under check
  logic       source_ready;
  logic       source_done;
  logic [1:0] source_response;
  logic       destination_start;
  logic [1:0] destination_data;
  logic       destination_done;

  spm_cdc_handshake #(
    .REQUEST_WIDTH  (2),
    .RESPONSE_WIDTH (2)
  ) crossing (
    .scan_enable          (1'b0),
    .source_clk           (source_clk),
    .source_reset_n       (source_reset_n),
    .source_reset_pin_n   (presetn),
    .source_start         (source_start),
    .source_data          (source_data),
    .source_ready         (source_ready),
    .source_done          (source_done),
    .source_response      (source_response),
    .destination_clk      (destination_clk),
    .destination_reset_n  (destination_reset_n),
    .destination_start    (destination_start),
    .destination_data     (destination_data),
    .destination_done     (destination_done),
    .destination_response (destination_response)
  );

  // Core model
  // The core may finish in any cycle from the start on, and finishes by the third.
  logic [1:0] service_cycles;

  always_ff @(posedge destination_clk) begin
    if (!destination_reset_n || destination_start) begin
      service_cycles <= 2'd0;
    end else if (service_cycles != 2'd3) begin
      service_cycles <= service_cycles + 2'd1;
    end
  end

  assign destination_done = core_done || service_cycles == 2'd2;

  // Reset history
  logic source_reset_taken = 1'b0;
  logic destination_reset_taken = 1'b0;
  logic source_launch;
  logic source_finish;
  logic destination_serve;

  assign source_launch = source_edge && source_reset_n && source_reset_taken
                         && source_start && source_ready;
  assign source_finish = source_edge && source_reset_n && source_done;
  assign destination_serve = destination_edge && destination_reset_n && destination_reset_taken
                             && destination_start;

  always @($global_clock) begin
    if (source_edge && !source_reset_n) begin
      source_reset_taken <= 1'b1;
    end
    if (destination_edge && !destination_reset_n) begin
      destination_reset_taken <= 1'b1;
    end
  end

  // Launch since the source's reset
  // Set by a launch after the source's first reset, and cleared by each source reset.
  logic launched = 1'b0;

  always @($global_clock) begin
    if (source_launch) begin
      launched <= 1'b1;
    end else if (source_edge && !source_reset_n) begin
      launched <= 1'b0;
    end
  end

  // No start without a launch
  always @* begin
    if (destination_serve) begin
      assert (launched);
    end
  end

  // One start for each launch and destination reset
  // A launch is open from its edge until it is served. A destination reset opens the latest
  // launch since the source's reset again, since the core serves a request that it still sees
  // after its reset once more, even where the source has taken the acknowledge from before
  // the reset. Every start must find a launch open, and carry its data.
  logic open = 1'b0;
  logic [1:0] open_data;

  always @($global_clock) begin
    if (source_launch) begin
      open <= 1'b1;
      open_data <= source_data;
    end else if (destination_serve) begin
      open <= 1'b0;
    end else if (destination_edge && !destination_reset_n) begin
      open <= launched;
    end
  end

  always @* begin
    if (destination_serve) begin
      assert (open);
      assert (destination_data == open_data);
    end
  end

  // Launch completion
  // A launch made after both resets is finished within ROUND_LIMIT rounds, a round being at
  // least one rising edge of each clock. A destination reset starts the count again.
  logic pending = 1'b0;
  logic [3:0] rounds = 4'd0;
  logic source_ticked = 1'b0;
  logic destination_ticked = 1'b0;

  always @($global_clock) begin
    if (source_edge && !source_reset_n) begin
      pending <= 1'b0;
    end else if (source_launch && destination_reset_taken) begin
      pending <= 1'b1;
    end else if (source_finish) begin
      pending <= 1'b0;
    end
    if (source_launch || (destination_edge && !destination_reset_n)) begin
      rounds <= 4'd0;
      source_ticked <= 1'b0;
      destination_ticked <= 1'b0;
    end else if ((source_ticked || source_edge) && (destination_ticked || destination_edge)) begin
      if (rounds != 4'd15) begin
        rounds <= rounds + 4'd1;
      end
      source_ticked <= 1'b0;
      destination_ticked <= 1'b0;
    end else begin
      source_ticked <= source_ticked || source_edge;
      destination_ticked <= destination_ticked || destination_edge;
    end
  end

  always @* begin
    if (pending) begin
      assert (rounds < ROUND_LIMIT);
    end
  end

  // Reachable handshakes
  always @* begin
    cover (destination_serve && launched);
    cover (source_finish && pending);
  end

endmodule
