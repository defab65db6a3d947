module fernleaf_pol (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         pclk,
    input  logic         presetn,
    input  logic         desc0_vld,
    input  logic         desc1_vld,
    input  logic [127:0] desc0_data,
    input  logic [127:0] desc1_data,
    output logic         ext0_vld,
    output logic         ext1_vld,
    output logic [127:0] ext0_data,
    output logic [127:0] ext1_data,
    input  logic         apb_psel,
    input  logic         apb_penable,
    input  logic         apb_pwrite,
    input  logic [15:0]  apb_paddr,
    input  logic [31:0]  apb_pwdata,
    output logic [31:0]  apb_prdata,
    output logic         apb_pready,
    output logic         apb_pslverr,
    input  logic         scan_en,
    input  logic [20:0]  scan_in,
    output logic [20:0]  scan_out
);

    // resets
    logic top_rst_n;
    logic pol0_rst_n;
    logic pol1_rst_n;
    logic pol2_rst_n;
    logic pol3_rst_n;
    logic pack_rst_n;
    logic bridge_rst_n;

    fp_top_reset u_reset (
        .clk          (clk),
        .rst_n        (rst_n),
        .pclk         (pclk),
        .presetn      (presetn),
        .top_rst_n    (top_rst_n),
        .pol0_rst_n   (pol0_rst_n),
        .pol1_rst_n   (pol1_rst_n),
        .pol2_rst_n   (pol2_rst_n),
        .pol3_rst_n   (pol3_rst_n),
        .pack_rst_n   (pack_rst_n),
        .bridge_rst_n (bridge_rst_n)
    );

    // time stamp
    logic [3:0]  tick_log2;
    logic [11:0] stamp;

    fp_top_stamp u_stamp (
        .clk       (clk),
        .rst_n     (top_rst_n),
        .tick_log2 (tick_log2),
        .stamp     (stamp)
    );

    // apb bridge and configuration master
    logic        cross_req;
    logic [13:0] cross_addr;
    logic [31:0] cross_wdata;
    logic        cross_write;
    logic        cross_ack;
    logic        cross_ready;
    logic [31:0] cross_rdata;
    logic        cross_err;

    fp_top_apb_bridge u_bridge (
        .pclk        (pclk),
        .rst_n       (bridge_rst_n),
        .scan_en     (scan_en),
        .apb_psel    (apb_psel),
        .apb_penable (apb_penable),
        .apb_pwrite  (apb_pwrite),
        .apb_paddr   (apb_paddr[15:2]),
        .apb_pwdata  (apb_pwdata),
        .apb_prdata  (apb_prdata),
        .apb_pready  (apb_pready),
        .apb_pslverr (apb_pslverr),
        .cross_req   (cross_req),
        .cross_addr  (cross_addr),
        .cross_wdata (cross_wdata),
        .cross_write (cross_write),
        .cross_ack   (cross_ack),
        .cross_ready (cross_ready),
        .cross_rdata (cross_rdata),
        .cross_err   (cross_err)
    );

    logic [4:0]  cfg_req;
    logic        cfg_write;
    logic [9:0]  cfg_addr;
    logic [31:0] cfg_wdata;
    logic        cfg_ack;
    logic        cfg_err;
    logic [31:0] cfg_rdata;

    fp_top_cfg_master u_master (
        .clk         (clk),
        .rst_n       (top_rst_n),
        .scan_en     (scan_en),
        .cross_req   (cross_req),
        .cross_addr  (cross_addr),
        .cross_wdata (cross_wdata),
        .cross_write (cross_write),
        .cross_ack   (cross_ack),
        .cross_ready (cross_ready),
        .cross_rdata (cross_rdata),
        .cross_err   (cross_err),
        .cfg_req     (cfg_req),
        .cfg_write   (cfg_write),
        .cfg_addr    (cfg_addr),
        .cfg_wdata   (cfg_wdata),
        .cfg_ack     (cfg_ack),
        .cfg_err     (cfg_err),
        .cfg_rdata   (cfg_rdata),
        .stamp       (stamp),
        .tick_log2   (tick_log2)
    );

    // configuration bus, policers 2 and 3 behind a relay in the middle of the south band
    logic        far2_req;
    logic        far3_req;
    logic        far_write;
    logic [9:0]  far_addr;
    logic [31:0] far_wdata;
    logic        relay_ack;
    logic        relay_err;
    logic [31:0] relay_rdata;
    logic        pol0_ack;
    logic        pol1_ack;
    logic        pol2_ack;
    logic        pol3_ack;
    logic        pack_ack;
    logic        pol0_err;
    logic        pol1_err;
    logic        pol2_err;
    logic        pol3_err;
    logic        pack_err;
    logic [31:0] pol0_rdata;
    logic [31:0] pol1_rdata;
    logic [31:0] pol2_rdata;
    logic [31:0] pol3_rdata;
    logic [31:0] pack_rdata;

    fp_top_cfg_relay u_relay (
        .clk        (clk),
        .rst_n      (top_rst_n),
        .near2_req  (cfg_req[2]),
        .near3_req  (cfg_req[3]),
        .near_write (cfg_write),
        .near_addr  (cfg_addr),
        .near_wdata (cfg_wdata),
        .near_ack   (relay_ack),
        .near_err   (relay_err),
        .near_rdata (relay_rdata),
        .far2_req   (far2_req),
        .far3_req   (far3_req),
        .far_write  (far_write),
        .far_addr   (far_addr),
        .far_wdata  (far_wdata),
        .far2_ack   (pol2_ack),
        .far2_err   (pol2_err),
        .far2_rdata (pol2_rdata),
        .far3_ack   (pol3_ack),
        .far3_err   (pol3_err),
        .far3_rdata (pol3_rdata)
    );

    assign cfg_ack = pack_ack | pol0_ack | pol1_ack | relay_ack;
    assign cfg_err = pack_err | pol0_err | pol1_err | relay_err;
    assign cfg_rdata = pack_rdata | pol0_rdata | pol1_rdata | relay_rdata;

    // input register
    logic         in0_vld;
    logic         in1_vld;
    logic [127:0] in0_data;
    logic [127:0] in1_data;
    logic [11:0]  in_stamp;

    fp_top_ingress u_ingress (
        .clk        (clk),
        .rst_n      (top_rst_n),
        .stamp      (stamp),
        .desc0_vld  (desc0_vld),
        .desc0_data (desc0_data),
        .desc1_vld  (desc1_vld),
        .desc1_data (desc1_data),
        .in0_vld    (in0_vld),
        .in0_data   (in0_data),
        .in1_vld    (in1_vld),
        .in1_data   (in1_data),
        .in_stamp   (in_stamp)
    );

    // policers, meter class k takes descriptor meter k
    logic [7:0] mcolor0;
    logic [7:0] mcolor1;

    logic [11:0] pol0_stamp;
    logic        pol0_pipe0_vld;
    logic [8:0]  pol0_pipe0_idx;
    logic [13:0] pol0_pipe0_len;
    logic [1:0]  pol0_pipe0_color;
    logic        pol0_pipe1_vld;
    logic [8:0]  pol0_pipe1_idx;
    logic [13:0] pol0_pipe1_len;
    logic [1:0]  pol0_pipe1_color;
    logic [1:0]  pol0_out0_color;
    logic [1:0]  pol0_out1_color;

    fp_top_policer_feed u_feed0 (
        .clk          (clk),
        .rst_n        (top_rst_n),
        .in_stamp     (in_stamp),
        .in0_vld      (in0_vld),
        .in0_meter    (in0_data[97:88]),
        .in0_len      (in0_data[87:74]),
        .in0_color    (in0_data[73:72]),
        .in1_vld      (in1_vld),
        .in1_meter    (in1_data[97:88]),
        .in1_len      (in1_data[87:74]),
        .in1_color    (in1_data[73:72]),
        .stamp        (pol0_stamp),
        .pipe0_vld    (pol0_pipe0_vld),
        .pipe0_idx    (pol0_pipe0_idx),
        .pipe0_len    (pol0_pipe0_len),
        .pipe0_color  (pol0_pipe0_color),
        .pipe1_vld    (pol0_pipe1_vld),
        .pipe1_idx    (pol0_pipe1_idx),
        .pipe1_len    (pol0_pipe1_len),
        .pipe1_color  (pol0_pipe1_color),
        .out0_color   (pol0_out0_color),
        .out1_color   (pol0_out1_color),
        .meter0_color (mcolor0[1:0]),
        .meter1_color (mcolor1[1:0])
    );

    fp_policer u_pol0 (
        .clk         (clk),
        .rst_n       (pol0_rst_n),
        .scan_en     (scan_en),
        .scan_in     (scan_in[3:0]),
        .scan_out    (scan_out[3:0]),
        .cfg_req     (cfg_req[0]),
        .cfg_write   (cfg_write),
        .cfg_addr    (cfg_addr),
        .cfg_wdata   (cfg_wdata),
        .cfg_ack     (pol0_ack),
        .cfg_err     (pol0_err),
        .cfg_rdata   (pol0_rdata),
        .stamp       (pol0_stamp),
        .pipe0_vld   (pol0_pipe0_vld),
        .pipe0_idx   (pol0_pipe0_idx),
        .pipe0_len   (pol0_pipe0_len),
        .pipe0_color (pol0_pipe0_color),
        .pipe1_vld   (pol0_pipe1_vld),
        .pipe1_idx   (pol0_pipe1_idx),
        .pipe1_len   (pol0_pipe1_len),
        .pipe1_color (pol0_pipe1_color),
        .out0_color  (pol0_out0_color),
        .out1_color  (pol0_out1_color)
    );

    logic [11:0] pol1_stamp;
    logic        pol1_pipe0_vld;
    logic [8:0]  pol1_pipe0_idx;
    logic [13:0] pol1_pipe0_len;
    logic [1:0]  pol1_pipe0_color;
    logic        pol1_pipe1_vld;
    logic [8:0]  pol1_pipe1_idx;
    logic [13:0] pol1_pipe1_len;
    logic [1:0]  pol1_pipe1_color;
    logic [1:0]  pol1_out0_color;
    logic [1:0]  pol1_out1_color;

    fp_top_policer_feed u_feed1 (
        .clk          (clk),
        .rst_n        (top_rst_n),
        .in_stamp     (in_stamp),
        .in0_vld      (in0_vld),
        .in0_meter    (in0_data[107:98]),
        .in0_len      (in0_data[87:74]),
        .in0_color    (in0_data[73:72]),
        .in1_vld      (in1_vld),
        .in1_meter    (in1_data[107:98]),
        .in1_len      (in1_data[87:74]),
        .in1_color    (in1_data[73:72]),
        .stamp        (pol1_stamp),
        .pipe0_vld    (pol1_pipe0_vld),
        .pipe0_idx    (pol1_pipe0_idx),
        .pipe0_len    (pol1_pipe0_len),
        .pipe0_color  (pol1_pipe0_color),
        .pipe1_vld    (pol1_pipe1_vld),
        .pipe1_idx    (pol1_pipe1_idx),
        .pipe1_len    (pol1_pipe1_len),
        .pipe1_color  (pol1_pipe1_color),
        .out0_color   (pol1_out0_color),
        .out1_color   (pol1_out1_color),
        .meter0_color (mcolor0[3:2]),
        .meter1_color (mcolor1[3:2])
    );

    fp_policer u_pol1 (
        .clk         (clk),
        .rst_n       (pol1_rst_n),
        .scan_en     (scan_en),
        .scan_in     (scan_in[7:4]),
        .scan_out    (scan_out[7:4]),
        .cfg_req     (cfg_req[1]),
        .cfg_write   (cfg_write),
        .cfg_addr    (cfg_addr),
        .cfg_wdata   (cfg_wdata),
        .cfg_ack     (pol1_ack),
        .cfg_err     (pol1_err),
        .cfg_rdata   (pol1_rdata),
        .stamp       (pol1_stamp),
        .pipe0_vld   (pol1_pipe0_vld),
        .pipe0_idx   (pol1_pipe0_idx),
        .pipe0_len   (pol1_pipe0_len),
        .pipe0_color (pol1_pipe0_color),
        .pipe1_vld   (pol1_pipe1_vld),
        .pipe1_idx   (pol1_pipe1_idx),
        .pipe1_len   (pol1_pipe1_len),
        .pipe1_color (pol1_pipe1_color),
        .out0_color  (pol1_out0_color),
        .out1_color  (pol1_out1_color)
    );

    logic [11:0] pol2_stamp;
    logic        pol2_pipe0_vld;
    logic [8:0]  pol2_pipe0_idx;
    logic [13:0] pol2_pipe0_len;
    logic [1:0]  pol2_pipe0_color;
    logic        pol2_pipe1_vld;
    logic [8:0]  pol2_pipe1_idx;
    logic [13:0] pol2_pipe1_len;
    logic [1:0]  pol2_pipe1_color;
    logic [1:0]  pol2_out0_color;
    logic [1:0]  pol2_out1_color;

    fp_top_policer_feed u_feed2 (
        .clk          (clk),
        .rst_n        (top_rst_n),
        .in_stamp     (in_stamp),
        .in0_vld      (in0_vld),
        .in0_meter    (in0_data[117:108]),
        .in0_len      (in0_data[87:74]),
        .in0_color    (in0_data[73:72]),
        .in1_vld      (in1_vld),
        .in1_meter    (in1_data[117:108]),
        .in1_len      (in1_data[87:74]),
        .in1_color    (in1_data[73:72]),
        .stamp        (pol2_stamp),
        .pipe0_vld    (pol2_pipe0_vld),
        .pipe0_idx    (pol2_pipe0_idx),
        .pipe0_len    (pol2_pipe0_len),
        .pipe0_color  (pol2_pipe0_color),
        .pipe1_vld    (pol2_pipe1_vld),
        .pipe1_idx    (pol2_pipe1_idx),
        .pipe1_len    (pol2_pipe1_len),
        .pipe1_color  (pol2_pipe1_color),
        .out0_color   (pol2_out0_color),
        .out1_color   (pol2_out1_color),
        .meter0_color (mcolor0[5:4]),
        .meter1_color (mcolor1[5:4])
    );

    fp_policer u_pol2 (
        .clk         (clk),
        .rst_n       (pol2_rst_n),
        .scan_en     (scan_en),
        .scan_in     (scan_in[11:8]),
        .scan_out    (scan_out[11:8]),
        .cfg_req     (far2_req),
        .cfg_write   (far_write),
        .cfg_addr    (far_addr),
        .cfg_wdata   (far_wdata),
        .cfg_ack     (pol2_ack),
        .cfg_err     (pol2_err),
        .cfg_rdata   (pol2_rdata),
        .stamp       (pol2_stamp),
        .pipe0_vld   (pol2_pipe0_vld),
        .pipe0_idx   (pol2_pipe0_idx),
        .pipe0_len   (pol2_pipe0_len),
        .pipe0_color (pol2_pipe0_color),
        .pipe1_vld   (pol2_pipe1_vld),
        .pipe1_idx   (pol2_pipe1_idx),
        .pipe1_len   (pol2_pipe1_len),
        .pipe1_color (pol2_pipe1_color),
        .out0_color  (pol2_out0_color),
        .out1_color  (pol2_out1_color)
    );

    logic [11:0] pol3_stamp;
    logic        pol3_pipe0_vld;
    logic [8:0]  pol3_pipe0_idx;
    logic [13:0] pol3_pipe0_len;
    logic [1:0]  pol3_pipe0_color;
    logic        pol3_pipe1_vld;
    logic [8:0]  pol3_pipe1_idx;
    logic [13:0] pol3_pipe1_len;
    logic [1:0]  pol3_pipe1_color;
    logic [1:0]  pol3_out0_color;
    logic [1:0]  pol3_out1_color;

    fp_top_policer_feed u_feed3 (
        .clk          (clk),
        .rst_n        (top_rst_n),
        .in_stamp     (in_stamp),
        .in0_vld      (in0_vld),
        .in0_meter    (in0_data[127:118]),
        .in0_len      (in0_data[87:74]),
        .in0_color    (in0_data[73:72]),
        .in1_vld      (in1_vld),
        .in1_meter    (in1_data[127:118]),
        .in1_len      (in1_data[87:74]),
        .in1_color    (in1_data[73:72]),
        .stamp        (pol3_stamp),
        .pipe0_vld    (pol3_pipe0_vld),
        .pipe0_idx    (pol3_pipe0_idx),
        .pipe0_len    (pol3_pipe0_len),
        .pipe0_color  (pol3_pipe0_color),
        .pipe1_vld    (pol3_pipe1_vld),
        .pipe1_idx    (pol3_pipe1_idx),
        .pipe1_len    (pol3_pipe1_len),
        .pipe1_color  (pol3_pipe1_color),
        .out0_color   (pol3_out0_color),
        .out1_color   (pol3_out1_color),
        .meter0_color (mcolor0[7:6]),
        .meter1_color (mcolor1[7:6])
    );

    fp_policer u_pol3 (
        .clk         (clk),
        .rst_n       (pol3_rst_n),
        .scan_en     (scan_en),
        .scan_in     (scan_in[15:12]),
        .scan_out    (scan_out[15:12]),
        .cfg_req     (far3_req),
        .cfg_write   (far_write),
        .cfg_addr    (far_addr),
        .cfg_wdata   (far_wdata),
        .cfg_ack     (pol3_ack),
        .cfg_err     (pol3_err),
        .cfg_rdata   (pol3_rdata),
        .stamp       (pol3_stamp),
        .pipe0_vld   (pol3_pipe0_vld),
        .pipe0_idx   (pol3_pipe0_idx),
        .pipe0_len   (pol3_pipe0_len),
        .pipe0_color (pol3_pipe0_color),
        .pipe1_vld   (pol3_pipe1_vld),
        .pipe1_idx   (pol3_pipe1_idx),
        .pipe1_len   (pol3_pipe1_len),
        .pipe1_color (pol3_pipe1_color),
        .out0_color  (pol3_out0_color),
        .out1_color  (pol3_out1_color)
    );

    // packer
    logic         pack0_vld;
    logic         pack1_vld;
    logic [89:0]  pack0_info;
    logic [89:0]  pack1_info;
    logic         word0_vld;
    logic         word1_vld;
    logic [127:0] word0_data;
    logic [127:0] word1_data;

    fp_top_packer_feed u_pack_feed (
        .clk         (clk),
        .rst_n       (top_rst_n),
        .in_stamp    (in_stamp),
        .in0_vld     (in0_vld),
        .in0_enables ({in0_data[127], in0_data[117], in0_data[107], in0_data[97]}),
        .in0_fields  (in0_data[73:0]),
        .in1_vld     (in1_vld),
        .in1_enables ({in1_data[127], in1_data[117], in1_data[107], in1_data[97]}),
        .in1_fields  (in1_data[73:0]),
        .pipe0_vld   (pack0_vld),
        .pipe0_info  (pack0_info),
        .pipe1_vld   (pack1_vld),
        .pipe1_info  (pack1_info)
    );

    fp_packer u_pack (
        .clk          (clk),
        .rst_n        (pack_rst_n),
        .scan_en      (scan_en),
        .scan_in      (scan_in[17:16]),
        .scan_out     (scan_out[17:16]),
        .cfg_req      (cfg_req[4]),
        .cfg_write    (cfg_write),
        .cfg_addr     (cfg_addr),
        .cfg_wdata    (cfg_wdata),
        .cfg_ack      (pack_ack),
        .cfg_err      (pack_err),
        .cfg_rdata    (pack_rdata),
        .pipe0_vld    (pack0_vld),
        .pipe0_info   (pack0_info),
        .pipe1_vld    (pack1_vld),
        .pipe1_info   (pack1_info),
        .pipe0_mcolor (mcolor0),
        .pipe1_mcolor (mcolor1),
        .ext0_vld     (word0_vld),
        .ext0_data    (word0_data),
        .ext1_vld     (word1_vld),
        .ext1_data    (word1_data)
    );

    // output register
    fp_top_egress u_egress (
        .clk        (clk),
        .rst_n      (top_rst_n),
        .pack0_vld  (word0_vld),
        .pack0_data (word0_data),
        .pack1_vld  (word1_vld),
        .pack1_data (word1_data),
        .ext0_vld   (ext0_vld),
        .ext0_data  (ext0_data),
        .ext1_vld   (ext1_vld),
        .ext1_data  (ext1_data)
    );

    // the top's own chains are stitched after synthesis
    assign scan_out[20:18] = 3'b000;

endmodule
