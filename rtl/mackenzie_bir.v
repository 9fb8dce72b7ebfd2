// Back-invalidate relay slice: host ports, crossbar, sharer-table banks and egress.
module mackenzie_bir #(
  parameter BANKS = 4
) (
  // Acknowledgment bits [15:8], the access size, the byte address bits and
  // htrans[0] carry nothing the slice uses, and the scan inputs wait for
  // chain stitching.
  /* verilator lint_off UNUSEDSIGNAL */

  // HOST PORT 00
  input         p00_req_valid,
  input  [63:0] p00_req_data,
  output        p00_req_ready,
  output        p00_snp_valid,
  output [63:0] p00_snp_data,
  input         p00_snp_ready,
  input         p00_ack_valid,
  input  [15:0] p00_ack_data,
  output        p00_ack_credit,
  output        p00_cpl_valid,
  output [15:0] p00_cpl_data,
  input         p00_cpl_ready,

  // HOST PORT 01
  input         p01_req_valid,
  input  [63:0] p01_req_data,
  output        p01_req_ready,
  output        p01_snp_valid,
  output [63:0] p01_snp_data,
  input         p01_snp_ready,
  input         p01_ack_valid,
  input  [15:0] p01_ack_data,
  output        p01_ack_credit,
  output        p01_cpl_valid,
  output [15:0] p01_cpl_data,
  input         p01_cpl_ready,

  // HOST PORT 02
  input         p02_req_valid,
  input  [63:0] p02_req_data,
  output        p02_req_ready,
  output        p02_snp_valid,
  output [63:0] p02_snp_data,
  input         p02_snp_ready,
  input         p02_ack_valid,
  input  [15:0] p02_ack_data,
  output        p02_ack_credit,
  output        p02_cpl_valid,
  output [15:0] p02_cpl_data,
  input         p02_cpl_ready,

  // HOST PORT 03
  input         p03_req_valid,
  input  [63:0] p03_req_data,
  output        p03_req_ready,
  output        p03_snp_valid,
  output [63:0] p03_snp_data,
  input         p03_snp_ready,
  input         p03_ack_valid,
  input  [15:0] p03_ack_data,
  output        p03_ack_credit,
  output        p03_cpl_valid,
  output [15:0] p03_cpl_data,
  input         p03_cpl_ready,

  // HOST PORT 04
  input         p04_req_valid,
  input  [63:0] p04_req_data,
  output        p04_req_ready,
  output        p04_snp_valid,
  output [63:0] p04_snp_data,
  input         p04_snp_ready,
  input         p04_ack_valid,
  input  [15:0] p04_ack_data,
  output        p04_ack_credit,
  output        p04_cpl_valid,
  output [15:0] p04_cpl_data,
  input         p04_cpl_ready,

  // HOST PORT 05
  input         p05_req_valid,
  input  [63:0] p05_req_data,
  output        p05_req_ready,
  output        p05_snp_valid,
  output [63:0] p05_snp_data,
  input         p05_snp_ready,
  input         p05_ack_valid,
  input  [15:0] p05_ack_data,
  output        p05_ack_credit,
  output        p05_cpl_valid,
  output [15:0] p05_cpl_data,
  input         p05_cpl_ready,

  // HOST PORT 06
  input         p06_req_valid,
  input  [63:0] p06_req_data,
  output        p06_req_ready,
  output        p06_snp_valid,
  output [63:0] p06_snp_data,
  input         p06_snp_ready,
  input         p06_ack_valid,
  input  [15:0] p06_ack_data,
  output        p06_ack_credit,
  output        p06_cpl_valid,
  output [15:0] p06_cpl_data,
  input         p06_cpl_ready,

  // HOST PORT 07
  input         p07_req_valid,
  input  [63:0] p07_req_data,
  output        p07_req_ready,
  output        p07_snp_valid,
  output [63:0] p07_snp_data,
  input         p07_snp_ready,
  input         p07_ack_valid,
  input  [15:0] p07_ack_data,
  output        p07_ack_credit,
  output        p07_cpl_valid,
  output [15:0] p07_cpl_data,
  input         p07_cpl_ready,

  // HOST PORT 08
  input         p08_req_valid,
  input  [63:0] p08_req_data,
  output        p08_req_ready,
  output        p08_snp_valid,
  output [63:0] p08_snp_data,
  input         p08_snp_ready,
  input         p08_ack_valid,
  input  [15:0] p08_ack_data,
  output        p08_ack_credit,
  output        p08_cpl_valid,
  output [15:0] p08_cpl_data,
  input         p08_cpl_ready,

  // HOST PORT 09
  input         p09_req_valid,
  input  [63:0] p09_req_data,
  output        p09_req_ready,
  output        p09_snp_valid,
  output [63:0] p09_snp_data,
  input         p09_snp_ready,
  input         p09_ack_valid,
  input  [15:0] p09_ack_data,
  output        p09_ack_credit,
  output        p09_cpl_valid,
  output [15:0] p09_cpl_data,
  input         p09_cpl_ready,

  // HOST PORT 10
  input         p10_req_valid,
  input  [63:0] p10_req_data,
  output        p10_req_ready,
  output        p10_snp_valid,
  output [63:0] p10_snp_data,
  input         p10_snp_ready,
  input         p10_ack_valid,
  input  [15:0] p10_ack_data,
  output        p10_ack_credit,
  output        p10_cpl_valid,
  output [15:0] p10_cpl_data,
  input         p10_cpl_ready,

  // HOST PORT 11
  input         p11_req_valid,
  input  [63:0] p11_req_data,
  output        p11_req_ready,
  output        p11_snp_valid,
  output [63:0] p11_snp_data,
  input         p11_snp_ready,
  input         p11_ack_valid,
  input  [15:0] p11_ack_data,
  output        p11_ack_credit,
  output        p11_cpl_valid,
  output [15:0] p11_cpl_data,
  input         p11_cpl_ready,

  // HOST PORT 12
  input         p12_req_valid,
  input  [63:0] p12_req_data,
  output        p12_req_ready,
  output        p12_snp_valid,
  output [63:0] p12_snp_data,
  input         p12_snp_ready,
  input         p12_ack_valid,
  input  [15:0] p12_ack_data,
  output        p12_ack_credit,
  output        p12_cpl_valid,
  output [15:0] p12_cpl_data,
  input         p12_cpl_ready,

  // HOST PORT 13
  input         p13_req_valid,
  input  [63:0] p13_req_data,
  output        p13_req_ready,
  output        p13_snp_valid,
  output [63:0] p13_snp_data,
  input         p13_snp_ready,
  input         p13_ack_valid,
  input  [15:0] p13_ack_data,
  output        p13_ack_credit,
  output        p13_cpl_valid,
  output [15:0] p13_cpl_data,
  input         p13_cpl_ready,

  // HOST PORT 14
  input         p14_req_valid,
  input  [63:0] p14_req_data,
  output        p14_req_ready,
  output        p14_snp_valid,
  output [63:0] p14_snp_data,
  input         p14_snp_ready,
  input         p14_ack_valid,
  input  [15:0] p14_ack_data,
  output        p14_ack_credit,
  output        p14_cpl_valid,
  output [15:0] p14_cpl_data,
  input         p14_cpl_ready,

  // HOST PORT 15
  input         p15_req_valid,
  input  [63:0] p15_req_data,
  output        p15_req_ready,
  output        p15_snp_valid,
  output [63:0] p15_snp_data,
  input         p15_snp_ready,
  input         p15_ack_valid,
  input  [15:0] p15_ack_data,
  output        p15_ack_credit,
  output        p15_cpl_valid,
  output [15:0] p15_cpl_data,
  input         p15_cpl_ready,

  // AHB-LITE SLAVE
  input         ahb_hsel,
  input  [11:0] ahb_haddr,
  input  [1:0]  ahb_htrans,
  input         ahb_hwrite,
  input  [2:0]  ahb_hsize,
  input  [31:0] ahb_hwdata,
  input         ahb_hready,
  output [31:0] ahb_hrdata,
  output        ahb_hreadyout,
  output        ahb_hresp,

  // TICK, CLOCK, RESET AND SCAN
  input         tick,
  input         clk,
  input         rst_n,
  input         scan_en,
  input  [15:0] scan_in,
  output [15:0] scan_out
  /* verilator lint_on UNUSEDSIGNAL */
);

  // PORT ARRAYS
  wire [15:0]   req_valid;
  wire [1023:0] req_data;
  wire [15:0]   req_ready;
  wire [15:0]   snp_valid;
  wire [1023:0] snp_data;
  wire [15:0]   snp_ready;
  wire [15:0]   ack_valid;
  wire [127:0]  ack_data;
  wire [15:0]   ack_credit;
  wire [15:0]   cpl_valid;
  wire [255:0]  cpl_data;
  wire [15:0]   cpl_ready;

  // PORT WIRING
  assign req_valid[0] = p00_req_valid;
  assign req_data[63:0] = p00_req_data;
  assign p00_req_ready = req_ready[0];
  assign p00_snp_valid = snp_valid[0];
  assign p00_snp_data = snp_data[63:0];
  assign snp_ready[0] = p00_snp_ready;
  assign ack_valid[0] = p00_ack_valid;
  assign ack_data[7:0] = p00_ack_data[7:0];
  assign p00_ack_credit = ack_credit[0];
  assign p00_cpl_valid = cpl_valid[0];
  assign p00_cpl_data = cpl_data[15:0];
  assign cpl_ready[0] = p00_cpl_ready;

  assign req_valid[1] = p01_req_valid;
  assign req_data[127:64] = p01_req_data;
  assign p01_req_ready = req_ready[1];
  assign p01_snp_valid = snp_valid[1];
  assign p01_snp_data = snp_data[127:64];
  assign snp_ready[1] = p01_snp_ready;
  assign ack_valid[1] = p01_ack_valid;
  assign ack_data[15:8] = p01_ack_data[7:0];
  assign p01_ack_credit = ack_credit[1];
  assign p01_cpl_valid = cpl_valid[1];
  assign p01_cpl_data = cpl_data[31:16];
  assign cpl_ready[1] = p01_cpl_ready;

  assign req_valid[2] = p02_req_valid;
  assign req_data[191:128] = p02_req_data;
  assign p02_req_ready = req_ready[2];
  assign p02_snp_valid = snp_valid[2];
  assign p02_snp_data = snp_data[191:128];
  assign snp_ready[2] = p02_snp_ready;
  assign ack_valid[2] = p02_ack_valid;
  assign ack_data[23:16] = p02_ack_data[7:0];
  assign p02_ack_credit = ack_credit[2];
  assign p02_cpl_valid = cpl_valid[2];
  assign p02_cpl_data = cpl_data[47:32];
  assign cpl_ready[2] = p02_cpl_ready;

  assign req_valid[3] = p03_req_valid;
  assign req_data[255:192] = p03_req_data;
  assign p03_req_ready = req_ready[3];
  assign p03_snp_valid = snp_valid[3];
  assign p03_snp_data = snp_data[255:192];
  assign snp_ready[3] = p03_snp_ready;
  assign ack_valid[3] = p03_ack_valid;
  assign ack_data[31:24] = p03_ack_data[7:0];
  assign p03_ack_credit = ack_credit[3];
  assign p03_cpl_valid = cpl_valid[3];
  assign p03_cpl_data = cpl_data[63:48];
  assign cpl_ready[3] = p03_cpl_ready;

  assign req_valid[4] = p04_req_valid;
  assign req_data[319:256] = p04_req_data;
  assign p04_req_ready = req_ready[4];
  assign p04_snp_valid = snp_valid[4];
  assign p04_snp_data = snp_data[319:256];
  assign snp_ready[4] = p04_snp_ready;
  assign ack_valid[4] = p04_ack_valid;
  assign ack_data[39:32] = p04_ack_data[7:0];
  assign p04_ack_credit = ack_credit[4];
  assign p04_cpl_valid = cpl_valid[4];
  assign p04_cpl_data = cpl_data[79:64];
  assign cpl_ready[4] = p04_cpl_ready;

  assign req_valid[5] = p05_req_valid;
  assign req_data[383:320] = p05_req_data;
  assign p05_req_ready = req_ready[5];
  assign p05_snp_valid = snp_valid[5];
  assign p05_snp_data = snp_data[383:320];
  assign snp_ready[5] = p05_snp_ready;
  assign ack_valid[5] = p05_ack_valid;
  assign ack_data[47:40] = p05_ack_data[7:0];
  assign p05_ack_credit = ack_credit[5];
  assign p05_cpl_valid = cpl_valid[5];
  assign p05_cpl_data = cpl_data[95:80];
  assign cpl_ready[5] = p05_cpl_ready;

  assign req_valid[6] = p06_req_valid;
  assign req_data[447:384] = p06_req_data;
  assign p06_req_ready = req_ready[6];
  assign p06_snp_valid = snp_valid[6];
  assign p06_snp_data = snp_data[447:384];
  assign snp_ready[6] = p06_snp_ready;
  assign ack_valid[6] = p06_ack_valid;
  assign ack_data[55:48] = p06_ack_data[7:0];
  assign p06_ack_credit = ack_credit[6];
  assign p06_cpl_valid = cpl_valid[6];
  assign p06_cpl_data = cpl_data[111:96];
  assign cpl_ready[6] = p06_cpl_ready;

  assign req_valid[7] = p07_req_valid;
  assign req_data[511:448] = p07_req_data;
  assign p07_req_ready = req_ready[7];
  assign p07_snp_valid = snp_valid[7];
  assign p07_snp_data = snp_data[511:448];
  assign snp_ready[7] = p07_snp_ready;
  assign ack_valid[7] = p07_ack_valid;
  assign ack_data[63:56] = p07_ack_data[7:0];
  assign p07_ack_credit = ack_credit[7];
  assign p07_cpl_valid = cpl_valid[7];
  assign p07_cpl_data = cpl_data[127:112];
  assign cpl_ready[7] = p07_cpl_ready;

  assign req_valid[8] = p08_req_valid;
  assign req_data[575:512] = p08_req_data;
  assign p08_req_ready = req_ready[8];
  assign p08_snp_valid = snp_valid[8];
  assign p08_snp_data = snp_data[575:512];
  assign snp_ready[8] = p08_snp_ready;
  assign ack_valid[8] = p08_ack_valid;
  assign ack_data[71:64] = p08_ack_data[7:0];
  assign p08_ack_credit = ack_credit[8];
  assign p08_cpl_valid = cpl_valid[8];
  assign p08_cpl_data = cpl_data[143:128];
  assign cpl_ready[8] = p08_cpl_ready;

  assign req_valid[9] = p09_req_valid;
  assign req_data[639:576] = p09_req_data;
  assign p09_req_ready = req_ready[9];
  assign p09_snp_valid = snp_valid[9];
  assign p09_snp_data = snp_data[639:576];
  assign snp_ready[9] = p09_snp_ready;
  assign ack_valid[9] = p09_ack_valid;
  assign ack_data[79:72] = p09_ack_data[7:0];
  assign p09_ack_credit = ack_credit[9];
  assign p09_cpl_valid = cpl_valid[9];
  assign p09_cpl_data = cpl_data[159:144];
  assign cpl_ready[9] = p09_cpl_ready;

  assign req_valid[10] = p10_req_valid;
  assign req_data[703:640] = p10_req_data;
  assign p10_req_ready = req_ready[10];
  assign p10_snp_valid = snp_valid[10];
  assign p10_snp_data = snp_data[703:640];
  assign snp_ready[10] = p10_snp_ready;
  assign ack_valid[10] = p10_ack_valid;
  assign ack_data[87:80] = p10_ack_data[7:0];
  assign p10_ack_credit = ack_credit[10];
  assign p10_cpl_valid = cpl_valid[10];
  assign p10_cpl_data = cpl_data[175:160];
  assign cpl_ready[10] = p10_cpl_ready;

  assign req_valid[11] = p11_req_valid;
  assign req_data[767:704] = p11_req_data;
  assign p11_req_ready = req_ready[11];
  assign p11_snp_valid = snp_valid[11];
  assign p11_snp_data = snp_data[767:704];
  assign snp_ready[11] = p11_snp_ready;
  assign ack_valid[11] = p11_ack_valid;
  assign ack_data[95:88] = p11_ack_data[7:0];
  assign p11_ack_credit = ack_credit[11];
  assign p11_cpl_valid = cpl_valid[11];
  assign p11_cpl_data = cpl_data[191:176];
  assign cpl_ready[11] = p11_cpl_ready;

  assign req_valid[12] = p12_req_valid;
  assign req_data[831:768] = p12_req_data;
  assign p12_req_ready = req_ready[12];
  assign p12_snp_valid = snp_valid[12];
  assign p12_snp_data = snp_data[831:768];
  assign snp_ready[12] = p12_snp_ready;
  assign ack_valid[12] = p12_ack_valid;
  assign ack_data[103:96] = p12_ack_data[7:0];
  assign p12_ack_credit = ack_credit[12];
  assign p12_cpl_valid = cpl_valid[12];
  assign p12_cpl_data = cpl_data[207:192];
  assign cpl_ready[12] = p12_cpl_ready;

  assign req_valid[13] = p13_req_valid;
  assign req_data[895:832] = p13_req_data;
  assign p13_req_ready = req_ready[13];
  assign p13_snp_valid = snp_valid[13];
  assign p13_snp_data = snp_data[895:832];
  assign snp_ready[13] = p13_snp_ready;
  assign ack_valid[13] = p13_ack_valid;
  assign ack_data[111:104] = p13_ack_data[7:0];
  assign p13_ack_credit = ack_credit[13];
  assign p13_cpl_valid = cpl_valid[13];
  assign p13_cpl_data = cpl_data[223:208];
  assign cpl_ready[13] = p13_cpl_ready;

  assign req_valid[14] = p14_req_valid;
  assign req_data[959:896] = p14_req_data;
  assign p14_req_ready = req_ready[14];
  assign p14_snp_valid = snp_valid[14];
  assign p14_snp_data = snp_data[959:896];
  assign snp_ready[14] = p14_snp_ready;
  assign ack_valid[14] = p14_ack_valid;
  assign ack_data[119:112] = p14_ack_data[7:0];
  assign p14_ack_credit = ack_credit[14];
  assign p14_cpl_valid = cpl_valid[14];
  assign p14_cpl_data = cpl_data[239:224];
  assign cpl_ready[14] = p14_cpl_ready;

  assign req_valid[15] = p15_req_valid;
  assign req_data[1023:960] = p15_req_data;
  assign p15_req_ready = req_ready[15];
  assign p15_snp_valid = snp_valid[15];
  assign p15_snp_data = snp_data[1023:960];
  assign snp_ready[15] = p15_snp_ready;
  assign ack_valid[15] = p15_ack_valid;
  assign ack_data[127:120] = p15_ack_data[7:0];
  assign p15_ack_credit = ack_credit[15];
  assign p15_cpl_valid = cpl_valid[15];
  assign p15_cpl_data = cpl_data[255:240];
  assign cpl_ready[15] = p15_cpl_ready;
  // SCAN OUTPUTS
  assign scan_out = 16'd0;

  // RESET
  wire rst_early;
  wire rst;

  bir_reset u_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .rst_early (rst_early),
    .rst       (rst)
  );

  // TICK REGISTER
  reg tick_q;

  always @(posedge clk) begin
    if (rst)
      tick_q <= 1'b0;
    else
      tick_q <= tick;
  end

  // INTERNAL BUSES
  wire                 init_done;
  wire [15:0]          head_valid;
  wire [47:0]          head_bank;
  wire [1039:0]        head_data;
  wire [15:0]          head_pop;
  wire [15:0]          second_valid;
  wire [47:0]          second_bank;
  wire [1039:0]        second_data;
  wire [15:0]          second_pop;
  wire [15:0]          ack_port_valid;
  wire [127:0]         ack_port_data;
  wire [7:0]           west_snp_valid;
  wire [63:0]          west_snp_data;
  wire [7:0]           east_snp_valid;
  wire [63:0]          east_snp_data;
  wire [47:0]          snp_credit;
  wire [15:0]          cpl_push_valid;
  wire [223:0]         cpl_push_data;
  wire [15:0]          cpl_credit;
  wire [15:0]          cpl_drop;
  wire [15:0]          launch_limit;
  wire [15:0]          cpl_limit;
  wire [15:0]          ack_flush;
  wire                 commit_active;
  wire [7:0]           commit_region;

  wire [BANKS-1:0]     west_valid;
  wire [65*BANKS-1:0]  west_data;
  wire [BANKS-1:0]     west_credit;
  wire [BANKS-1:0]     east_valid;
  wire [65*BANKS-1:0]  east_data;
  wire [BANKS-1:0]     east_credit;
  wire [BANKS-1:0]     bank_init_done;
  wire [8*BANKS-1:0]   mode_region;
  wire [BANKS-1:0]     mode_broadcast;
  wire [16*BANKS-1:0]  ack_stray;
  wire [BANKS-1:0]     cand_valid;
  wire [3*BANKS-1:0]   cand_entry;
  wire [2*BANKS-1:0]   cand_gen;
  wire [16*BANKS-1:0]  cand_targets;
  wire [BANKS-1:0]     cand_group;
  wire [BANKS-1:0]     cand_timeout;
  wire [2*BANKS-1:0]   cand_kind;
  wire [46*BANKS-1:0]  cand_addr;
  wire [4*BANKS-1:0]   cand_requester;
  wire [10*BANKS-1:0]  cand_tag;
  wire [BANKS-1:0]     cand_grant;
  wire [BANKS-1:0]     launch_valid;
  wire [2:0]           launch_entry;
  wire                 launch_done;
  wire [15:0]          launch_targets;
  wire [15:0]          launch_timeout;
  wire [BANKS-1:0]     done_valid;
  wire [3*BANKS-1:0]   done_entry;
  wire [BANKS-1:0]     done_timeout;
  wire [BANKS-1:0]     done_grant;
  wire [BANKS-1:0]     clear_valid;
  wire [2:0]           clear_entry;
  wire [63:0]          clear_payload;
  wire [BANKS-1:0]     cplq_valid;
  wire [4*BANKS-1:0]   cplq_port;
  wire [14*BANKS-1:0]  cplq_data;
  wire [BANKS-1:0]     cplq_pop;
  wire [BANKS-1:0]     west_cplq_pop;
  wire [BANKS-1:0]     east_cplq_pop;
  wire                 central_valid;
  wire [3:0]           central_port;
  wire [13:0]          central_word;
  wire [15:0]          cpl_credit_ok;
  wire [BANKS-1:0]     region_busy;
  wire [BANKS-1:0]     maint_valid;
  wire [7:0]           maint_set;
  wire [1:0]           maint_way;
  wire [BANKS-1:0]     maint_busy;
  wire [BANKS-1:0]     ecc_event;
  wire [BANKS-1:0]     ecc_fatal;
  wire [8*BANKS-1:0]   ecc_set;
  wire [2*BANKS-1:0]   ecc_way;
  wire [BANKS-1:0]     timeout_event;
  wire [3*BANKS-1:0]   timeout_entry;
  wire [BANKS-1:0]     timeout_evict;
  wire [16*BANKS-1:0]  timeout_hosts;

  // The bank keeps its own unacknowledged vector for the clear-busy write,
  // so nothing outside it reads done_unacked.
  /* verilator lint_off UNUSEDSIGNAL */
  wire [16*BANKS-1:0]  done_unacked;
  /* verilator lint_on UNUSEDSIGNAL */

  wire                 own_hold;
  wire                 own_rd_en;
  wire [7:0]           own_rd_addr;
  wire [33:0]          own_rd_data;
  wire                 payload_we;
  wire [5:0]           payload_waddr;
  wire [63:0]          payload_wdata;
  wire                 payload_re;
  wire [5:0]           payload_raddr;
  wire [63:0]          payload_rdata;

  // HOST PORTS
  genvar port;
  generate
    for (port = 0; port < 16; port = port + 1) begin : g_port
      bir_ingress #(
        .PORT  (port),
        .BANKS (BANKS)
      ) u_ingress (
        .clk        (clk),
        .rst        (rst),
        .rst_early  (rst_early),
        .init_done  (init_done),
        .req_valid  (req_valid[port]),
        .req_data   (req_data[64*port+:64]),
        .req_ready  (req_ready[port]),
        .head_valid (head_valid[port]),
        .head_bank  (head_bank[3*port+:3]),
        .head_data  (head_data[65*port+:65]),
        .head_pop   (head_pop[port]),
        .second_valid (second_valid[port]),
        .second_bank  (second_bank[3*port+:3]),
        .second_data  (second_data[65*port+:65]),
        .second_pop   (second_pop[port])
      );

      bir_ack_in u_ack (
        .clk           (clk),
        .rst           (rst),
        .rst_early     (rst_early),
        .init_done     (init_done),
        .ack_valid     (ack_valid[port]),
        .ack_data      (ack_data[8*port+:8]),
        .ack_credit    (ack_credit[port]),
        .ack_out_valid (ack_port_valid[port]),
        .ack_out_data  (ack_port_data[8*port+:8])
      );

      bir_snoop_queue u_snoop_queue (
        .clk        (clk),
        .rst        (rst),
        .rst_early  (rst_early),
        .fan_valid  (port < 8 ? west_snp_valid[port % 8] : east_snp_valid[port % 8]),
        .fan_data   (port < 8 ? west_snp_data : east_snp_data),
        .snp_valid  (snp_valid[port]),
        .snp_data   (snp_data[64*port+:64]),
        .snp_ready  (snp_ready[port]),
        .flush      (ack_flush[port]),
        .snp_credit (snp_credit[3*port+:3])
      );

      bir_cpl_queue u_cpl_queue (
        .clk          (clk),
        .rst          (rst),
        .rst_early    (rst_early),
        .tick         (tick_q),
        .cpl_limit    (cpl_limit),
        .push_valid   (cpl_push_valid[port]),
        .push_data    (cpl_push_data[14*port+:14]),
        .cpl_valid    (cpl_valid[port]),
        .cpl_data     (cpl_data[16*port+:16]),
        .cpl_ready    (cpl_ready[port]),
        .queue_credit (cpl_credit[port]),
        .drop         (cpl_drop[port])
      );
    end
  endgenerate

  // CROSSBAR
  bir_xbar_side #(
    .BANKS (BANKS),
    .EAST  (0)
  ) u_xbar_west (
    .clk         (clk),
    .rst         (rst),
    .head_valid  (head_valid[7:0]),
    .head_bank   (head_bank[23:0]),
    .head_data   (head_data[519:0]),
    .head_pop    (head_pop[7:0]),
    .second_valid (second_valid[7:0]),
    .second_bank  (second_bank[23:0]),
    .second_data  (second_data[519:0]),
    .second_pop   (second_pop[7:0]),
    .bank_credit (west_credit),
    .bank_valid  (west_valid),
    .bank_data   (west_data)
  );

  bir_xbar_side #(
    .BANKS (BANKS),
    .EAST  (1)
  ) u_xbar_east (
    .clk         (clk),
    .rst         (rst),
    .head_valid  (head_valid[15:8]),
    .head_bank   (head_bank[47:24]),
    .head_data   (head_data[1039:520]),
    .head_pop    (head_pop[15:8]),
    .second_valid (second_valid[15:8]),
    .second_bank  (second_bank[47:24]),
    .second_data  (second_data[1039:520]),
    .second_pop   (second_pop[15:8]),
    .bank_credit (east_credit),
    .bank_valid  (east_valid),
    .bank_data   (east_data)
  );

  // BANKS
  genvar bank;
  generate
    for (bank = 0; bank < BANKS; bank = bank + 1) begin : g_bank
      bir_bank #(
        .BANK_ID (bank),
        .BANKS   (BANKS)
      ) u_bank (
        .clk            (clk),
        .rst            (rst),
        .scan_en        (scan_en),
        .west_valid     (west_valid[bank]),
        .west_data      (west_data[65*bank+:65]),
        .west_credit    (west_credit[bank]),
        .east_valid     (east_valid[bank]),
        .east_data      (east_data[65*bank+:65]),
        .east_credit    (east_credit[bank]),
        .init_done      (bank_init_done[bank]),
        .mode_region    (mode_region[8*bank+:8]),
        .mode_broadcast (mode_broadcast[bank]),
        .ack_valid      (ack_port_valid),
        .ack_data       (ack_port_data),
        .ack_stray      (ack_stray[16*bank+:16]),
        .ack_flush      (ack_flush),
        .tick           (tick_q),
        .launch_limit   (launch_limit),
        .cand_valid     (cand_valid[bank]),
        .cand_entry     (cand_entry[3*bank+:3]),
        .cand_gen       (cand_gen[2*bank+:2]),
        .cand_targets   (cand_targets[16*bank+:16]),
        .cand_group     (cand_group[bank]),
        .cand_timeout   (cand_timeout[bank]),
        .cand_kind      (cand_kind[2*bank+:2]),
        .cand_addr      (cand_addr[46*bank+:46]),
        .cand_requester (cand_requester[4*bank+:4]),
        .cand_tag       (cand_tag[10*bank+:10]),
        .cand_grant     (cand_grant[bank]),
        .launch_valid   (launch_valid[bank]),
        .launch_entry   (launch_entry),
        .launch_done    (launch_done),
        .launch_targets (launch_targets),
        .launch_timeout (launch_timeout),
        .done_valid     (done_valid[bank]),
        .done_entry     (done_entry[3*bank+:3]),
        .done_timeout   (done_timeout[bank]),
        .done_unacked   (done_unacked[16*bank+:16]),
        .done_grant     (done_grant[bank]),
        .clear_valid    (clear_valid[bank]),
        .clear_entry    (clear_entry),
        .clear_payload  (clear_payload),
        .cplq_valid     (cplq_valid[bank]),
        .cplq_port      (cplq_port[4*bank+:4]),
        .cplq_data      (cplq_data[14*bank+:14]),
        .cplq_pop       (cplq_pop[bank]),
        .commit_active  (commit_active),
        .commit_region  (commit_region),
        .region_busy    (region_busy[bank]),
        .maint_valid    (maint_valid[bank]),
        .maint_set      (maint_set),
        .maint_way      (maint_way),
        .maint_busy     (maint_busy[bank]),
        .ecc_event      (ecc_event[bank]),
        .ecc_fatal      (ecc_fatal[bank]),
        .ecc_set        (ecc_set[8*bank+:8]),
        .ecc_way        (ecc_way[2*bank+:2]),
        .timeout_event  (timeout_event[bank]),
        .timeout_entry  (timeout_entry[3*bank+:3]),
        .timeout_evict  (timeout_evict[bank]),
        .timeout_hosts  (timeout_hosts[16*bank+:16])
      );
    end
  endgenerate

  // EGRESS
  bir_egress #(
    .BANKS (BANKS)
  ) u_egress (
    .clk            (clk),
    .rst            (rst),
    .cand_valid     (cand_valid),
    .cand_entry     (cand_entry),
    .cand_gen       (cand_gen),
    .cand_targets   (cand_targets),
    .cand_group     (cand_group),
    .cand_timeout   (cand_timeout),
    .cand_kind      (cand_kind),
    .cand_addr      (cand_addr),
    .cand_requester (cand_requester),
    .cand_tag       (cand_tag),
    .cand_grant     (cand_grant),
    .launch_valid   (launch_valid),
    .launch_entry   (launch_entry),
    .launch_done    (launch_done),
    .launch_targets (launch_targets),
    .launch_timeout (launch_timeout),
    .own_hold       (own_hold),
    .own_rd_en      (own_rd_en),
    .own_rd_addr    (own_rd_addr),
    .own_rd_data    (own_rd_data),
    .commit_active  (commit_active),
    .commit_region  (commit_region),
    .payload_we     (payload_we),
    .payload_waddr  (payload_waddr),
    .payload_wdata  (payload_wdata),
    .west_snp_valid (west_snp_valid),
    .west_snp_data  (west_snp_data),
    .east_snp_valid (east_snp_valid),
    .east_snp_data  (east_snp_data),
    .snp_credit     (snp_credit)
  );

  // COMPLETION PATH AND PAYLOAD RAM
  bir_cpl_path #(
    .BANKS (BANKS)
  ) u_cpl_path (
    .clk           (clk),
    .rst           (rst),
    .done_valid    (done_valid),
    .done_entry    (done_entry),
    .done_timeout  (done_timeout),
    .done_grant    (done_grant),
    .payload_re    (payload_re),
    .payload_raddr (payload_raddr),
    .payload_rdata (payload_rdata),
    .clear_valid   (clear_valid),
    .clear_entry   (clear_entry),
    .clear_payload (clear_payload),
    .central_valid (central_valid),
    .central_port  (central_port),
    .central_word  (central_word),
    .credit_ok     (cpl_credit_ok)
  );

  // COMPLETION SIDES
  bir_cpl_side #(
    .BANKS (BANKS),
    .EAST  (0)
  ) u_cpl_west (
    .clk           (clk),
    .rst           (rst),
    .central_valid (central_valid),
    .central_port  (central_port),
    .central_word  (central_word),
    .credit_ok     (cpl_credit_ok[7:0]),
    .cplq_valid    (cplq_valid),
    .cplq_port     (cplq_port),
    .cplq_data     (cplq_data),
    .cplq_pop      (west_cplq_pop),
    .push_valid    (cpl_push_valid[7:0]),
    .push_data     (cpl_push_data[111:0]),
    .queue_credit  (cpl_credit[7:0])
  );

  bir_cpl_side #(
    .BANKS (BANKS),
    .EAST  (1)
  ) u_cpl_east (
    .clk           (clk),
    .rst           (rst),
    .central_valid (central_valid),
    .central_port  (central_port),
    .central_word  (central_word),
    .credit_ok     (cpl_credit_ok[15:8]),
    .cplq_valid    (cplq_valid),
    .cplq_port     (cplq_port),
    .cplq_data     (cplq_data),
    .cplq_pop      (east_cplq_pop),
    .push_valid    (cpl_push_valid[15:8]),
    .push_data     (cpl_push_data[223:112]),
    .queue_credit  (cpl_credit[15:8])
  );

  assign cplq_pop = west_cplq_pop | east_cplq_pop;

  bir_sram_payload u_payload (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (payload_re),
    .read_address  (payload_raddr),
    .read_data     (payload_rdata),
    .write_enable  (payload_we),
    .write_address (payload_waddr),
    .write_data    (payload_wdata)
  );

  // OWNER
  bir_owner #(
    .BANKS (BANKS)
  ) u_owner (
    .clk               (clk),
    .rst               (rst),
    .rst_early         (rst_early),
    .scan_en           (scan_en),
    .ahb_hsel          (ahb_hsel),
    .ahb_haddr         (ahb_haddr[11:2]),
    .ahb_htrans_active (ahb_htrans[1]),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hready        (ahb_hready),
    .ahb_hrdata        (ahb_hrdata),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hresp         (ahb_hresp),
    .bank_init_done    (bank_init_done),
    .init_done         (init_done),
    .commit_active     (commit_active),
    .commit_region     (commit_region),
    .region_busy       (region_busy),
    .mode_region       (mode_region),
    .mode_broadcast    (mode_broadcast),
    .own_hold          (own_hold),
    .own_rd_en         (own_rd_en),
    .own_rd_addr       (own_rd_addr),
    .own_rd_data       (own_rd_data),
    .launch_limit      (launch_limit),
    .cpl_limit         (cpl_limit),
    .ack_flush         (ack_flush),
    .maint_valid       (maint_valid),
    .maint_set         (maint_set),
    .maint_way         (maint_way),
    .maint_busy        (maint_busy),
    .ecc_event         (ecc_event),
    .ecc_fatal         (ecc_fatal),
    .ecc_set           (ecc_set),
    .ecc_way           (ecc_way),
    .timeout_event     (timeout_event),
    .timeout_entry     (timeout_entry),
    .timeout_evict     (timeout_evict),
    .timeout_hosts     (timeout_hosts),
    .bank_stray        (ack_stray),
    .cpl_drop          (cpl_drop)
  );

endmodule
