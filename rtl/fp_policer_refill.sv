module fp_policer_refill (
    input  logic               clk,
    input  logic        [19:0] rate,
    input  logic        [11:0] elapsed,
    input  logic        [23:0] burst,
    input  logic               bucket,
    input  logic        [13:0] length,
    output logic        [23:0] refill,
    output logic        [23:0] bound,
    output logic        [24:0] bound_less_length,
    output logic signed [25:0] refill_less_bound,
    output logic signed [25:0] refill_less_length
);

    logic [19:0] rate_s;
    logic [11:0] elapsed_s;
    logic [23:0] burst_s;
    logic [25:0] product_low;
    logic [25:0] product_high;
    logic [23:0] burst_p;
    logic [31:0] product;
    logic [23:0] refill_m;
    logic [23:0] bound_m;

    // stage S, each bucket holds its own copy of the elapsed ticks to halve their fan-out
    always_ff @(posedge clk) begin
        rate_s <= rate;
        elapsed_s <= elapsed;
        burst_s <= burst;
    end

    // stage P, partial products
    always_ff @(posedge clk) begin
        product_low <= {6'd0, rate_s} * {20'd0, elapsed_s[5:0]};
        product_high <= {6'd0, rate_s} * {20'd0, elapsed_s[11:6]};
        burst_p <= burst_s;
    end

    // stage M, sum and clamp
    assign product = {6'd0, product_low} + {product_high, 6'd0};

    // a bucket operation passes its tokens through the loop unchanged
    always_ff @(posedge clk) begin
        if (bucket) begin
            refill_m <= 24'd0;
            bound_m <= 24'hffffff;
        end else begin
            refill_m <= |product[31:24] ? 24'hffffff : product[23:0];
            bound_m <= burst_p;
        end
    end

    // stage L, the loop operands
    always_ff @(posedge clk) begin
        refill <= refill_m;
        bound <= bound_m;
        bound_less_length <= {1'b0, bound_m} - {11'd0, length};
        refill_less_bound <= {2'd0, refill_m} - {2'd0, bound_m};
        refill_less_length <= {2'd0, refill_m} - {12'd0, length};
    end

endmodule
