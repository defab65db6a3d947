module fp_packer_crc16 (
    input  logic [111:0] data,
    output logic [15:0]  crc
);

    localparam logic [15:0] POLY = 16'h1021;
    localparam logic [15:0] INIT = 16'hFFFF;

    // each crc bit is the xor of a fixed set of data bits and a constant, so the serial
    // shift is run once on symbols at elaboration, with bit 112 standing for the constant
    function automatic logic [112:0] term_mask(input int crc_bit);
        logic [15:0][112:0] state;
        logic [112:0]       feedback;
        for (int j = 0; j < 16; j++) begin
            state[j] = {INIT[j], 112'b0};
        end
        for (int i = 111; i >= 0; i--) begin
            feedback = state[15];
            feedback[i] = ~feedback[i];
            for (int j = 15; j > 0; j--) begin
                state[j] = state[j - 1] ^ (POLY[j] ? feedback : 113'b0);
            end
            state[0] = POLY[0] ? feedback : 113'b0;
        end
        return state[crc_bit];
    endfunction

    for (genvar b = 0; b < 16; b++) begin : g_bit
        localparam logic [112:0] MASK = term_mask(b);
        assign crc[b] = ^(data & MASK[111:0]) ^ MASK[112];
    end

endmodule
