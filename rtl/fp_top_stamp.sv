module fp_top_stamp (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [3:0]  tick_log2,
    output logic [11:0] stamp
);

    // k is at most 15, so a tick needs only the low 15 bits of the cycle count
    logic [14:0] cycle_q;
    logic [11:0] stamp_q;
    logic [14:0] tick_mask;
    logic        tick_end;

    assign tick_mask = ~(15'h7fff << tick_log2);
    assign tick_end = &(cycle_q | ~tick_mask);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            cycle_q <= '0;
            stamp_q <= '0;
        end else begin
            cycle_q <= cycle_q + 15'd1;
            if (tick_end) begin
                stamp_q <= stamp_q + 12'd1;
            end
        end
    end

    assign stamp = stamp_q;

endmodule
