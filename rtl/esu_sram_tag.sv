// ----------------------------------------------------------------------------
// esu_sram_tag.sv  Tag SRAM wrapper, one set per word
// ----------------------------------------------------------------------------

module esu_sram_tag (
  input  logic         clk,
  input  logic         test_mode,
  input  logic         enable,
  input  logic         write,
  input  logic [5:0]   address,
  input  logic [255:0] write_data,
  output logic [255:0] read_data
);

  // Writes are blocked in scan shift because the macro is not scanned.
  logic write_enable;

  assign write_enable = write & ~test_mode;

  fakeram7_64x256 macro (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
