// ----------------------------------------------------------------------------
// esu_sram_waiter.sv  Waiter table SRAM wrapper, one line per word
// ----------------------------------------------------------------------------

module esu_sram_waiter (
  input  logic         clk,
  input  logic         test_mode,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  // Writes are blocked in scan shift because the macro is not scanned.
  logic write_enable;

  assign write_enable = write & ~test_mode;

  fakeram_256x128 macro (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
