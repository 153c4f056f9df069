// Template store

module spm_template_store (
  input  logic         clk_core,
  input  logic         core_reset_n,

  // fetch from the sequencer
  input  logic         template_fetch_valid,
  input  logic [7:0]   template_fetch_number,
  output logic [255:0] template_fetch_data,

  // write from the register crossing
  input  logic         template_write_request,
  input  logic         template_write_half,
  input  logic [7:0]   template_write_number,
  input  logic [127:0] template_write_data,
  output logic         template_write_done
);

  // Serve each request once, in a cycle without a fetch, however long it stays high after done.
  logic write_served;
  logic write_go;
  logic [7:0] address;

  assign write_go = template_write_request & !write_served & !template_fetch_valid;
  assign address = template_fetch_valid ? template_fetch_number : template_write_number;

  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      write_served <= 1'b0;
      template_write_done <= 1'b0;
    end else begin
      write_served <= template_write_request & (write_served | write_go);
      template_write_done <= write_go;
    end
  end

  // rows 0 to 7
  spm_sram_256x128 upper (
    .clk          (clk_core),
    .chip_enable  (template_fetch_valid | (write_go & !template_write_half)),
    .write_enable (write_go & !template_write_half),
    .address      (address),
    .write_data   (template_write_data),
    .read_data    (template_fetch_data[127:0])
  );

  // rows 8 to 15
  spm_sram_256x128 lower (
    .clk          (clk_core),
    .chip_enable  (template_fetch_valid | (write_go & template_write_half)),
    .write_enable (write_go & template_write_half),
    .address      (address),
    .write_data   (template_write_data),
    .read_data    (template_fetch_data[255:128])
  );

endmodule
