// Block facts for the window_gone mutant proof

module mutant_block_facts (
  input logic [1:0]  half_fetched,
  input logic        entry_valid,
  input logic        fetch_request,
  input logic        fetch_landing,
  input logic [1:0]  half_closed,
  input logic [1:0]  half_assigned,
  input logic [1:0]  half_missed,
  input logic        entry_half,
  input logic        entry_final,
  input logic        job_valid,
  input logic        slot_reading,
  input logic        slot_done,
  input logic        slot_final,
  input logic        slot_half,
  input logic        desc_valid,
  input logic        desc_final,
  input logic        desc_half,
  input logic [1:0]  desc_count,
  input logic        desc_read,
  input logic        desc_write,
  input logic [31:0] store_0,
  input logic [31:0] store_1,
  input logic        list_retire,
  input logic        list_retire_half
);

  logic [1:0] store_valid;
  logic       slot_busy;
  logic       entry_held;

  assign store_valid[0] = (desc_count == 2'd2) || (desc_count == 2'd1 && !desc_read);
  assign store_valid[1] = (desc_count == 2'd2) || (desc_count == 2'd1 && desc_read);
  assign slot_busy = job_valid || slot_reading || slot_done;
  assign entry_held = (entry_valid && !job_valid) || fetch_request || fetch_landing;

  always_comb begin
    assert (desc_count != 2'd3);
    assert (desc_write == (desc_read ^ desc_count[0]));
    assert (!job_valid || !slot_reading);
    assert (!job_valid || !slot_done);
    assert (!slot_reading || !slot_done);
    assert (!job_valid || (entry_valid && slot_final == entry_final && slot_half == entry_half));
  end

  for (genvar h = 0; h < 2; h++) begin : half
    logic [5:0] finals;

    assign finals = {entry_held && entry_final && entry_half == 1'(h),
                     slot_busy && slot_final && slot_half == 1'(h),
                     desc_valid && desc_final && desc_half == 1'(h),
                     store_valid[0] && store_0[31] && store_0[30] == 1'(h),
                     store_valid[1] && store_1[31] && store_1[30] == 1'(h),
                     list_retire && list_retire_half == 1'(h)};

    always_comb begin
      assert ($countones(finals) <= 1);
      assert (finals == 6'd0 || half_fetched[h]);
      assert (!((entry_valid || fetch_request || fetch_landing) && entry_half == 1'(h) && half_fetched[h]) || entry_final);
    end
  end

endmodule

bind spm mutant_block_facts block_facts (
  .half_fetched     (sequencer.half_fetched),
  .entry_valid      (sequencer.entry_valid),
  .fetch_request    (sequencer.fetch_request),
  .fetch_landing    (sequencer.fetch_landing),
  .half_closed      (sequencer.half_closed),
  .half_assigned    (sequencer.half_assigned),
  .half_missed      (sequencer.half_missed),
  .entry_half       (sequencer.entry_half),
  .entry_final      (sequencer.entry_final),
  .job_valid        (sequencer.job_valid),
  .slot_reading     (sequencer.slot_reading),
  .slot_done        (sequencer.slot_done),
  .slot_final       (sequencer.slot_final),
  .slot_half        (sequencer.slot_half),
  .desc_valid       (sequencer.desc_valid),
  .desc_final       (sequencer.desc_final),
  .desc_half        (sequencer.desc_half),
  .desc_count       (result.desc_count),
  .desc_read        (result.desc_read),
  .desc_write       (result.desc_write),
  .store_0          (result.desc_entry[0].stored),
  .store_1          (result.desc_entry[1].stored),
  .list_retire      (result.list_retire),
  .list_retire_half (result.list_retire_half)
);
