module fp_top_ingress (
    input  logic         clk,
    input  logic         rst_n,
    input  logic [11:0]  stamp,
    input  logic         desc0_vld,
    input  logic [127:0] desc0_data,
    input  logic         desc1_vld,
    input  logic [127:0] desc1_data,
    output logic         in0_vld,
    output logic [127:0] in0_data,
    output logic         in1_vld,
    output logic [127:0] in1_data,
    output logic [11:0]  in_stamp
);

    logic         vld0_q;
    logic         vld1_q;
    logic [127:0] data0_q;
    logic [127:0] data1_q;
    logic [11:0]  stamp_q;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            vld0_q <= 1'b0;
            vld1_q <= 1'b0;
        end else begin
            vld0_q <= desc0_vld;
            vld1_q <= desc1_vld;
        end
    end

    // input color 3 is taken as red
    always_ff @(posedge clk) begin
        data0_q <= {desc0_data[127:73], desc0_data[72] & ~desc0_data[73], desc0_data[71:0]};
        data1_q <= {desc1_data[127:73], desc1_data[72] & ~desc1_data[73], desc1_data[71:0]};
        stamp_q <= stamp;
    end

    assign in0_vld = vld0_q;
    assign in0_data = data0_q;
    assign in1_vld = vld1_q;
    assign in1_data = data1_q;
    assign in_stamp = stamp_q;

endmodule
