module fp_policer_age (
    input  logic       clk,
    input  logic       reset,
    input  logic       scan_en,
    input  logic       advance,
    input  logic       write_en,
    input  logic [8:0] write_index,
    input  logic       write_age,
    input  logic [8:0] read_index,
    output logic [1:0] read_age
);

    // ages are held in gray code (0 to 3 as 00, 01, 11, 10), so an advance changes one bit
    localparam logic [1:0] CODE_UNKNOWN = 2'b10;

    logic [31:0][1:0] age [16];
    logic [31:0]      row_write;
    logic [1:0]       write_code;
    logic [1:0]       read_code;

    // reset writes age 3 into every meter through the write select
    always_comb begin
        for (int meter = 0; meter < 32; meter++) begin
            row_write[meter] = reset | (write_index[4:0] == 5'(meter));
        end
    end

    assign write_code = reset ? CODE_UNKNOWN : {1'b0, write_age};

    // groups of 32 meters, each behind its own clock gate
    for (genvar group = 0; group < 16; group++) begin : g_group
        logic             group_write;
        logic             group_clk;
        logic [31:0][1:0] group_age;

        assign group_write = reset | (write_en & (write_index[8:5] == group));

        fp_clock_gate u_gate (
            .clk       (clk),
            .enable    (advance | group_write),
            .scan_en   (scan_en),
            .gated_clk (group_clk)
        );

        always_ff @(posedge group_clk) begin
            for (int meter = 0; meter < 32; meter++) begin
                if (group_write & row_write[meter]) begin
                    group_age[meter] <= write_code;
                end else if (advance) begin
                    group_age[meter] <= {group_age[meter][1] | group_age[meter][0], ~group_age[meter][1]};
                end
            end
        end

        assign age[group] = group_age;
    end

    // stage D, in binary
    assign read_code = age[read_index[8:5]][read_index[4:0]];

    always_ff @(posedge clk) begin
        read_age <= {read_code[1], read_code[1] ^ read_code[0]};
    end

endmodule
