module fp_packer (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic [1:0]   scan_in,
    output logic [1:0]   scan_out,
    input  logic         cfg_req,
    input  logic         cfg_write,
    input  logic [9:0]   cfg_addr,
    input  logic [31:0]  cfg_wdata,
    output logic         cfg_ack,
    output logic         cfg_err,
    output logic [31:0]  cfg_rdata,
    input  logic         pipe0_vld,
    input  logic [89:0]  pipe0_info,
    input  logic         pipe1_vld,
    input  logic [89:0]  pipe1_info,
    input  logic [7:0]   pipe0_mcolor,
    input  logic [7:0]   pipe1_mcolor,
    output logic         ext0_vld,
    output logic [127:0] ext0_data,
    output logic         ext1_vld,
    output logic [127:0] ext1_data
);

    logic rst_n_q;

    always_ff @(posedge clk) begin
        rst_n_q <= rst_n;
    end

    // scan chains are stitched after synthesis
    assign scan_out = 2'b00;

    logic [5:0]            tag;
    logic [15:0][2:0][5:0] class_table;

    fp_packer_regs u_regs (
        .clk         (clk),
        .rst_n       (rst_n_q),
        .scan_en     (scan_en),
        .cfg_req     (cfg_req),
        .cfg_write   (cfg_write),
        .cfg_addr    (cfg_addr),
        .cfg_wdata   (cfg_wdata),
        .cfg_ack     (cfg_ack),
        .cfg_err     (cfg_err),
        .cfg_rdata   (cfg_rdata),
        .tag         (tag),
        .class_table (class_table)
    );

    fp_packer_lane u_lane0 (
        .clk         (clk),
        .rst_n       (rst_n_q),
        .scan_en     (scan_en),
        .pipe_vld    (pipe0_vld),
        .pipe_info   (pipe0_info),
        .pipe_mcolor (pipe0_mcolor),
        .tag         (tag),
        .class_table (class_table),
        .ext_vld     (ext0_vld),
        .ext_data    (ext0_data)
    );

    fp_packer_lane u_lane1 (
        .clk         (clk),
        .rst_n       (rst_n_q),
        .scan_en     (scan_en),
        .pipe_vld    (pipe1_vld),
        .pipe_info   (pipe1_info),
        .pipe_mcolor (pipe1_mcolor),
        .tag         (tag),
        .class_table (class_table),
        .ext_vld     (ext1_vld),
        .ext_data    (ext1_data)
    );

endmodule
