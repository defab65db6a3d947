module fp_top_cfg_master (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        cross_req,
    input  logic [13:0] cross_addr,
    input  logic [31:0] cross_wdata,
    input  logic        cross_write,
    output logic        cross_ack,
    output logic        cross_ready,
    output logic [31:0] cross_rdata,
    output logic        cross_err,
    output logic [4:0]  cfg_req,
    output logic        cfg_write,
    output logic [9:0]  cfg_addr,
    output logic [31:0] cfg_wdata,
    input  logic        cfg_ack,
    input  logic        cfg_err,
    input  logic [31:0] cfg_rdata,
    input  logic [11:0] stamp,
    output logic [3:0]  tick_log2
);

    typedef enum logic [2:0] {
        IDLE,
        DECODE,
        BUSY,
        CANCEL,
        DONE
    } state_t;

    localparam logic [3:0] UNIT_PACKER = 4'd4;
    localparam logic [3:0] UNIT_TOP = 4'd5;

    logic   req_sync;
    state_t state_q;
    logic   armed_q;
    logic   start;

    fp_sync u_req_sync (
        .clk (clk),
        .d   (cross_req),
        .q   (req_sync)
    );

    // a request is served only after it has been seen low once, so that one left high from
    // before the reset is ignored and a rise during a cancel is not lost
    assign start = (state_q == IDLE) & armed_q & req_sync;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            armed_q <= 1'b0;
        end else if (!req_sync) begin
            armed_q <= 1'b1;
        end else if (start) begin
            armed_q <= 1'b0;
        end
    end

    // operands captured from the pclk side
    logic        capture_clk;
    logic [3:0]  unit_q;
    logic [9:0]  word_q;
    logic [31:0] wdata_q;
    logic        write_q;

    fp_clock_gate u_capture_gate (
        .clk       (clk),
        .enable    (start),
        .scan_en   (scan_en),
        .gated_clk (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
        unit_q <= cross_addr[13:10];
        word_q <= cross_addr[9:0];
        wdata_q <= cross_wdata;
        write_q <= cross_write;
    end

    // response input register
    logic        resp_ack_q;
    logic        resp_err_q;
    logic [31:0] resp_rdata_q;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            resp_ack_q <= 1'b0;
        end else begin
            resp_ack_q <= cfg_ack;
        end
    end

    always_ff @(posedge clk) begin
        resp_err_q <= cfg_err;
        resp_rdata_q <= cfg_rdata;
    end

    // unit decode and top registers
    logic        partition_unit;
    logic        tick_word;
    logic        stamp_word;
    logic        local_err;
    logic [31:0] local_rdata;
    logic        tick_store;

    assign partition_unit = (unit_q <= UNIT_PACKER);
    assign tick_word = (unit_q == UNIT_TOP) & (word_q == 10'h000);
    assign stamp_word = (unit_q == UNIT_TOP) & (word_q == 10'h001) & ~write_q;
    assign local_err = ~tick_word & ~stamp_word;
    assign tick_store = (state_q == DECODE) & req_sync & tick_word & write_q;

    logic [3:0] tick_q;
    logic       tick_clk;

    fp_clock_gate u_tick_gate (
        .clk       (clk),
        .enable    (~rst_n | tick_store),
        .scan_en   (scan_en),
        .gated_clk (tick_clk)
    );

    always_ff @(posedge tick_clk) begin
        if (!rst_n) begin
            tick_q <= 4'd0;
        end else begin
            tick_q <= wdata_q[3:0];
        end
    end

    always_comb begin
        local_rdata = 32'b0;
        if (!write_q && tick_word) begin
            local_rdata = {28'b0, tick_q};
        end else if (stamp_word) begin
            local_rdata = {20'b0, stamp};
        end
    end

    // state machine
    state_t next_state;
    logic   req_set;
    logic   req_clear;
    logic   result_load;
    logic   ack_set;

    always_comb begin
        next_state = state_q;
        req_set = 1'b0;
        req_clear = 1'b0;
        result_load = 1'b0;
        ack_set = 1'b0;
        case (state_q)
            IDLE: begin
                if (start) begin
                    next_state = DECODE;
                end
            end
            DECODE: begin
                if (!req_sync) begin
                    next_state = IDLE;
                end else if (partition_unit) begin
                    req_set = 1'b1;
                    next_state = BUSY;
                end else begin
                    result_load = 1'b1;
                    ack_set = 1'b1;
                    next_state = DONE;
                end
            end
            BUSY: begin
                if (resp_ack_q) begin
                    req_clear = 1'b1;
                    result_load = 1'b1;
                    ack_set = req_sync;
                    next_state = req_sync ? DONE : IDLE;
                end else if (!req_sync) begin
                    req_clear = 1'b1;
                    next_state = CANCEL;
                end
            end
            CANCEL: begin
                if (resp_ack_q) begin
                    next_state = IDLE;
                end
            end
            DONE: begin
                if (!req_sync) begin
                    next_state = IDLE;
                end
            end
            default: begin
                next_state = IDLE;
            end
        endcase
    end

    logic [4:0] req_q;
    logic       ack_q;
    logic       ready_q;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            state_q <= IDLE;
            req_q <= 5'b0;
            ack_q <= 1'b0;
            ready_q <= 1'b0;
        end else begin
            state_q <= next_state;
            ready_q <= 1'b1;
            if (req_set) begin
                req_q <= 5'b1 << unit_q[2:0];
            end else if (req_clear) begin
                req_q <= 5'b0;
            end
            if (ack_set) begin
                ack_q <= 1'b1;
            end else if (!req_sync) begin
                ack_q <= 1'b0;
            end
        end
    end

    // result held for the pclk side while the acknowledge is high
    logic        result_clk;
    logic [31:0] result_rdata_q;
    logic        result_err_q;

    fp_clock_gate u_result_gate (
        .clk       (clk),
        .enable    (result_load),
        .scan_en   (scan_en),
        .gated_clk (result_clk)
    );

    always_ff @(posedge result_clk) begin
        result_rdata_q <= (state_q == BUSY) ? resp_rdata_q : local_rdata;
        result_err_q <= (state_q == BUSY) ? resp_err_q : local_err;
    end

    assign cross_ack = ack_q;
    assign cross_ready = ready_q;
    assign cross_rdata = result_rdata_q;
    assign cross_err = result_err_q;
    assign cfg_req = req_q;
    assign cfg_write = write_q;
    assign cfg_addr = word_q;
    assign cfg_wdata = wdata_q;
    assign tick_log2 = tick_q;

endmodule
