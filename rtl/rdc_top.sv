module rdc_top (
  input  logic         clk_core,
  input  logic         clk_ch0,
  input  logic         clk_ch1,
  input  logic         clk_ch2,
  input  logic         clk_ch3,
  input  logic         hclk,
  input  logic         scan_clk,
  input  logic         rst_core_n,
  input  logic         rst_ch0_n,
  input  logic         rst_ch1_n,
  input  logic         rst_ch2_n,
  input  logic         rst_ch3_n,
  input  logic         hresetn,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [27:0]  scan_in,
  output logic [27:0]  scan_out,

  input  logic         req_valid,
  output logic         req_ready,
  input  logic [45:6]  req_addr,
  input  logic [1:0]   req_lines,
  input  logic [15:0]  req_tag,
  input  logic [3:0]   req_opcode,

  output logic         rsp_valid,
  input  logic         rsp_ready,
  output logic [511:0] rsp_data,
  output logic [15:0]  rsp_tag,
  output logic [3:0]   rsp_opcode,
  output logic [1:0]   rsp_lines,
  output logic [1:0]   rsp_index,
  output logic         rsp_poison,

  output logic         ch0_cmd_valid,
  output logic [47:0]  ch0_cmd_data,
  input  logic         ch0_cmd_credit,
  input  logic         ch0_rd_valid,
  input  logic [6:0]   ch0_rd_tag,
  input  logic         ch0_rd_beat,
  input  logic [127:0] ch0_rd_data,
  input  logic         ch0_rd_error,

  output logic         ch1_cmd_valid,
  output logic [47:0]  ch1_cmd_data,
  input  logic         ch1_cmd_credit,
  input  logic         ch1_rd_valid,
  input  logic [6:0]   ch1_rd_tag,
  input  logic         ch1_rd_beat,
  input  logic [127:0] ch1_rd_data,
  input  logic         ch1_rd_error,

  output logic         ch2_cmd_valid,
  output logic [47:0]  ch2_cmd_data,
  input  logic         ch2_cmd_credit,
  input  logic         ch2_rd_valid,
  input  logic [6:0]   ch2_rd_tag,
  input  logic         ch2_rd_beat,
  input  logic [127:0] ch2_rd_data,
  input  logic         ch2_rd_error,

  output logic         ch3_cmd_valid,
  output logic [47:0]  ch3_cmd_data,
  input  logic         ch3_cmd_credit,
  input  logic         ch3_rd_valid,
  input  logic [6:0]   ch3_rd_tag,
  input  logic         ch3_rd_beat,
  input  logic [127:0] ch3_rd_data,
  input  logic         ch3_rd_error,

  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata
);

  // clocks, resets and gates
  logic       clk_free;
  logic       clk_split;
  logic       clk_pick;
  logic [3:0] clk_pair;
  logic [3:0] clk_part;
  logic [3:0] clk_ch_root;
  logic       hclk_root;
  logic       core_rst_n;
  logic       hrst_n;
  logic [3:0] ch_off;
  logic [3:0] part_rst_n;
  logic       open_split;
  logic       open_pick_unused;
  logic [3:0] open_pair_unused;
  logic [3:0] open_part;

  logic       split_busy;
  logic [3:0] issue_pending;
  logic       slot_busy;
  logic [3:0] pair_busy;
  logic       pick_busy;

  // configuration and status
  logic [7:0]  core_timeout;
  logic [3:0]  core_ch_enable;
  logic        core_cfg_load;
  logic [3:0]  part_cfg_load;
  logic [63:0] stat_timeout_gray;
  logic [63:0] stat_error_gray;
  logic [63:0] stat_late_gray;
  logic [63:0] stat_unexp_gray;
  logic [3:0]  part_busy;
  logic [3:0]  part_down;
  logic [3:0]  part_wake;

  // partition ports
  logic [3:0]        issue_valid;
  logic [3:0]        issue_ready;
  logic [3:0][7:0]   issue_slot;
  logic [3:0][38:0]  issue_addr;
  logic [3:0][1:0]   issue_kind;
  logic [3:0]        fill_valid;
  logic [3:0]        fill_ready;
  logic [3:0][7:0]   fill_slot;
  logic [3:0]        fill_half;
  logic [3:0][1:0]   fill_status;
  logic [3:0][255:0] fill_data;
  logic [3:0]        fill_take;

  logic [3:0]        ch_clk;
  logic [3:0]        ch_rst_n;
  logic [3:0]        cmd_valid;
  logic [3:0][47:0]  cmd_data;
  logic [3:0]        cmd_credit;
  logic [3:0]        rd_valid;
  logic [3:0][6:0]   rd_tag;
  logic [3:0]        rd_beat;
  logic [3:0][127:0] rd_data;
  logic [3:0]        rd_error;

  // slots, banks and tags
  logic [255:0]      free;
  logic [255:0]      ready;
  logic [255:0]      poison;
  logic              alloc_valid;
  logic [7:0]        alloc_slot;
  logic [1:0]        alloc_flush;
  logic              release_valid;
  logic [7:0]        release_slot;
  logic              bank_rd_valid;
  logic [7:0]        bank_rd_slot;
  logic              bank_rd_go;
  logic [7:0]        bank_ce;
  logic [7:0]        bank_we;
  logic [7:0][5:0]   bank_addr;
  logic [7:0][255:0] bank_wdata;
  logic [7:0][255:0] bank_rdata;
  logic              tag_wen;
  logic [6:0]        tag_waddr;
  logic [47:0]       tag_wdata;
  logic [47:0]       tag_wmask;
  logic              tag_ren;
  logic [6:0]        tag_raddr;
  logic [47:0]       tag_rdata;

  assign ch_clk   = {clk_ch3, clk_ch2, clk_ch1, clk_ch0};
  assign ch_rst_n = {rst_ch3_n, rst_ch2_n, rst_ch1_n, rst_ch0_n};

  rdc_clocks u_clocks (
    .clk_core     (clk_core),
    .clk_ch       (ch_clk),
    .hclk         (hclk),
    .scan_clk     (scan_clk),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .rst_core_n   (rst_core_n),
    .rst_ch_n     (ch_rst_n),
    .hresetn      (hresetn),
    .clk_free     (clk_free),
    .clk_split    (clk_split),
    .clk_pick     (clk_pick),
    .clk_pair     (clk_pair),
    .clk_part     (clk_part),
    .clk_ch_root  (clk_ch_root),
    .hclk_root    (hclk_root),
    .core_rst_n   (core_rst_n),
    .hrst_n       (hrst_n),
    .ch_off       (ch_off),
    .part_rst_n   (part_rst_n),
    .req_valid    (req_valid),
    .split_busy   (split_busy),
    .issue_pending(issue_pending),
    .slot_busy    (slot_busy),
    .pair_busy    (pair_busy),
    .pick_busy    (pick_busy),
    .part_busy    (part_busy),
    .part_wake    (part_wake),
    .part_down    (part_down),
    .core_cfg_load(core_cfg_load),
    .part_cfg_load(part_cfg_load),
    .open_split   (open_split),
    .open_pick    (open_pick_unused),
    .open_pair    (open_pair_unused),
    .open_part    (open_part)
  );

  rdc_regs u_regs (
    .hclk             (hclk_root),
    .hrst_n           (hrst_n),
    .ahb_hsel         (ahb_hsel),
    .ahb_haddr        (ahb_haddr),
    .ahb_htrans       (ahb_htrans),
    .ahb_hwrite       (ahb_hwrite),
    .ahb_hsize        (ahb_hsize),
    .ahb_hwdata       (ahb_hwdata),
    .ahb_hready       (ahb_hready),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hresp        (ahb_hresp),
    .ahb_hrdata       (ahb_hrdata),
    .clk_core         (clk_free),
    .core_rst_n       (core_rst_n),
    .core_timeout     (core_timeout),
    .core_ch_enable   (core_ch_enable),
    .core_cfg_load    (core_cfg_load),
    .part_down        (part_down),
    .stat_timeout_gray(stat_timeout_gray),
    .stat_error_gray  (stat_error_gray),
    .stat_late_gray   (stat_late_gray),
    .stat_unexp_gray  (stat_unexp_gray)
  );

  rdc_split u_split (
    .clk          (clk_split),
    .rst_n        (core_rst_n),
    .open         (open_split),
    .req_valid    (req_valid),
    .req_ready    (req_ready),
    .req_addr     (req_addr),
    .req_lines    (req_lines),
    .req_tag      (req_tag),
    .req_opcode   (req_opcode),
    .ch_off       (ch_off),
    .ch_enable    (core_ch_enable),
    .free         (free),
    .alloc_valid  (alloc_valid),
    .alloc_slot   (alloc_slot),
    .alloc_flush  (alloc_flush),
    .tag_wen      (tag_wen),
    .tag_waddr    (tag_waddr),
    .tag_wdata    (tag_wdata),
    .tag_wmask    (tag_wmask),
    .issue_valid  (issue_valid),
    .issue_ready  (issue_ready),
    .issue_slot   (issue_slot),
    .issue_addr   (issue_addr),
    .issue_kind   (issue_kind),
    .open_part    (open_part),
    .busy         (split_busy),
    .issue_pending(issue_pending)
  );

  rdc_slots u_slots (
    .clk          (clk_pick),
    .rst_n        (core_rst_n),
    .alloc_valid  (alloc_valid),
    .alloc_slot   (alloc_slot),
    .alloc_flush  (alloc_flush),
    .fill_take    (fill_take),
    .fill_slot    (fill_slot),
    .fill_half    (fill_half),
    .fill_status  (fill_status),
    .ch_off       (ch_off),
    .release_valid(release_valid),
    .release_slot (release_slot),
    .free         (free),
    .ready        (ready),
    .poison       (poison),
    .slot_busy    (slot_busy),
    .pair_busy    (pair_busy)
  );

  rdc_xbar u_xbar (
    .clk_pair  (clk_pair),
    .rst_n     (core_rst_n),
    .fill_valid(fill_valid),
    .fill_ready(fill_ready),
    .fill_slot (fill_slot),
    .fill_data (fill_data),
    .fill_take (fill_take),
    .open_part (open_part),
    .ch_off    (ch_off),
    .rd_valid  (bank_rd_valid),
    .rd_slot   (bank_rd_slot),
    .rd_go     (bank_rd_go),
    .bank_ce   (bank_ce),
    .bank_we   (bank_we),
    .bank_addr (bank_addr),
    .bank_wdata(bank_wdata)
  );

  rdc_pick u_pick (
    .clk          (clk_pick),
    .rst_n        (core_rst_n),
    .ready        (ready),
    .poison       (poison),
    .release_valid(release_valid),
    .release_slot (release_slot),
    .rd_valid     (bank_rd_valid),
    .rd_slot      (bank_rd_slot),
    .rd_go        (bank_rd_go),
    .bank_rdata   (bank_rdata),
    .tag_ren      (tag_ren),
    .tag_raddr    (tag_raddr),
    .tag_rdata    (tag_rdata),
    .rsp_valid    (rsp_valid),
    .rsp_ready    (rsp_ready),
    .rsp_data     (rsp_data),
    .rsp_tag      (rsp_tag),
    .rsp_opcode   (rsp_opcode),
    .rsp_lines    (rsp_lines),
    .rsp_index    (rsp_index),
    .rsp_poison   (rsp_poison),
    .busy         (pick_busy)
  );

  rdc_tagmem u_tagmem (
    .wclk (clk_split),
    .wen  (tag_wen),
    .waddr(tag_waddr),
    .wdata(tag_wdata),
    .wmask(tag_wmask),
    .rclk (clk_pick),
    .ren  (tag_ren),
    .raddr(tag_raddr),
    .rdata(tag_rdata)
  );

  // bank b = {pair, half} on its pair's clock
  rdc_bank u_bank0 (
    .clk  (clk_pair[0]),
    .ce   (bank_ce[0]),
    .we   (bank_we[0]),
    .addr (bank_addr[0]),
    .wdata(bank_wdata[0]),
    .rdata(bank_rdata[0])
  );

  rdc_bank u_bank1 (
    .clk  (clk_pair[0]),
    .ce   (bank_ce[1]),
    .we   (bank_we[1]),
    .addr (bank_addr[1]),
    .wdata(bank_wdata[1]),
    .rdata(bank_rdata[1])
  );

  rdc_bank u_bank2 (
    .clk  (clk_pair[1]),
    .ce   (bank_ce[2]),
    .we   (bank_we[2]),
    .addr (bank_addr[2]),
    .wdata(bank_wdata[2]),
    .rdata(bank_rdata[2])
  );

  rdc_bank u_bank3 (
    .clk  (clk_pair[1]),
    .ce   (bank_ce[3]),
    .we   (bank_we[3]),
    .addr (bank_addr[3]),
    .wdata(bank_wdata[3]),
    .rdata(bank_rdata[3])
  );

  rdc_bank u_bank4 (
    .clk  (clk_pair[2]),
    .ce   (bank_ce[4]),
    .we   (bank_we[4]),
    .addr (bank_addr[4]),
    .wdata(bank_wdata[4]),
    .rdata(bank_rdata[4])
  );

  rdc_bank u_bank5 (
    .clk  (clk_pair[2]),
    .ce   (bank_ce[5]),
    .we   (bank_we[5]),
    .addr (bank_addr[5]),
    .wdata(bank_wdata[5]),
    .rdata(bank_rdata[5])
  );

  rdc_bank u_bank6 (
    .clk  (clk_pair[3]),
    .ce   (bank_ce[6]),
    .we   (bank_we[6]),
    .addr (bank_addr[6]),
    .wdata(bank_wdata[6]),
    .rdata(bank_rdata[6])
  );

  rdc_bank u_bank7 (
    .clk  (clk_pair[3]),
    .ce   (bank_ce[7]),
    .we   (bank_we[7]),
    .addr (bank_addr[7]),
    .wdata(bank_wdata[7]),
    .rdata(bank_rdata[7])
  );

  // channel partitions
  assign cmd_credit = {ch3_cmd_credit, ch2_cmd_credit, ch1_cmd_credit, ch0_cmd_credit};
  assign rd_valid   = {ch3_rd_valid, ch2_rd_valid, ch1_rd_valid, ch0_rd_valid};
  assign rd_tag     = {ch3_rd_tag, ch2_rd_tag, ch1_rd_tag, ch0_rd_tag};
  assign rd_beat    = {ch3_rd_beat, ch2_rd_beat, ch1_rd_beat, ch0_rd_beat};
  assign rd_data    = {ch3_rd_data, ch2_rd_data, ch1_rd_data, ch0_rd_data};
  assign rd_error   = {ch3_rd_error, ch2_rd_error, ch1_rd_error, ch0_rd_error};

  assign ch0_cmd_valid = cmd_valid[0];
  assign ch0_cmd_data  = cmd_data[0];
  assign ch1_cmd_valid = cmd_valid[1];
  assign ch1_cmd_data  = cmd_data[1];
  assign ch2_cmd_valid = cmd_valid[2];
  assign ch2_cmd_data  = cmd_data[2];
  assign ch3_cmd_valid = cmd_valid[3];
  assign ch3_cmd_data  = cmd_data[3];

  rdc_chan u_chan0 (
    .clk_core         (clk_part[0]),
    .rst_core_n       (part_rst_n[0]),
    .clk_ch           (clk_ch_root[0]),
    .rst_ch_n         (rst_ch0_n),
    .issue_valid      (issue_valid[0]),
    .issue_ready      (issue_ready[0]),
    .issue_slot       (issue_slot[0]),
    .issue_half       (1'b0),
    .issue_addr       (issue_addr[0]),
    .issue_kind       (issue_kind[0]),
    .fill_valid       (fill_valid[0]),
    .fill_ready       (fill_ready[0]),
    .fill_slot        (fill_slot[0]),
    .fill_half        (fill_half[0]),
    .fill_status      (fill_status[0]),
    .fill_data        (fill_data[0]),
    .cfg_timeout      (core_timeout),
    .cfg_load         (part_cfg_load[0]),
    .stat_busy        (part_busy[0]),
    .stat_down        (part_down[0]),
    .wake             (part_wake[0]),
    .stat_timeout_gray(stat_timeout_gray[15:0]),
    .stat_error_gray  (stat_error_gray[15:0]),
    .stat_late_gray   (stat_late_gray[15:0]),
    .stat_unexp_gray  (stat_unexp_gray[15:0]),
    .cmd_valid        (cmd_valid[0]),
    .cmd_data         (cmd_data[0]),
    .cmd_credit       (cmd_credit[0]),
    .rd_valid         (rd_valid[0]),
    .rd_tag           (rd_tag[0]),
    .rd_beat          (rd_beat[0]),
    .rd_data          (rd_data[0]),
    .rd_error         (rd_error[0]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[5:0]),
    .scan_out         (scan_out[5:0])
  );

  rdc_chan u_chan1 (
    .clk_core         (clk_part[1]),
    .rst_core_n       (part_rst_n[1]),
    .clk_ch           (clk_ch_root[1]),
    .rst_ch_n         (rst_ch1_n),
    .issue_valid      (issue_valid[1]),
    .issue_ready      (issue_ready[1]),
    .issue_slot       (issue_slot[1]),
    .issue_half       (1'b1),
    .issue_addr       (issue_addr[1]),
    .issue_kind       (issue_kind[1]),
    .fill_valid       (fill_valid[1]),
    .fill_ready       (fill_ready[1]),
    .fill_slot        (fill_slot[1]),
    .fill_half        (fill_half[1]),
    .fill_status      (fill_status[1]),
    .fill_data        (fill_data[1]),
    .cfg_timeout      (core_timeout),
    .cfg_load         (part_cfg_load[1]),
    .stat_busy        (part_busy[1]),
    .stat_down        (part_down[1]),
    .wake             (part_wake[1]),
    .stat_timeout_gray(stat_timeout_gray[31:16]),
    .stat_error_gray  (stat_error_gray[31:16]),
    .stat_late_gray   (stat_late_gray[31:16]),
    .stat_unexp_gray  (stat_unexp_gray[31:16]),
    .cmd_valid        (cmd_valid[1]),
    .cmd_data         (cmd_data[1]),
    .cmd_credit       (cmd_credit[1]),
    .rd_valid         (rd_valid[1]),
    .rd_tag           (rd_tag[1]),
    .rd_beat          (rd_beat[1]),
    .rd_data          (rd_data[1]),
    .rd_error         (rd_error[1]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[11:6]),
    .scan_out         (scan_out[11:6])
  );

  rdc_chan u_chan2 (
    .clk_core         (clk_part[2]),
    .rst_core_n       (part_rst_n[2]),
    .clk_ch           (clk_ch_root[2]),
    .rst_ch_n         (rst_ch2_n),
    .issue_valid      (issue_valid[2]),
    .issue_ready      (issue_ready[2]),
    .issue_slot       (issue_slot[2]),
    .issue_half       (1'b0),
    .issue_addr       (issue_addr[2]),
    .issue_kind       (issue_kind[2]),
    .fill_valid       (fill_valid[2]),
    .fill_ready       (fill_ready[2]),
    .fill_slot        (fill_slot[2]),
    .fill_half        (fill_half[2]),
    .fill_status      (fill_status[2]),
    .fill_data        (fill_data[2]),
    .cfg_timeout      (core_timeout),
    .cfg_load         (part_cfg_load[2]),
    .stat_busy        (part_busy[2]),
    .stat_down        (part_down[2]),
    .wake             (part_wake[2]),
    .stat_timeout_gray(stat_timeout_gray[47:32]),
    .stat_error_gray  (stat_error_gray[47:32]),
    .stat_late_gray   (stat_late_gray[47:32]),
    .stat_unexp_gray  (stat_unexp_gray[47:32]),
    .cmd_valid        (cmd_valid[2]),
    .cmd_data         (cmd_data[2]),
    .cmd_credit       (cmd_credit[2]),
    .rd_valid         (rd_valid[2]),
    .rd_tag           (rd_tag[2]),
    .rd_beat          (rd_beat[2]),
    .rd_data          (rd_data[2]),
    .rd_error         (rd_error[2]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[17:12]),
    .scan_out         (scan_out[17:12])
  );

  rdc_chan u_chan3 (
    .clk_core         (clk_part[3]),
    .rst_core_n       (part_rst_n[3]),
    .clk_ch           (clk_ch_root[3]),
    .rst_ch_n         (rst_ch3_n),
    .issue_valid      (issue_valid[3]),
    .issue_ready      (issue_ready[3]),
    .issue_slot       (issue_slot[3]),
    .issue_half       (1'b1),
    .issue_addr       (issue_addr[3]),
    .issue_kind       (issue_kind[3]),
    .fill_valid       (fill_valid[3]),
    .fill_ready       (fill_ready[3]),
    .fill_slot        (fill_slot[3]),
    .fill_half        (fill_half[3]),
    .fill_status      (fill_status[3]),
    .fill_data        (fill_data[3]),
    .cfg_timeout      (core_timeout),
    .cfg_load         (part_cfg_load[3]),
    .stat_busy        (part_busy[3]),
    .stat_down        (part_down[3]),
    .wake             (part_wake[3]),
    .stat_timeout_gray(stat_timeout_gray[63:48]),
    .stat_error_gray  (stat_error_gray[63:48]),
    .stat_late_gray   (stat_late_gray[63:48]),
    .stat_unexp_gray  (stat_unexp_gray[63:48]),
    .cmd_valid        (cmd_valid[3]),
    .cmd_data         (cmd_data[3]),
    .cmd_credit       (cmd_credit[3]),
    .rd_valid         (rd_valid[3]),
    .rd_tag           (rd_tag[3]),
    .rd_beat          (rd_beat[3]),
    .rd_data          (rd_data[3]),
    .rd_error         (rd_error[3]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[23:18]),
    .scan_out         (scan_out[23:18])
  );

  // the top's own chains are stitched after synthesis
  logic [3:0] scan_in_unused;

  assign scan_in_unused  = scan_in[27:24];
  assign scan_out[27:24] = 4'd0;

endmodule
