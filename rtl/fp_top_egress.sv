module fp_top_egress (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         pack0_vld,
    input  logic [127:0] pack0_data,
    input  logic         pack1_vld,
    input  logic [127:0] pack1_data,
    output logic         ext0_vld,
    output logic [127:0] ext0_data,
    output logic         ext1_vld,
    output logic [127:0] ext1_data
);

    // the data is cleared with the valid, because the packer enters reset a cycle after the
    // top and until then can still send the words of dropped descriptors
    logic         vld0_q;
    logic         vld1_q;
    logic [127:0] data0_q;
    logic [127:0] data1_q;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            vld0_q <= 1'b0;
            vld1_q <= 1'b0;
            data0_q <= '0;
            data1_q <= '0;
        end else begin
            vld0_q <= pack0_vld;
            vld1_q <= pack1_vld;
            data0_q <= pack0_data;
            data1_q <= pack1_data;
        end
    end

    assign ext0_vld = vld0_q;
    assign ext0_data = data0_q;
    assign ext1_vld = vld1_q;
    assign ext1_data = data1_q;

endmodule
