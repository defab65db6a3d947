module fp_top_apb_bridge (
    input  logic        pclk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        apb_psel,
    input  logic        apb_penable,
    input  logic        apb_pwrite,
    input  logic [15:2] apb_paddr,
    input  logic [31:0] apb_pwdata,
    output logic [31:0] apb_prdata,
    output logic        apb_pready,
    output logic        apb_pslverr,
    output logic        cross_req,
    output logic [13:0] cross_addr,
    output logic [31:0] cross_wdata,
    output logic        cross_write,
    input  logic        cross_ack,
    input  logic        cross_ready,
    input  logic [31:0] cross_rdata,
    input  logic        cross_err
);

    logic ack_sync;
    logic ready_sync;

    fp_sync u_ack_sync (
        .clk (pclk),
        .d   (cross_ack),
        .q   (ack_sync)
    );

    fp_sync u_ready_sync (
        .clk (pclk),
        .d   (cross_ready),
        .q   (ready_sync)
    );

    // a transfer is taken on psel alone, without penable, so that one whose setup phase fell
    // in the reset is still served, and it is not taken again at the edge that pready ends
    logic req_q;
    logic pready_q;
    logic pslverr_q;
    logic waiting;
    logic start;
    logic refuse;
    logic finish;

    assign waiting = apb_psel & ~req_q & ~pready_q;
    assign start = waiting & ready_sync & ~ack_sync;
    assign refuse = (waiting | req_q) & ~ready_sync;
    assign finish = req_q & ack_sync & ready_sync;

    // operands held from the request until the acknowledge
    logic        hold_clk;
    logic [13:0] addr_q;
    logic [31:0] wdata_q;
    logic        write_q;

    fp_clock_gate u_hold_gate (
        .clk       (pclk),
        .enable    (start),
        .scan_en   (scan_en),
        .gated_clk (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
        addr_q <= apb_paddr;
        wdata_q <= apb_pwdata;
        write_q <= apb_pwrite;
    end

    // result taken after the synchronized acknowledge
    logic [31:0] prdata_q;

    always_ff @(posedge pclk) begin
        if (!rst_n) begin
            req_q <= 1'b0;
            pready_q <= 1'b0;
            pslverr_q <= 1'b0;
            prdata_q <= '0;
        end else begin
            req_q <= start | (req_q & ~finish & ~refuse);
            pready_q <= finish | refuse;
            pslverr_q <= refuse | (finish & cross_err);
            prdata_q <= (finish & ~write_q) ? cross_rdata : 32'b0;
        end
    end

    assign apb_prdata = prdata_q;
    assign apb_pready = pready_q;
    assign apb_pslverr = pslverr_q;
    assign cross_req = req_q;
    assign cross_addr = addr_q;
    assign cross_wdata = wdata_q;
    assign cross_write = write_q;

endmodule
