module fp_policer #(
    parameter int N_PROFILES = 8
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic [3:0]  scan_in,
    output logic [3:0]  scan_out,
    input  logic        cfg_req,
    input  logic        cfg_write,
    input  logic [9:0]  cfg_addr,
    input  logic [31:0] cfg_wdata,
    output logic        cfg_ack,
    output logic        cfg_err,
    output logic [31:0] cfg_rdata,
    input  logic [11:0] stamp,
    input  logic        pipe0_vld,
    input  logic [8:0]  pipe0_idx,
    input  logic [13:0] pipe0_len,
    input  logic [1:0]  pipe0_color,
    input  logic        pipe1_vld,
    input  logic [8:0]  pipe1_idx,
    input  logic [13:0] pipe1_len,
    input  logic [1:0]  pipe1_color,
    output logic [1:0]  out0_color,
    output logic [1:0]  out1_color
);

    // chains are stitched after synthesis
    assign scan_out = 4'd0;

    // partition reset register
    logic rst_n_q;
    logic reset;

    always_ff @(posedge clk) begin
        rst_n_q <= rst_n;
    end

    assign reset = ~rst_n_q;

    // stamp of every stage, I to the first history word
    logic [8:0][11:0] stamps;

    always_ff @(posedge clk) begin
        stamps <= {stamps[7:0], stamp};
    end

    // age rule, every age advances when the stamp entering R changes half
    logic age_advance;
    logic age_written;

    assign age_advance = stamps[0][11] ^ stamps[1][11];
    assign age_written = stamps[7][11] ^ stamps[0][11];

    // configuration port and bucket commands
    logic        bucket_take0;
    logic        bucket_take1;
    logic        bucket_read;
    logic [8:0]  bucket_index;
    logic [23:0] bucket_tc;
    logic [23:0] bucket_tp;
    logic [3:0]  bucket_profile;
    logic [19:0] staged_cir;
    logic [19:0] staged_pir;
    logic [23:0] staged_cbs;
    logic [23:0] staged_pbs;
    logic        staged_blind;
    logic        commit;
    logic [3:0]  commit_number;

    logic [2:0][3:0]  profile_number;
    logic [2:0][19:0] profile_cir;
    logic [2:0][19:0] profile_pir;
    logic [2:0][23:0] profile_cbs;
    logic [2:0][23:0] profile_pbs;
    logic [2:0]       profile_blind;

    logic        read_time_valid0;
    logic [11:0] read_time0;
    logic        read_valid0;
    logic [23:0] read_tc0;
    logic [23:0] read_tp0;
    logic [3:0]  read_profile0;
    logic        read_time_valid1;
    logic [11:0] read_time1;
    logic        read_valid1;
    logic [23:0] read_tc1;
    logic [23:0] read_tp1;
    logic [3:0]  read_profile1;

    fp_policer_cfg #(
        .N_PROFILES (N_PROFILES)
    ) u_cfg (
        .clk              (clk),
        .reset            (reset),
        .scan_en          (scan_en),
        .cfg_req          (cfg_req),
        .cfg_write        (cfg_write),
        .cfg_addr         (cfg_addr),
        .cfg_wdata        (cfg_wdata),
        .cfg_ack          (cfg_ack),
        .cfg_err          (cfg_err),
        .cfg_rdata        (cfg_rdata),
        .pipe0_vld        (pipe0_vld),
        .pipe1_vld        (pipe1_vld),
        .bucket_take0     (bucket_take0),
        .bucket_take1     (bucket_take1),
        .bucket_read      (bucket_read),
        .bucket_index     (bucket_index),
        .bucket_tc        (bucket_tc),
        .bucket_tp        (bucket_tp),
        .bucket_profile   (bucket_profile),
        .staged_cir       (staged_cir),
        .staged_pir       (staged_pir),
        .staged_cbs       (staged_cbs),
        .staged_pbs       (staged_pbs),
        .staged_blind     (staged_blind),
        .commit           (commit),
        .commit_number    (commit_number),
        .profile_number   (profile_number[2]),
        .profile_cir      (profile_cir[2]),
        .profile_pir      (profile_pir[2]),
        .profile_cbs      (profile_cbs[2]),
        .profile_pbs      (profile_pbs[2]),
        .profile_blind    (profile_blind[2]),
        .read_time_valid0 (read_time_valid0),
        .read_time0       (read_time0),
        .read_time_valid1 (read_time_valid1),
        .read_time1       (read_time1),
        .read_valid0      (read_valid0),
        .read_tc0         (read_tc0),
        .read_tp0         (read_tp0),
        .read_profile0    (read_profile0),
        .read_valid1      (read_valid1),
        .read_tc1         (read_tc1),
        .read_tp1         (read_tp1),
        .read_profile1    (read_profile1)
    );

    // profile table, read by both pipes and the configuration port
    fp_policer_profiles #(
        .N_PROFILES (N_PROFILES)
    ) u_profiles (
        .clk           (clk),
        .reset         (reset),
        .scan_en       (scan_en),
        .staged_cir    (staged_cir),
        .staged_pir    (staged_pir),
        .staged_cbs    (staged_cbs),
        .staged_pbs    (staged_pbs),
        .staged_blind  (staged_blind),
        .commit        (commit),
        .commit_number (commit_number),
        .number        (profile_number),
        .cir           (profile_cir),
        .pir           (profile_pir),
        .cbs           (profile_cbs),
        .pbs           (profile_pbs),
        .blind         (profile_blind)
    );

    // pipe 0, banks 0 to 3
    logic [3:0]       bank0_read_en;
    logic [6:0]       bank0_read_addr;
    logic [3:0][63:0] bank0_read_data;
    logic [3:0]       bank0_write_en;
    logic [6:0]       bank0_write_addr;
    logic [63:0]      bank0_write_data;

    fp_policer_pipe u_pipe0 (
        .clk             (clk),
        .reset           (reset),
        .scan_en         (scan_en),
        .pipe_vld        (pipe0_vld),
        .pipe_idx        (pipe0_idx),
        .pipe_len        (pipe0_len),
        .pipe_color      (pipe0_color),
        .bucket_take     (bucket_take0),
        .bucket_read     (bucket_read),
        .bucket_index    (bucket_index),
        .bucket_tc       (bucket_tc),
        .bucket_tp       (bucket_tp),
        .bucket_profile  (bucket_profile),
        .stamp_d         (stamps[2]),
        .stamp_older     (stamps[8:3]),
        .age_advance     (age_advance),
        .age_written     (age_written),
        .profile_number  (profile_number[0]),
        .profile_cir     (profile_cir[0]),
        .profile_pir     (profile_pir[0]),
        .profile_cbs     (profile_cbs[0]),
        .profile_pbs     (profile_pbs[0]),
        .profile_blind   (profile_blind[0]),
        .bank_read_en    (bank0_read_en),
        .bank_read_addr  (bank0_read_addr),
        .bank_read_data  (bank0_read_data),
        .bank_write_en   (bank0_write_en),
        .bank_write_addr (bank0_write_addr),
        .bank_write_data (bank0_write_data),
        .read_time_valid (read_time_valid0),
        .read_time       (read_time0),
        .read_valid      (read_valid0),
        .read_tc         (read_tc0),
        .read_tp         (read_tp0),
        .read_profile    (read_profile0),
        .out_color       (out0_color)
    );

    fp_sram_128x64 u_bank0 (
        .clk        (clk),
        .read_en    (bank0_read_en[0]),
        .read_addr  (bank0_read_addr),
        .read_data  (bank0_read_data[0]),
        .write_en   (bank0_write_en[0]),
        .write_addr (bank0_write_addr),
        .write_data (bank0_write_data)
    );

    fp_sram_128x64 u_bank1 (
        .clk        (clk),
        .read_en    (bank0_read_en[1]),
        .read_addr  (bank0_read_addr),
        .read_data  (bank0_read_data[1]),
        .write_en   (bank0_write_en[1]),
        .write_addr (bank0_write_addr),
        .write_data (bank0_write_data)
    );

    fp_sram_128x64 u_bank2 (
        .clk        (clk),
        .read_en    (bank0_read_en[2]),
        .read_addr  (bank0_read_addr),
        .read_data  (bank0_read_data[2]),
        .write_en   (bank0_write_en[2]),
        .write_addr (bank0_write_addr),
        .write_data (bank0_write_data)
    );

    fp_sram_128x64 u_bank3 (
        .clk        (clk),
        .read_en    (bank0_read_en[3]),
        .read_addr  (bank0_read_addr),
        .read_data  (bank0_read_data[3]),
        .write_en   (bank0_write_en[3]),
        .write_addr (bank0_write_addr),
        .write_data (bank0_write_data)
    );

    // pipe 1, banks 4 to 7
    logic [3:0]       bank1_read_en;
    logic [6:0]       bank1_read_addr;
    logic [3:0][63:0] bank1_read_data;
    logic [3:0]       bank1_write_en;
    logic [6:0]       bank1_write_addr;
    logic [63:0]      bank1_write_data;

    fp_policer_pipe u_pipe1 (
        .clk             (clk),
        .reset           (reset),
        .scan_en         (scan_en),
        .pipe_vld        (pipe1_vld),
        .pipe_idx        (pipe1_idx),
        .pipe_len        (pipe1_len),
        .pipe_color      (pipe1_color),
        .bucket_take     (bucket_take1),
        .bucket_read     (bucket_read),
        .bucket_index    (bucket_index),
        .bucket_tc       (bucket_tc),
        .bucket_tp       (bucket_tp),
        .bucket_profile  (bucket_profile),
        .stamp_d         (stamps[2]),
        .stamp_older     (stamps[8:3]),
        .age_advance     (age_advance),
        .age_written     (age_written),
        .profile_number  (profile_number[1]),
        .profile_cir     (profile_cir[1]),
        .profile_pir     (profile_pir[1]),
        .profile_cbs     (profile_cbs[1]),
        .profile_pbs     (profile_pbs[1]),
        .profile_blind   (profile_blind[1]),
        .bank_read_en    (bank1_read_en),
        .bank_read_addr  (bank1_read_addr),
        .bank_read_data  (bank1_read_data),
        .bank_write_en   (bank1_write_en),
        .bank_write_addr (bank1_write_addr),
        .bank_write_data (bank1_write_data),
        .read_time_valid (read_time_valid1),
        .read_time       (read_time1),
        .read_valid      (read_valid1),
        .read_tc         (read_tc1),
        .read_tp         (read_tp1),
        .read_profile    (read_profile1),
        .out_color       (out1_color)
    );

    fp_sram_128x64 u_bank4 (
        .clk        (clk),
        .read_en    (bank1_read_en[0]),
        .read_addr  (bank1_read_addr),
        .read_data  (bank1_read_data[0]),
        .write_en   (bank1_write_en[0]),
        .write_addr (bank1_write_addr),
        .write_data (bank1_write_data)
    );

    fp_sram_128x64 u_bank5 (
        .clk        (clk),
        .read_en    (bank1_read_en[1]),
        .read_addr  (bank1_read_addr),
        .read_data  (bank1_read_data[1]),
        .write_en   (bank1_write_en[1]),
        .write_addr (bank1_write_addr),
        .write_data (bank1_write_data)
    );

    fp_sram_128x64 u_bank6 (
        .clk        (clk),
        .read_en    (bank1_read_en[2]),
        .read_addr  (bank1_read_addr),
        .read_data  (bank1_read_data[2]),
        .write_en   (bank1_write_en[2]),
        .write_addr (bank1_write_addr),
        .write_data (bank1_write_data)
    );

    fp_sram_128x64 u_bank7 (
        .clk        (clk),
        .read_en    (bank1_read_en[3]),
        .read_addr  (bank1_read_addr),
        .read_data  (bank1_read_data[3]),
        .write_en   (bank1_write_en[3]),
        .write_addr (bank1_write_addr),
        .write_data (bank1_write_data)
    );

endmodule
