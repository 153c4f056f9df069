// Four-state reset testbench

`timescale 1ns/1ps

module four_state_tb;

  localparam real CORE_PERIOD = 1.0;
  localparam real APB_PERIOD = 10.0;
  localparam int RESET_CYCLES = 4;
  localparam int ARM_EDGES = 3;
  localparam int WIDTH = 32;
  localparam int HEIGHT = 32;

  // ports
  logic        clk_core = 1'b0;
  logic        rst_core_n = 1'b1;
  logic [95:0] pix_data = '0;
  logic        pix_valid = 1'b0;
  logic        pix_line_start = 1'b0;
  logic        pix_frame_start = 1'b0;
  logic [63:0] cmd_data = '0;
  logic        cmd_valid = 1'b0;
  wire         cmd_ready;
  wire  [63:0] res_data;
  wire         res_valid;
  logic        res_ready = 1'b0;
  logic        pclk = 1'b0;
  logic        presetn = 1'b1;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [8:0]  scan_in = '0;
  wire  [8:0]  scan_out;

  spm dut (.*);

  // clocks
  always #(CORE_PERIOD / 2) clk_core = ~clk_core;
  always #(APB_PERIOD / 2) pclk = ~pclk;

  // Arm each domain's check at the third edge after its reset pin falls
  int core_edges = -1;
  int apb_edges = -1;
  bit core_armed = 1'b0;
  bit apb_armed = 1'b0;

  always @(negedge rst_core_n) begin
    if (!core_armed) core_edges = 0;
  end

  always @(negedge presetn) begin
    if (!apb_armed) apb_edges = 0;
  end

  always @(posedge clk_core) begin
    if (core_edges >= 0 && !core_armed) begin
      core_edges++;
      if (core_edges == ARM_EDGES) core_armed = 1'b1;
    end
  end

  always @(posedge pclk) begin
    if (apb_edges >= 0 && !apb_armed) begin
      apb_edges++;
      if (apb_edges == ARM_EDGES) apb_armed = 1'b1;
    end
  end

  // Control outputs every cycle, sampled mid-cycle
  int unknown_count = 0;
  int core_samples = 0;
  int apb_samples = 0;
  int result_samples = 0;
  int read_samples = 0;

  task automatic report_unknown(input string name, input logic [63:0] value);
    unknown_count++;
    if (unknown_count <= 20) $display("four-state: %s unknown at %0t ps: %h", name, $time, value);
  endtask

  always @(negedge clk_core) begin
    if (core_armed) begin
      core_samples++;
      if ($isunknown(cmd_ready)) report_unknown("cmd_ready", {63'd0, cmd_ready});
      if ($isunknown(res_valid)) report_unknown("res_valid", {63'd0, res_valid});
      if (res_valid === 1'b1) begin
        result_samples++;
        if ($isunknown(res_data)) report_unknown("res_data", res_data);
      end
    end
  end

  always @(negedge pclk) begin
    if (apb_armed) begin
      apb_samples++;
      if ($isunknown(apb_pready)) report_unknown("apb_pready", {63'd0, apb_pready});
      if ($isunknown(apb_pslverr)) report_unknown("apb_pslverr", {63'd0, apb_pslverr});
      if (apb_pready === 1'b1) begin
        read_samples++;
        if ($isunknown(apb_prdata)) report_unknown("apb_prdata", {32'd0, apb_prdata});
      end
    end
  end

  // APB transfers, driven 1 ns after the pclk edge
  int protocol_errors = 0;

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output logic slverr);
    int waited;
    @(posedge pclk);
    #1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = wdata;
    @(posedge pclk);
    #1;
    apb_penable = 1'b1;
    waited = 0;
    do begin
      @(posedge pclk);
      waited++;
    end while (apb_pready !== 1'b1 && waited < 200);
    if (apb_pready !== 1'b1) begin
      $display("four-state: APB access to 0x%03h got no ready in 200 cycles", address);
      protocol_errors++;
    end
    rdata = apb_prdata;
    slverr = apb_pslverr;
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] wdata);
    logic [31:0] rdata;
    logic slverr;
    apb_transfer(1'b1, address, wdata, rdata, slverr);
    $display("four-state: write 0x%03h = %h, pslverr %b", address, wdata, slverr);
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] rdata);
    logic slverr;
    apb_transfer(1'b0, address, '0, rdata, slverr);
    $display("four-state: read 0x%03h = %h, pslverr %b", address, rdata, slverr);
  endtask

  // Poll SYNC until the core holds the configuration
  task automatic wait_synced();
    logic [31:0] sync;
    int polls;
    polls = 0;
    do begin
      apb_read(12'h010, sync);
      polls++;
    end while (sync[0] !== 1'b1 && polls < 20);
    if (sync[0] !== 1'b1) begin
      $display("four-state: SYNC.CONFIG_SYNCED not set after %0d reads", polls);
      protocol_errors++;
    end
  endtask

  // Read every register that has no unknown contents
  task automatic read_registers();
    logic [31:0] value;
    logic [11:0] addresses [15];
    addresses = '{12'h000, 12'h004, 12'h008, 12'h00C, 12'h010, 12'h020, 12'h02C, 12'h030,
                  12'h040, 12'h044, 12'h048, 12'h04C, 12'h050, 12'h054, 12'h0F0};
    for (int i = 0; i < 15; i++) apb_read(addresses[i], value);
  endtask

  // Resets at their minimum length
  task automatic reset_core();
    @(posedge clk_core);
    #0.2;
    rst_core_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk_core);
    #0.2;
    rst_core_n = 1'b1;
  endtask

  task automatic reset_apb();
    @(posedge pclk);
    #1;
    presetn = 1'b0;
    repeat (RESET_CYCLES) @(posedge pclk);
    #1;
    presetn = 1'b1;
  endtask

  // Template 0 as a bar eight columns wide
  task automatic write_template();
    for (int half = 0; half < 2; half++) begin
      for (int word = 0; word < 4; word++) apb_write(12'h020 + 12'(4 * word), 32'h0FF0_0FF0);
      apb_write(12'h030, {23'd0, 1'(half), 8'd0});
    end
  endtask

  // One command at x = 8, y = 8 that closes its list
  task automatic send_command();
    @(posedge clk_core);
    #0.2;
    cmd_data = {16'hA5C3, 1'b1, 2'd1, 8'd40, 8'd200, 8'd0, 11'd8, 10'd8};
    cmd_valid = 1'b1;
    do @(posedge clk_core); while (cmd_ready !== 1'b1);
    #0.2;
    cmd_valid = 1'b0;
  endtask

  // One frame of WIDTH x HEIGHT with a bright square, at a beat every cycle
  task automatic send_frame();
    for (int line = 0; line < HEIGHT; line++) begin
      for (int beat = 0; beat < WIDTH / 4; beat++) begin
        @(posedge clk_core);
        #0.2;
        pix_valid = 1'b1;
        pix_frame_start = line == 0 && beat == 0;
        pix_line_start = beat == 0;
        for (int pixel = 0; pixel < 4; pixel++) begin
          int column;
          column = 4 * beat + pixel;
          pix_data[24 * pixel +: 24] = (line >= 12 && line < 20 && column >= 13 && column < 21) ? 24'hC8C8C8 : 24'h282828;
        end
      end
      @(posedge clk_core);
      #0.2;
      pix_valid = 1'b0;
      pix_frame_start = 1'b0;
      pix_line_start = 1'b0;
      repeat (4) @(posedge clk_core);
    end
  endtask

  // results taken
  int results_taken = 0;

  always @(posedge clk_core) begin
    if (res_valid === 1'b1 && res_ready === 1'b1) begin
      results_taken++;
      $display("four-state: result %h", res_data);
    end
  end

  // Hold the result a while before taking it, so res_data is checked in several cycles
  task automatic wait_result();
    int waited;
    waited = 0;
    while (res_valid !== 1'b1 && waited < 2000) begin
      @(posedge clk_core);
      waited++;
    end
    repeat (16) @(posedge clk_core);
    #0.2;
    res_ready = 1'b1;
    repeat (4) @(posedge clk_core);
    if (results_taken == 0) begin
      $display("four-state: no result within %0d cycles after the frame", waited);
      protocol_errors++;
    end
  endtask

  initial begin
    logic [31:0] value;
    string order;

    // Both resets from power-up in the order that +order names
    if (!$value$plusargs("order=%s", order)) order = "apb_first";
    if (order == "core_first") begin
      // The core leaves reset before the pclk side has taken its own, so the core samples the
      // pclk half's request flop while that flop is still unknown.
      // Both pins are low from power-up, as the interface requires, and each is released after
      // its own minimum length, which leaves the core running while pclk is still in reset.
      $display("four-state: both resets from power-up, rst_core_n released first");
      rst_core_n = 1'b0;
      presetn = 1'b0;
      fork
        begin
          repeat (RESET_CYCLES) @(posedge clk_core);
          #0.2;
          rst_core_n = 1'b1;
        end
        begin
          repeat (RESET_CYCLES) @(posedge pclk);
          #1;
          presetn = 1'b1;
        end
      join
    end else if (order == "apb_first") begin
      $display("four-state: both resets from power-up, presetn released first");
      fork
        reset_apb();
        begin
          repeat (ARM_EDGES + 1) @(posedge pclk);
          reset_core();
        end
      join
    end else begin
      $display("four-state: FAIL, unknown order %0s", order);
      $finish;
    end

    // Stop at once when power-up already left a control output unknown
    wait_synced();
    if (unknown_count != 0 || protocol_errors != 0) begin
      $display("four-state: FAIL after power-up, %0d unknown values, %0d protocol errors", unknown_count,
               protocol_errors);
      $finish;
    end

    // configuration, a template and one symbol
    apb_write(12'h008, {5'd0, 11'(HEIGHT), 5'd0, 11'(WIDTH)});
    apb_write(12'h00C, {16'h4000, 8'd0, 8'd12});
    apb_write(12'h004, 32'd1);
    wait_synced();
    read_registers();
    write_template();
    send_command();
    send_frame();
    wait_result();
    read_registers();
    apb_read(12'h400, value);

    // core reset alone, with an access during it
    $display("four-state: clk_core reset alone");
    fork
      reset_core();
      apb_read(12'h044, value);
    join
    wait_synced();
    read_registers();

    // APB reset alone
    $display("four-state: pclk reset alone");
    reset_apb();
    wait_synced();
    read_registers();

    // overlapping resets
    $display("four-state: overlapping resets");
    fork
      reset_apb();
      begin
        #12;
        reset_core();
      end
    join
    wait_synced();
    read_registers();
    repeat (200) @(posedge clk_core);

    $display("four-state: %0d core samples, %0d APB samples, %0d with res_valid, %0d with apb_pready",
             core_samples, apb_samples, result_samples, read_samples);
    if (core_samples == 0 || apb_samples == 0 || result_samples == 0 || read_samples == 0) begin
      $display("four-state: a check never ran");
      protocol_errors++;
    end
    if (unknown_count == 0 && protocol_errors == 0) begin
      $display("four-state: PASS, no unknown control output after reset");
    end else begin
      $display("four-state: FAIL, %0d unknown values, %0d protocol errors", unknown_count, protocol_errors);
    end
    $finish;
  end

  // overall time limit
  initial begin
    #200us;
    $display("four-state: FAIL, time limit reached");
    $finish;
  end

endmodule
