// Single-port 256x128 SRAM wrapper

module spm_sram_256x128 (
  input  logic        clk,
  input  logic        chip_enable,
  input  logic        write_enable,
  input  logic [7:0]  address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  logic        chip_enable_fall;
  logic        write_enable_fall;
  logic [7:0]  address_fall;
  logic [127:0] write_data_fall;

  // Launch every macro input on the falling edge, so the macro's 50 ps hold has half a cycle of margin.
  always_ff @(negedge clk) begin
    chip_enable_fall <= chip_enable;
    write_enable_fall <= write_enable;
    address_fall <= address;
    write_data_fall <= write_data;
  end

  fakeram_256x128 macro (
    .clk     (clk),
    .ce_in   (chip_enable_fall),
    .we_in   (write_enable_fall),
    .addr_in (address_fall),
    .wd_in   (write_data_fall),
    .rd_out  (read_data)
  );

endmodule
