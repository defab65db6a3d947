module fp_policer_bucket (
    input  logic        [23:0] tokens,
    input  logic        [23:0] refill,
    input  logic        [23:0] bound,
    input  logic        [24:0] bound_less_length,
    input  logic signed [25:0] refill_less_bound,
    input  logic signed [25:0] refill_less_length,
    output logic        [23:0] level,
    output logic        [23:0] after,
    output logic               fits
);

    logic        [23:0] total;
    logic signed [25:0] over_bound;
    logic signed [25:0] after_length;
    logic               full;

    // sums of the tokens beside the clamp compare
    assign total = tokens + refill;
    assign over_bound = signed'({2'd0, tokens}) + refill_less_bound;
    assign after_length = signed'({2'd0, tokens}) + refill_less_length;
    assign full = over_bound >= 26'sd0;

    assign level = full ? bound : total;
    assign after = full ? bound_less_length[23:0] : after_length[23:0];
    assign fits = full ? ~bound_less_length[24] : after_length >= 26'sd0;

endmodule
