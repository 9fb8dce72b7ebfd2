// Wrapper of the tracker payload register file.
module bir_sram_payload (
  input         clk,
  input         scan_en,
  input         read_enable,
  input  [5:0]  read_address,
  output [63:0] read_data,
  input         write_enable,
  input  [5:0]  write_address,
  input  [63:0] write_data
);

  // Held off in scan shift so that the macro sees no random accesses.
  wire read_strobe = read_enable & ~scan_en;
  wire write_strobe = write_enable & ~scan_en;
  wire read_clk;
  wire write_clk;

  // Each port is clocked only in cycles that use it, as for the ownership
  // table RAM.
  ICGx1_ASAP7_75t_R u_read_clock_gate (
    .CLK  (clk),
    .ENA  (read_strobe),
    .SE   (scan_en),
    .GCLK (read_clk)
  );

  ICGx1_ASAP7_75t_R u_write_clock_gate (
    .CLK  (clk),
    .ENA  (write_strobe),
    .SE   (scan_en),
    .GCLK (write_clk)
  );

  fakeregfile_64x64 u_macro (
    .rclk      (read_clk),
    .wclk      (write_clk),
    .ren_in    (read_strobe),
    .wen_in    (write_strobe),
    .raddr_in  (read_address),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}}),
    .rdata_out (read_data)
  );

endmodule
