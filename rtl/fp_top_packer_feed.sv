module fp_top_packer_feed (
    input  logic         clk,
    input  logic         rst_n,
    input  logic [11:0]  in_stamp,
    input  logic         in0_vld,
    input  logic [3:0]   in0_enables,
    input  logic [73:0]  in0_fields,
    input  logic         in1_vld,
    input  logic [3:0]   in1_enables,
    input  logic [73:0]  in1_fields,
    output logic         pipe0_vld,
    output logic [89:0]  pipe0_info,
    output logic         pipe1_vld,
    output logic [89:0]  pipe1_info
);

    logic        vld0_q;
    logic        vld1_q;
    logic [89:0] info0_q;
    logic [89:0] info1_q;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            vld0_q <= 1'b0;
            vld1_q <= 1'b0;
        end else begin
            vld0_q <= in0_vld;
            vld1_q <= in1_vld;
        end
    end

    always_ff @(posedge clk) begin
        info0_q <= {in_stamp, in0_enables, in0_fields};
        info1_q <= {in_stamp, in1_enables, in1_fields};
    end

    assign pipe0_vld = vld0_q;
    assign pipe0_info = info0_q;
    assign pipe1_vld = vld1_q;
    assign pipe1_info = info1_q;

endmodule
