module fp_policer_loop (
    input  logic        clk,
    input  logic        reset,
    input  logic        update,
    input  logic        hit,
    input  logic [1:0]  color,
    input  logic [23:0] base_tc,
    input  logic [23:0] base_tp,
    input  logic [23:0] refill_tc,
    input  logic [23:0] refill_tp,
    input  logic [23:0] bound_tc,
    input  logic [23:0] bound_tp,
    input  logic [24:0] bound_less_length_tc,
    input  logic [24:0] bound_less_length_tp,
    input  logic [25:0] refill_less_bound_tc,
    input  logic [25:0] refill_less_bound_tp,
    input  logic [25:0] refill_less_length_tc,
    input  logic [25:0] refill_less_length_tp,
    output logic [23:0] tc,
    output logic [23:0] tp,
    output logic [1:0]  color_out
);

    logic [23:0] tokens_tc;
    logic [23:0] tokens_tp;
    logic [23:0] level_tc;
    logic [23:0] level_tp;
    logic [23:0] after_tc;
    logic [23:0] after_tp;
    logic        fits_tc;
    logic        fits_tp;
    logic        red;
    logic        yellow;
    logic        green;

    // token select, the previous operation wrote this meter
    assign tokens_tc = hit ? tc : base_tc;
    assign tokens_tp = hit ? tp : base_tp;

    fp_policer_bucket u_committed (
        .tokens             (tokens_tc),
        .refill             (refill_tc),
        .bound              (bound_tc),
        .bound_less_length  (bound_less_length_tc),
        .refill_less_bound  (refill_less_bound_tc),
        .refill_less_length (refill_less_length_tc),
        .level              (level_tc),
        .after              (after_tc),
        .fits               (fits_tc)
    );

    fp_policer_bucket u_peak (
        .tokens             (tokens_tp),
        .refill             (refill_tp),
        .bound              (bound_tp),
        .bound_less_length  (bound_less_length_tp),
        .refill_less_bound  (refill_less_bound_tp),
        .refill_less_length (refill_less_length_tp),
        .level              (level_tp),
        .after              (after_tp),
        .fits               (fits_tp)
    );

    // color select
    assign red = color[1] | ~fits_tp;
    assign yellow = ~red & (color[0] | ~fits_tc);
    assign green = ~red & ~yellow;

    always_ff @(posedge clk) begin
        tc <= green ? after_tc : level_tc;
        tp <= red ? level_tp : after_tp;
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            color_out <= 2'd0;
        end else begin
            color_out <= update ? {red, yellow} : 2'd0;
        end
    end

endmodule
