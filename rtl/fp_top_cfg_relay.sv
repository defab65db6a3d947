module fp_top_cfg_relay (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        near2_req,
    input  logic        near3_req,
    input  logic        near_write,
    input  logic [9:0]  near_addr,
    input  logic [31:0] near_wdata,
    output logic        near_ack,
    output logic        near_err,
    output logic [31:0] near_rdata,
    output logic        far2_req,
    output logic        far3_req,
    output logic        far_write,
    output logic [9:0]  far_addr,
    output logic [31:0] far_wdata,
    input  logic        far2_ack,
    input  logic        far2_err,
    input  logic [31:0] far2_rdata,
    input  logic        far3_ack,
    input  logic        far3_err,
    input  logic [31:0] far3_rdata
);

    // requests and bus on their way east
    logic        req2_q;
    logic        req3_q;
    logic        write_q;
    logic [9:0]  addr_q;
    logic [31:0] wdata_q;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            req2_q <= 1'b0;
            req3_q <= 1'b0;
        end else begin
            req2_q <= near2_req;
            req3_q <= near3_req;
        end
    end

    always_ff @(posedge clk) begin
        write_q <= near_write;
        addr_q <= near_addr;
        wdata_q <= near_wdata;
    end

    // responses merged on their way west, each is zero outside its acknowledge
    logic        ack_q;
    logic        err_q;
    logic [31:0] rdata_q;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            ack_q <= 1'b0;
        end else begin
            ack_q <= far2_ack | far3_ack;
        end
    end

    always_ff @(posedge clk) begin
        err_q <= far2_err | far3_err;
        rdata_q <= far2_rdata | far3_rdata;
    end

    assign far2_req = req2_q;
    assign far3_req = req3_q;
    assign far_write = write_q;
    assign far_addr = addr_q;
    assign far_wdata = wdata_q;
    assign near_ack = ack_q;
    assign near_err = err_q;
    assign near_rdata = rdata_q;

endmodule
