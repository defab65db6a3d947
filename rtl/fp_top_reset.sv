module fp_top_reset (
    input  logic clk,
    input  logic rst_n,
    input  logic pclk,
    input  logic presetn,
    output logic top_rst_n,
    output logic pol0_rst_n,
    output logic pol1_rst_n,
    output logic pol2_rst_n,
    output logic pol3_rst_n,
    output logic pack_rst_n,
    output logic bridge_rst_n
);

    logic rst_sync_n;
    logic rst_top_q;

    fp_sync u_rst_sync (
        .clk (clk),
        .d   (rst_n),
        .q   (rst_sync_n)
    );

    always_ff @(posedge clk) begin
        rst_top_q <= rst_sync_n;
    end

    // one flop beside the rst_n pin of each partition, in parallel with rst_top_q, so that
    // every partition enters and leaves reset one edge after the top's logic
    logic rst_pol0_q;
    logic rst_pol1_q;
    logic rst_pol2_q;
    logic rst_pol3_q;
    logic rst_pack_q;

    always_ff @(posedge clk) begin
        rst_pol0_q <= rst_sync_n;
        rst_pol1_q <= rst_sync_n;
        rst_pol2_q <= rst_sync_n;
        rst_pol3_q <= rst_sync_n;
        rst_pack_q <= rst_sync_n;
    end

    fp_sync u_preset_sync (
        .clk (pclk),
        .d   (presetn),
        .q   (bridge_rst_n)
    );

    assign top_rst_n = rst_top_q;
    assign pol0_rst_n = rst_pol0_q;
    assign pol1_rst_n = rst_pol1_q;
    assign pol2_rst_n = rst_pol2_q;
    assign pol3_rst_n = rst_pol3_q;
    assign pack_rst_n = rst_pack_q;

endmodule
