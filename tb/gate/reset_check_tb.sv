`timescale 1ns/1fs

module reset_check_tb;

    `include "reset_outputs.svh"

    localparam int RESET_CLK_CYCLES = 32;
    localparam int RESET_PCLK_CYCLES = 4;
    localparam int PRESET_PCLK_CYCLES = 8;

    logic clk = 1'b0;
    logic pclk = 1'b0;
    logic rst_n = 1'bx;
    logic presetn = 1'bx;
    logic checking = 1'b0;
    logic rst_quiet = IGNORED ? 1'bx : 1'b0;
    logic preset_quiet = IGNORED ? 1'bx : 1'b0;
    logic [WIDTH-1:0] observed;

    int samples = 0;
    int unknown [PORTS];
    realtime first_unknown [PORTS];
    int failing;

    gate_dut dut (
        .clk          (clk),
        .rst_n        (rst_n),
        .pclk         (pclk),
        .presetn      (presetn),
        .rst_quiet    (rst_quiet),
        .preset_quiet (preset_quiet),
        .observed     (observed)
    );

    // clk at 1.1 GHz and pclk at 200 MHz
    // The pclk edges lie 0.25 ps off the clk grid, so that no sample falls on an edge of the other clock.
    always #0.4545 clk = ~clk;
    initial begin
        #1.00025;
        forever #2.5 pclk = ~pclk;
    end

    // minimum reset windows, after pins left unknown at power-up
    initial begin
        for (int port = 0; port < PORTS; port++) begin
            unknown[port] = 0;
        end
        repeat (4) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b0;
        if (APB) begin
            presetn = 1'b0;
        end
        fork
            begin
                fork
                    repeat (RESET_CLK_CYCLES) @(posedge clk);
                    if (APB) repeat (RESET_PCLK_CYCLES) @(posedge pclk);
                join
                @(negedge clk);
                rst_n = 1'b1;

                // descriptors are dropped up to edge r + 2, where r is the first edge that samples rst_n high
                repeat (3) @(posedge clk);
                @(negedge clk);
                rst_quiet = 1'b0;
            end
            if (APB) begin
                repeat (PRESET_PCLK_CYCLES) @(posedge pclk);
                @(negedge pclk);
                presetn = 1'b1;
                preset_quiet = 1'b0;
            end
        join_none
        wait (rst_n === 1'b1 && (!APB || presetn === 1'b1));
        $display("resets released at %0.3f ns", $realtime);
        checking = 1'b1;

        repeat (CYCLES) @(posedge clk);
        checking = 1'b0;

        failing = 0;
        for (int port = 0; port < PORTS; port++) begin
            if (unknown[port] == 0) begin
                $display("%s known in %0d samples", PORT_NAME[port], samples);
            end else begin
                failing++;
                $error("%s unknown in %0d of %0d samples, first at %0.3f ns", PORT_NAME[port], unknown[port], samples,
                    first_unknown[port]);
            end
        end
        if (failing == 0 && samples > 0) begin
            $display("RESULT PASS %0d outputs known over %0d clk cycles", PORTS, CYCLES);
        end else begin
            $display("RESULT FAIL %0d of %0d outputs unknown", failing, PORTS);
        end
        $finish;
    end

    // sample at the falling edges of both clocks, where every output has settled
    task automatic sample();
        samples++;
        for (int port = 0; port < PORTS; port++) begin
            if ($isunknown(observed & PORT_MASK[port])) begin
                if (unknown[port] == 0) begin
                    first_unknown[port] = $realtime;
                end
                unknown[port]++;
            end
        end
    endtask

    always @(negedge clk) begin
        if (checking) begin
            sample();
        end
    end

    always @(negedge pclk) begin
        if (checking && APB) begin
            sample();
        end
    end

endmodule
