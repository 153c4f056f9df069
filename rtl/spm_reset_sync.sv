// Reset synchronizer

module spm_reset_sync (
  input  logic clk,
  input  logic reset_pin_n,
  input  logic scan_mode,
  output logic reset_n
);

  logic first_stage_n;
  logic second_stage_n;

  // Synchronize assertion as well as release, so the reset reaches the port registers only at a clock edge.
  always_ff @(posedge clk) begin
    first_stage_n <= reset_pin_n;
    second_stage_n <= first_stage_n;
  end

  // Hand the reset to the tester in scan mode
  assign reset_n = scan_mode ? reset_pin_n : second_stage_n;

endmodule
