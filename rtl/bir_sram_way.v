// One sharer-table way on its 256x64 macro.
module bir_sram_way (
  input  wire        clk,
  input  wire        scan_en,
  input  wire        enable,
  input  wire        write,
  input  wire [7:0]  address,
  input  wire [63:0] write_data,
  output wire [63:0] read_data
);

  // Scan shift must not disturb the stored table.
  wire chip_enable = enable & ~scan_en;
  wire macro_clk;

  // The macro draws clock power on every edge, so its clock runs only in
  // cycles that access the way. In shift the gate opens on scan_en and the
  // chip enable keeps the macro idle.
  ICGx1_ASAP7_75t_R u_clock_gate (
    .CLK  (clk),
    .ENA  (chip_enable),
    .SE   (scan_en),
    .GCLK (macro_clk)
  );

  fakeram_256x64 u_macro (
    .rd_out  (read_data),
    .addr_in (address),
    .we_in   (write),
    .wd_in   (write_data),
    .clk     (macro_clk),
    .ce_in   (chip_enable)
  );

endmodule
