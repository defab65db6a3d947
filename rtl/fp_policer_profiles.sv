module fp_policer_profiles #(
    parameter int N_PROFILES = 16
) (
    input  logic            clk,
    input  logic            reset,
    input  logic            scan_en,
    input  logic [19:0]     staged_cir,
    input  logic [19:0]     staged_pir,
    input  logic [23:0]     staged_cbs,
    input  logic [23:0]     staged_pbs,
    input  logic            staged_blind,
    input  logic            commit,
    input  logic [3:0]      commit_number,
    input  logic [2:0][3:0] number,
    output logic [2:0][19:0] cir,
    output logic [2:0][19:0] pir,
    output logic [2:0][23:0] cbs,
    output logic [2:0][23:0] pbs,
    output logic [2:0]      blind
);

    logic [19:0] entry_cir [N_PROFILES];
    logic [19:0] entry_pir [N_PROFILES];
    logic [23:0] entry_cbs [N_PROFILES];
    logic [23:0] entry_pbs [N_PROFILES];
    logic        entry_blind [N_PROFILES];

    // table entries, each behind its own clock gate
    for (genvar entry = 0; entry < N_PROFILES; entry++) begin : g_entry
        logic        entry_clk;
        logic [19:0] held_cir;
        logic [19:0] held_pir;
        logic [23:0] held_cbs;
        logic [23:0] held_pbs;
        logic        held_blind;

        fp_clock_gate u_gate (
            .clk       (clk),
            .enable    (reset | (commit & (commit_number == 4'(entry)))),
            .scan_en   (scan_en),
            .gated_clk (entry_clk)
        );

        // the staging registers clear on the first cycle of reset and the table takes their zeros on the next
        always_ff @(posedge entry_clk) begin
            held_cir <= staged_cir;
            held_pir <= staged_pir;
            held_cbs <= staged_cbs;
            held_pbs <= staged_pbs;
            held_blind <= staged_blind;
        end

        assign entry_cir[entry] = held_cir;
        assign entry_pir[entry] = held_pir;
        assign entry_cbs[entry] = held_cbs;
        assign entry_pbs[entry] = held_pbs;
        assign entry_blind[entry] = held_blind;
    end

    // read ports, a number outside the table reads as zeros
    always_comb begin
        for (int port = 0; port < 3; port++) begin
            cir[port] = 20'd0;
            pir[port] = 20'd0;
            cbs[port] = 24'd0;
            pbs[port] = 24'd0;
            blind[port] = 1'b0;
            for (int entry = 0; entry < N_PROFILES; entry++) begin
                if (number[port] == 4'(entry)) begin
                    cir[port] = cir[port] | entry_cir[entry];
                    pir[port] = pir[port] | entry_pir[entry];
                    cbs[port] = cbs[port] | entry_cbs[entry];
                    pbs[port] = pbs[port] | entry_pbs[entry];
                    blind[port] = blind[port] | entry_blind[entry];
                end
            end
        end
    end

endmodule
