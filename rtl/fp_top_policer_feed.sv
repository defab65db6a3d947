module fp_top_policer_feed (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [11:0] in_stamp,
    input  logic        in0_vld,
    input  logic [9:0]  in0_meter,
    input  logic [13:0] in0_len,
    input  logic [1:0]  in0_color,
    input  logic        in1_vld,
    input  logic [9:0]  in1_meter,
    input  logic [13:0] in1_len,
    input  logic [1:0]  in1_color,
    output logic [11:0] stamp,
    output logic        pipe0_vld,
    output logic [8:0]  pipe0_idx,
    output logic [13:0] pipe0_len,
    output logic [1:0]  pipe0_color,
    output logic        pipe1_vld,
    output logic [8:0]  pipe1_idx,
    output logic [13:0] pipe1_len,
    output logic [1:0]  pipe1_color,
    input  logic [1:0]  out0_color,
    input  logic [1:0]  out1_color,
    output logic [1:0]  meter0_color,
    output logic [1:0]  meter1_color
);

    // distribution register, in0_meter holds the enable in bit 9 and the index below
    logic        vld0_q;
    logic        vld1_q;
    logic [11:0] stamp_q;
    logic [8:0]  idx0_q;
    logic [8:0]  idx1_q;
    logic [13:0] len0_q;
    logic [13:0] len1_q;
    logic [1:0]  color0_q;
    logic [1:0]  color1_q;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            vld0_q <= 1'b0;
            vld1_q <= 1'b0;
        end else begin
            vld0_q <= in0_vld & in0_meter[9];
            vld1_q <= in1_vld & in1_meter[9];
        end
    end

    always_ff @(posedge clk) begin
        stamp_q <= in_stamp;
        idx0_q <= in0_meter[8:0];
        idx1_q <= in1_meter[8:0];
        len0_q <= in0_len;
        len1_q <= in1_len;
        color0_q <= in0_color;
        color1_q <= in1_color;
    end

    assign stamp = stamp_q;
    assign pipe0_vld = vld0_q;
    assign pipe0_idx = idx0_q;
    assign pipe0_len = len0_q;
    assign pipe0_color = color0_q;
    assign pipe1_vld = vld1_q;
    assign pipe1_idx = idx1_q;
    assign pipe1_len = len1_q;
    assign pipe1_color = color1_q;

    // two color registers on the way to the packer
    logic [1:0] near0_q;
    logic [1:0] near1_q;
    logic [1:0] far0_q;
    logic [1:0] far1_q;

    always_ff @(posedge clk) begin
        near0_q <= out0_color;
        near1_q <= out1_color;
        far0_q <= near0_q;
        far1_q <= near1_q;
    end

    assign meter0_color = far0_q;
    assign meter1_color = far1_q;

endmodule
