// Command port

module spm_cmd_in
  import spm_pkg::*;
(
  input  logic        clk_core,
  input  logic        core_reset_n,
  input  logic        scan_enable,

  // command port
  input  logic [63:0] cmd_data,
  input  logic        cmd_valid,
  output logic        cmd_ready,

  // command list writes
  output logic        list_write_valid,
  input  logic        list_write_ready,
  output logic [7:0]  list_write_address,
  output logic [63:0] list_write_data,
  output logic        list_write_last,

  // half retired
  input  logic        list_retire,
  input  logic        list_retire_half,

  // half status at the port
  output logic [1:0]  port_list_closed,
  output logic [1:0]  port_list_holding,

  // events
  output logic        event_list_overflow
);

  localparam int SKID = 2;

  // port acceptance
  logic ready_register;
  logic accept;
  logic command_last;

  assign cmd_ready = ready_register & core_reset_n;
  assign accept = cmd_valid & cmd_ready;
  assign command_last = cmd_data[CMD_LAST_BIT];

  // List placement is decided as a command is accepted, so cmd_ready can fall right after a last when the
  // next half is still waiting for its results.
  logic       port_half;
  logic [6:0] port_index;
  logic       port_discard;
  logic [1:0] half_in_use;
  logic       port_close;
  logic       port_half_next;
  logic       port_discard_next;
  logic [1:0] half_in_use_next;

  assign port_close = accept & !port_discard & (command_last | (port_index == 7'd127));

  always_comb begin
    port_half_next = port_half;
    port_discard_next = port_discard;
    half_in_use_next = half_in_use;
    if (list_retire) begin
      half_in_use_next[list_retire_half] = 1'b0;
    end
    if (accept & port_discard & command_last) begin
      port_discard_next = 1'b0;
    end
    if (port_close) begin
      half_in_use_next[port_half] = 1'b1;
      port_half_next = !port_half;
      port_discard_next = !command_last;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      port_half <= 1'b0;
      port_index <= '0;
      port_discard <= 1'b0;
      half_in_use <= '0;
      event_list_overflow <= 1'b0;
    end else begin
      port_half <= port_half_next;
      port_discard <= port_discard_next;
      half_in_use <= half_in_use_next;
      event_list_overflow <= port_close & !command_last;
      if (port_close) begin
        port_index <= '0;
      end else if (accept & !port_discard) begin
        port_index <= port_index + 7'd1;
      end
    end
  end

  // A half is closed from the edge that accepts its last command until its retire, and holds commands
  // from the edge that accepts its first one.
  for (genvar h = 0; h < 2; h++) begin : status
    assign port_list_closed[h] = half_in_use[h];
    assign port_list_holding[h] = half_in_use[h] | ((port_half == 1'(h)) & (port_index != 7'd0));
  end

  // skid buffer
  logic [63:0] entry_data    [SKID];
  logic [6:0]  entry_index   [SKID];
  logic        entry_half    [SKID];
  logic        entry_last    [SKID];
  logic        entry_discard [SKID];
  logic [1:0]  count;
  logic        head;
  logic        tail;
  logic        drain;
  logic [1:0]  count_next;

  // Load the tail entry whenever ready is high. The count alone says whether it holds a command.
  for (genvar i = 0; i < SKID; i++) begin : skid
    logic entry_clock;

    spm_clock_gate entry_gate (
      .clk         (clk_core),
      .enable      (ready_register & (tail == 1'(i))),
      .scan_enable (scan_enable),
      .gated_clk   (entry_clock)
    );

    logic [63:0] data;
    logic [6:0]  index;
    logic        half;
    logic        last;
    logic        discard;

    always_ff @(posedge entry_clock) begin
      data <= cmd_data;
      index <= port_index;
      half <= port_half;
      last <= port_close;
      discard <= port_discard;
    end

    assign entry_data[i] = data;
    assign entry_index[i] = index;
    assign entry_half[i] = half;
    assign entry_last[i] = last;
    assign entry_discard[i] = discard;
  end

  assign drain = (count != 2'd0) & (entry_discard[head] | list_write_ready);
  assign count_next = count + 2'(accept) - 2'(drain);

  // Work out the next ready for each case from registers, so the pins only pick one.
  logic [1:0] in_use_retired;
  logic       room_idle;
  logic       room_accept;
  logic       open_idle;
  logic       open_more;
  logic       open_last;
  logic       ready_next;

  assign in_use_retired = half_in_use & ~({1'b0, list_retire} << list_retire_half);
  assign room_idle = (count - 2'(drain)) != 2'd2;
  assign room_accept = (count + 2'd1 - 2'(drain)) != 2'd2;
  assign open_idle = port_discard | !in_use_retired[port_half];
  assign open_more = (!port_discard & (port_index == 7'd127)) | open_idle;
  assign open_last = port_discard ? !in_use_retired[port_half] : !in_use_retired[!port_half];
  assign ready_next = !accept ? (room_idle & open_idle) : (command_last ? (room_accept & open_last) : (room_accept & open_more));

  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      count <= '0;
      head <= 1'b0;
      tail <= 1'b0;
      ready_register <= 1'b0;
    end else begin
      count <= count_next;
      head <= head ^ drain;
      tail <= tail ^ accept;
      ready_register <= ready_next;
    end
  end

  // list write
  assign list_write_valid = (count != 2'd0) & !entry_discard[head];
  assign list_write_address = {entry_half[head], entry_index[head]};
  assign list_write_data = entry_data[head];
  assign list_write_last = entry_last[head];

endmodule
