module fp_policer_cfg #(
    parameter int N_PROFILES = 16
) (
    input  logic        clk,
    input  logic        reset,
    input  logic        scan_en,
    input  logic        cfg_req,
    input  logic        cfg_write,
    input  logic [9:0]  cfg_addr,
    input  logic [31:0] cfg_wdata,
    output logic        cfg_ack,
    output logic        cfg_err,
    output logic [31:0] cfg_rdata,
    input  logic        pipe0_vld,
    input  logic        pipe1_vld,
    output logic        bucket_take0,
    output logic        bucket_take1,
    output logic        bucket_read,
    output logic [8:0]  bucket_index,
    output logic [23:0] bucket_tc,
    output logic [23:0] bucket_tp,
    output logic [3:0]  bucket_profile,
    output logic [19:0] staged_cir,
    output logic [19:0] staged_pir,
    output logic [23:0] staged_cbs,
    output logic [23:0] staged_pbs,
    output logic        staged_blind,
    output logic        commit,
    output logic [3:0]  commit_number,
    output logic [3:0]  profile_number,
    input  logic [19:0] profile_cir,
    input  logic [19:0] profile_pir,
    input  logic [23:0] profile_cbs,
    input  logic [23:0] profile_pbs,
    input  logic        profile_blind,
    input  logic        read_time_valid0,
    input  logic [11:0] read_time0,
    input  logic        read_time_valid1,
    input  logic [11:0] read_time1,
    input  logic        read_valid0,
    input  logic [23:0] read_tc0,
    input  logic [23:0] read_tp0,
    input  logic [3:0]  read_profile0,
    input  logic        read_valid1,
    input  logic [23:0] read_tc1,
    input  logic [23:0] read_tp1,
    input  logic [3:0]  read_profile1
);

    localparam logic [9:0] WORD_PROF_CIR = 10'h000;
    localparam logic [9:0] WORD_PROF_PIR = 10'h001;
    localparam logic [9:0] WORD_PROF_CBS = 10'h002;
    localparam logic [9:0] WORD_PROF_PBS = 10'h003;
    localparam logic [9:0] WORD_PROF_MODE = 10'h004;
    localparam logic [9:0] WORD_PROF_COMMIT = 10'h005;
    localparam logic [9:0] WORD_BKT_TC = 10'h008;
    localparam logic [9:0] WORD_BKT_TP = 10'h009;
    localparam logic [9:0] WORD_BKT_PROF = 10'h00a;
    localparam logic [9:0] WORD_BKT_CMD = 10'h00b;
    localparam logic [9:0] WORD_BKT_STATUS = 10'h00c;
    localparam logic [9:0] WORD_BKT_RD_TC = 10'h010;
    localparam logic [9:0] WORD_BKT_RD_TP = 10'h011;
    localparam logic [9:0] WORD_BKT_RD_INFO = 10'h012;

    localparam logic [15:0] PRESENT = (N_PROFILES >= 16) ? 16'hffff : 16'((1 << N_PROFILES) - 1);

    typedef enum logic [1:0] {
        STATE_IDLE,
        STATE_SLOT,
        STATE_READ
    } state_t;

    logic        req_q;
    logic        req_seen;
    logic        write_q;
    logic [9:0]  addr_q;
    logic [24:0] wdata_q;

    state_t      state;
    logic [8:0]  command_index;
    logic [8:0]  command_last;
    logic        command_pipe;
    logic        command_read;
    logic [15:0] wait_count;
    logic        bounds_ok;

    logic [8:0]  status_index;
    logic        status_pipe;
    logic        status_timeout;
    logic        status_cancelled;
    logic [23:0] result_tc;
    logic [23:0] result_tp;
    logic [3:0]  result_profile;
    logic [11:0] result_time;

    // input registers
    always_ff @(posedge clk) begin
        req_q <= cfg_req;
        write_q <= cfg_write;
        addr_q <= cfg_addr;
        wdata_q <= cfg_wdata[24:0];
    end

    // a request already high when reset ends is not a rise
    always_ff @(posedge clk) begin
        if (reset) begin
            req_seen <= 1'b1;
        end else begin
            req_seen <= req_q;
        end
    end

    // address decode
    logic start;
    logic select_profile;
    logic range_error;
    logic write_accept;
    logic read_accept;
    logic accept;
    logic launch;
    logic write_strobe;

    assign start = (state == STATE_IDLE) & req_q & ~req_seen;
    assign select_profile = (addr_q[9:7] == 3'b010) & (addr_q[2:0] <= 3'd4) & PRESENT[addr_q[6:3]];
    assign range_error = ~wdata_q[24] & (wdata_q[17:9] < wdata_q[8:0]);

    always_comb begin
        case (addr_q)
            WORD_PROF_CIR,
            WORD_PROF_PIR,
            WORD_PROF_CBS,
            WORD_PROF_PBS,
            WORD_PROF_MODE,
            WORD_BKT_TC,
            WORD_BKT_TP,
            WORD_BKT_PROF: write_accept = 1'b1;
            WORD_PROF_COMMIT: write_accept = PRESENT[wdata_q[3:0]] & bounds_ok;
            WORD_BKT_CMD: write_accept = ~range_error;
            default: write_accept = 1'b0;
        endcase
    end

    always_comb begin
        case (addr_q)
            WORD_PROF_CIR,
            WORD_PROF_PIR,
            WORD_PROF_CBS,
            WORD_PROF_PBS,
            WORD_PROF_MODE,
            WORD_BKT_TC,
            WORD_BKT_TP,
            WORD_BKT_PROF,
            WORD_BKT_STATUS,
            WORD_BKT_RD_TC,
            WORD_BKT_RD_TP,
            WORD_BKT_RD_INFO: read_accept = 1'b1;
            default: read_accept = select_profile;
        endcase
    end

    assign accept = write_q ? write_accept : read_accept;
    assign write_strobe = start & write_q & write_accept;
    assign launch = write_strobe & (addr_q == WORD_BKT_CMD);

    // staging and bucket registers, each behind its own clock gate
    logic [23:0] write_data;
    logic        clk_cir;
    logic        clk_pir;
    logic        clk_cbs;
    logic        clk_pbs;
    logic        clk_tc;
    logic        clk_tp;

    assign write_data = wdata_q[23:0] & {24{~reset}};

    fp_clock_gate u_gate_cir (
        .clk       (clk),
        .enable    (reset | (write_strobe & (addr_q == WORD_PROF_CIR))),
        .scan_en   (scan_en),
        .gated_clk (clk_cir)
    );

    fp_clock_gate u_gate_pir (
        .clk       (clk),
        .enable    (reset | (write_strobe & (addr_q == WORD_PROF_PIR))),
        .scan_en   (scan_en),
        .gated_clk (clk_pir)
    );

    fp_clock_gate u_gate_cbs (
        .clk       (clk),
        .enable    (reset | (write_strobe & (addr_q == WORD_PROF_CBS))),
        .scan_en   (scan_en),
        .gated_clk (clk_cbs)
    );

    fp_clock_gate u_gate_pbs (
        .clk       (clk),
        .enable    (reset | (write_strobe & (addr_q == WORD_PROF_PBS))),
        .scan_en   (scan_en),
        .gated_clk (clk_pbs)
    );

    fp_clock_gate u_gate_tc (
        .clk       (clk),
        .enable    (reset | (write_strobe & (addr_q == WORD_BKT_TC))),
        .scan_en   (scan_en),
        .gated_clk (clk_tc)
    );

    fp_clock_gate u_gate_tp (
        .clk       (clk),
        .enable    (reset | (write_strobe & (addr_q == WORD_BKT_TP))),
        .scan_en   (scan_en),
        .gated_clk (clk_tp)
    );

    always_ff @(posedge clk_cir) begin
        staged_cir <= write_data[19:0];
    end

    always_ff @(posedge clk_pir) begin
        staged_pir <= write_data[19:0];
    end

    always_ff @(posedge clk_cbs) begin
        staged_cbs <= write_data[23:0];
    end

    always_ff @(posedge clk_pbs) begin
        staged_pbs <= write_data[23:0];
    end

    always_ff @(posedge clk_tc) begin
        bucket_tc <= write_data[23:0];
    end

    always_ff @(posedge clk_tp) begin
        bucket_tp <= write_data[23:0];
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            staged_blind <= 1'b0;
            bucket_profile <= 4'd0;
        end else if (write_strobe) begin
            if (addr_q == WORD_PROF_MODE) begin
                staged_blind <= wdata_q[0];
            end
            if (addr_q == WORD_BKT_PROF) begin
                bucket_profile <= wdata_q[3:0];
            end
        end
    end

    // burst bounds, cbs <= 4095 * cir unless cir is 0
    logic [31:0] limit_cbs;
    logic [31:0] limit_pbs;

    assign limit_cbs = {staged_cir, 12'd0} - {12'd0, staged_cir};
    assign limit_pbs = {staged_pir, 12'd0} - {12'd0, staged_pir};

    // registered a cycle behind the staging registers, which is safe because a commit is a later command
    always_ff @(posedge clk) begin
        bounds_ok <= ((staged_cir == 20'd0) | ({8'd0, staged_cbs} <= limit_cbs))
                   & ((staged_pir == 20'd0) | ({8'd0, staged_pbs} <= limit_pbs));
    end

    assign commit = write_strobe & (addr_q == WORD_PROF_COMMIT);
    assign commit_number = wdata_q[3:0];

    // bucket command, one index at a time in idle slots
    logic waiting;
    logic slot_free;
    logic take;
    logic last_index;
    logic expired;
    logic cancel;
    logic read_done;
    logic finish_write;

    assign waiting = state == STATE_SLOT;
    assign slot_free = command_pipe ? ~pipe1_vld : ~pipe0_vld;
    assign take = waiting & req_q & slot_free;
    assign last_index = command_index == command_last;
    assign cancel = waiting & ~req_q;
    assign expired = waiting & req_q & ~slot_free & (wait_count == 16'hffff);
    assign finish_write = take & ~command_read & last_index;
    assign read_done = (state == STATE_READ) & (read_valid0 | read_valid1);

    assign bucket_take0 = take & ~command_pipe;
    assign bucket_take1 = take & command_pipe;
    assign bucket_read = command_read;
    assign bucket_index = command_index;

    always_ff @(posedge clk) begin
        if (reset) begin
            state <= STATE_IDLE;
        end else begin
            case (state)
                STATE_IDLE: begin
                    if (launch) begin
                        state <= STATE_SLOT;
                    end
                end
                STATE_SLOT: begin
                    if (take & command_read) begin
                        state <= STATE_READ;
                    end else if (cancel | expired | finish_write) begin
                        state <= STATE_IDLE;
                    end
                end
                default: begin
                    if (read_done) begin
                        state <= STATE_IDLE;
                    end
                end
            endcase
        end
    end

    always_ff @(posedge clk) begin
        if (launch) begin
            command_index <= wdata_q[8:0];
            command_last <= wdata_q[17:9];
            command_pipe <= wdata_q[20];
            command_read <= wdata_q[24];
        end else if (take & ~command_read & ~last_index) begin
            command_index <= command_index + 9'd1;
        end
    end

    // wait counter beside the slot test, a slot in the last cycle is still taken
    always_ff @(posedge clk) begin
        if (launch | take) begin
            wait_count <= 16'd0;
        end else if (waiting) begin
            wait_count <= wait_count + 16'd1;
        end
    end

    // a read already in the pipe finishes before the cancel is answered
    logic read_cancelled;

    assign read_cancelled = ~req_q;

    // status of the last bucket command
    logic status_update;

    assign status_update = cancel | expired | finish_write | read_done;

    always_ff @(posedge clk) begin
        if (reset) begin
            status_index <= 9'd0;
            status_pipe <= 1'b0;
            status_timeout <= 1'b0;
            status_cancelled <= 1'b0;
        end else if (status_update) begin
            if (cancel | expired | (read_done & read_cancelled)) begin
                status_index <= command_index;
                status_pipe <= command_pipe;
                status_timeout <= expired;
                status_cancelled <= ~expired;
            end else begin
                status_index <= 9'd0;
                status_pipe <= 1'b0;
                status_timeout <= 1'b0;
                status_cancelled <= 1'b0;
            end
        end
    end

    // bucket read results, captured when the read passes S and W
    logic clk_result;
    logic clk_result_time;
    logic take_read0;
    logic take_read1;
    logic take_time0;
    logic take_time1;

    assign take_read0 = read_valid0 & ~reset;
    assign take_read1 = read_valid1 & ~reset;
    assign take_time0 = read_time_valid0 & ~reset;
    assign take_time1 = read_time_valid1 & ~reset;

    fp_clock_gate u_gate_result (
        .clk       (clk),
        .enable    (reset | read_valid0 | read_valid1),
        .scan_en   (scan_en),
        .gated_clk (clk_result)
    );

    fp_clock_gate u_gate_result_time (
        .clk       (clk),
        .enable    (reset | read_time_valid0 | read_time_valid1),
        .scan_en   (scan_en),
        .gated_clk (clk_result_time)
    );

    always_ff @(posedge clk_result) begin
        result_tc <= (read_tc0 & {24{take_read0}}) | (read_tc1 & {24{take_read1}});
        result_tp <= (read_tp0 & {24{take_read0}}) | (read_tp1 & {24{take_read1}});
        result_profile <= (read_profile0 & {4{take_read0}}) | (read_profile1 & {4{take_read1}});
    end

    always_ff @(posedge clk_result_time) begin
        result_time <= (read_time0 & {12{take_time0}}) | (read_time1 & {12{take_time1}});
    end

    // read data
    logic [31:0] read_data;
    logic [31:0] profile_field;

    assign profile_number = addr_q[6:3];

    always_comb begin
        case (addr_q[2:0])
            3'd0: profile_field = {12'd0, profile_cir};
            3'd1: profile_field = {12'd0, profile_pir};
            3'd2: profile_field = {8'd0, profile_cbs};
            3'd3: profile_field = {8'd0, profile_pbs};
            default: profile_field = {31'd0, profile_blind};
        endcase
    end

    always_comb begin
        case (addr_q)
            WORD_PROF_CIR: read_data = {12'd0, staged_cir};
            WORD_PROF_PIR: read_data = {12'd0, staged_pir};
            WORD_PROF_CBS: read_data = {8'd0, staged_cbs};
            WORD_PROF_PBS: read_data = {8'd0, staged_pbs};
            WORD_PROF_MODE: read_data = {31'd0, staged_blind};
            WORD_BKT_TC: read_data = {8'd0, bucket_tc};
            WORD_BKT_TP: read_data = {8'd0, bucket_tp};
            WORD_BKT_PROF: read_data = {28'd0, bucket_profile};
            WORD_BKT_STATUS: read_data = {14'd0, status_cancelled, status_timeout, 3'd0, status_pipe, 3'd0, status_index};
            WORD_BKT_RD_TC: read_data = {8'd0, result_tc};
            WORD_BKT_RD_TP: read_data = {8'd0, result_tp};
            WORD_BKT_RD_INFO: read_data = {16'd0, result_time, result_profile};
            default: read_data = profile_field;
        endcase
    end

    // response, data and error are zero outside the acknowledge
    logic reply;
    logic reply_error;
    logic [31:0] reply_data;

    assign reply = (start & ~launch) | cancel | expired | finish_write | read_done;
    assign reply_error = (start & ~accept) | cancel | expired | (read_done & read_cancelled);
    assign reply_data = (start & ~write_q & read_accept) ? read_data : 32'd0;

    always_ff @(posedge clk) begin
        if (reset) begin
            cfg_ack <= 1'b0;
            cfg_err <= 1'b0;
            cfg_rdata <= 32'd0;
        end else begin
            cfg_ack <= reply;
            cfg_err <= reply_error;
            cfg_rdata <= reply_data;
        end
    end

endmodule
