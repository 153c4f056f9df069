// Capture and sequencer facts for the window_gone mutant proof

module mutant_capture_facts (
  input logic        frame_pending,
  input logic        capture_frame_start,
  input logic [15:0] capture_line,
  input logic [15:0] pending_line,
  input logic [15:0] capture_frame_line
);

  // frame start reports the line just begun
  always_comb begin
    assert (!frame_pending || capture_line == pending_line);
    assert (!capture_frame_start || 16'(capture_line - capture_frame_line) <= 16'd1);
  end

endmodule

module mutant_sequencer_facts (
  input logic [15:0] capture_line,
  input logic [1:0]  half_assigned,
  input logic [1:0]  half_expired,
  input logic [15:0] half_first_line [2],
  input logic        fetch_request,
  input logic        fetch_landing,
  input logic        entry_valid,
  input logic        entry_missed,
  input logic        entry_half,
  input logic [1:0]  entry_age,
  input logic [10:0] entry_y,
  input logic [11:0] overwrite_offset,
  input logic [15:0] overwrite_line,
  input logic        job_valid
);

  logic [11:0] offset_expected;
  logic [15:0] line_expected;

  assign offset_expected = (entry_y < 11'd4) ? 12'd32 : {1'b0, entry_y} + 12'd28;
  assign line_expected = half_first_line[entry_half] + {4'b0, overwrite_offset};

  // waiting entries of assigned halves
  always_comb begin
    assert (!entry_valid || entry_missed || half_assigned[entry_half]);
  end

  // assigned halves not yet expired
  always_comb begin
    for (int h = 0; h < 2; h++) begin
      assert (!half_assigned[h] || half_expired[h] || 16'(capture_line - half_first_line[h]) <= 16'd2080);
    end
  end

  // entry and fetch
  always_comb begin
    assert (entry_age != 2'd3);
    assert (!fetch_request || !fetch_landing);
    assert (!entry_valid || !fetch_request);
    assert (!entry_valid || !fetch_landing);
    assert (!job_valid || (entry_valid && entry_age == 2'd2));
  end

  // window of the waiting entry
  always_comb begin
    assert (!entry_valid || entry_age == 2'd0 || overwrite_offset == offset_expected);
    assert (!entry_valid || entry_missed || entry_age != 2'd2 || overwrite_line == line_expected);
  end

endmodule

bind spm_capture mutant_capture_facts capture_facts (.*);
bind spm_sequencer mutant_sequencer_facts sequencer_facts (.*);
