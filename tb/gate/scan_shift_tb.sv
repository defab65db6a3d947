`timescale 1ns/1ps

module scan_shift_tb;

    `include "scan_chains.svh"

    localparam int REPORTED_ERRORS = 4;

    logic clk = 1'b0;
    logic pclk = 1'b0;
    logic scan_en = 1'b1;
    logic [CHAINS-1:0] scan_in;
    logic [CHAINS-1:0] scan_out;

    logic sent [CHAINS][SHIFTS];
    int checked [CHAINS];
    int errors [CHAINS];
    int failing;

    gate_dut dut (
        .clk      (clk),
        .pclk     (pclk),
        .scan_en  (scan_en),
        .scan_in  (scan_in),
        .scan_out (scan_out)
    );

    // both clocks at the shift rate, in phase
    always #5 clk = ~clk;
    always #5 pclk = ~pclk;

    // runs of zeros, ones and alternating bits, then a maximal-length sequence
    // Each chain starts the sequence from its own seed, spaced by the golden-ratio constant, so that swapped chains
    // are told apart.
    initial begin
        for (int chain = 0; chain < CHAINS; chain++) begin
            logic [31:0] lfsr;
            lfsr = 32'h0000_0001 + chain * 32'h9e37_79b9;
            for (int shift = 0; shift < SHIFTS; shift++) begin
                if (shift < 32) begin
                    sent[chain][shift] = 1'b0;
                end else if (shift < 64) begin
                    sent[chain][shift] = 1'b1;
                end else if (shift < 96) begin
                    sent[chain][shift] = shift[0];
                end else begin
                    lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
                    sent[chain][shift] = lfsr[0];
                end
            end
            checked[chain] = 0;
            errors[chain] = 0;
        end
    end

    // shift and compare
    // After n edges, a chain of length L shows the bit shifted in before edge n - L + 1, complemented when L is odd.
    initial begin
        logic expected;
        #1;
        for (int chain = 0; chain < CHAINS; chain++) begin
            scan_in[chain] = sent[chain][0];
        end
        for (int edges = 1; edges <= SHIFTS; edges++) begin
            @(posedge clk);
            #2;
            for (int chain = 0; chain < CHAINS; chain++) begin
                if (edges >= LENGTH[chain]) begin
                    expected = sent[chain][edges - LENGTH[chain]] ^ LENGTH[chain][0];
                    checked[chain]++;
                    if (scan_out[chain] !== expected) begin
                        errors[chain]++;
                        if (errors[chain] <= REPORTED_ERRORS) begin
                            $error("chain %0d: bit %0d out after %0d edges is %b, expected %b", chain,
                                edges - LENGTH[chain], edges, scan_out[chain], expected);
                        end
                    end
                end
                if (edges < SHIFTS) begin
                    scan_in[chain] = sent[chain][edges];
                end
            end
        end

        failing = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            $display("chain %0d length %0d checked %0d errors %0d %s", chain, LENGTH[chain], checked[chain],
                errors[chain], errors[chain] == 0 && checked[chain] > 0 ? "pass" : "FAIL");
            if (errors[chain] != 0 || checked[chain] == 0) begin
                failing++;
            end
        end
        if (failing == 0) begin
            $display("RESULT PASS %0d chains, %0d shifts", CHAINS, SHIFTS);
        end else begin
            $error("%0d of %0d chains failed", failing, CHAINS);
            $display("RESULT FAIL %0d of %0d chains", failing, CHAINS);
        end
        $finish;
    end

endmodule
