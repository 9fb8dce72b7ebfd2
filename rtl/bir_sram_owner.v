// Wrapper of the ownership table RAM.
module bir_sram_owner (
  input         clk,
  input         scan_en,
  input         enable,
  input         write,
  input  [7:0]  address,
  input  [33:0] write_data,
  output [33:0] read_data
);

  // Held off in scan shift so that the macro sees no random accesses.
  wire chip_enable = enable & ~scan_en;
  wire write_enable = write & ~scan_en;
  wire macro_clk;

  // The macro draws clock power on every edge, enabled or not, so its
  // clock runs only in cycles that access it. The test enable follows
  // scan_en as on every other clock gate; the chip enable above still
  // keeps the macro idle in shift.
  ICGx1_ASAP7_75t_R u_clock_gate (
    .CLK  (clk),
    .ENA  (chip_enable),
    .SE   (scan_en),
    .GCLK (macro_clk)
  );

  fakeram7_256x34 u_macro (
    .rd_out  (read_data),
    .addr_in (address),
    .we_in   (write_enable),
    .wd_in   (write_data),
    .clk     (macro_clk),
    .ce_in   (chip_enable)
  );

endmodule
