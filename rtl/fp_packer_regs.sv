module fp_packer_regs (
    input  logic                  clk,
    input  logic                  rst_n,
    input  logic                  scan_en,
    input  logic                  cfg_req,
    input  logic                  cfg_write,
    input  logic [9:0]            cfg_addr,
    input  logic [31:0]           cfg_wdata,
    output logic                  cfg_ack,
    output logic                  cfg_err,
    output logic [31:0]           cfg_rdata,
    output logic [5:0]            tag,
    output logic [15:0][2:0][5:0] class_table
);

    // port registers
    logic        req_q;
    logic        req_last_q;
    logic        write_q;
    logic [9:0]  addr_q;
    logic [7:0]  wdata_q;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            req_q <= 1'b0;
            req_last_q <= 1'b0;
        end else begin
            req_q <= cfg_req;
            req_last_q <= req_q;
        end
    end

    always_ff @(posedge clk) begin
        write_q <= cfg_write;
        addr_q <= cfg_addr;
        wdata_q <= cfg_wdata[7:0];
    end

    // word decode
    logic       command;
    logic       tag_word;
    logic       table_word;
    logic       known_word;
    logic [3:0] word_class;
    logic [1:0] word_color;

    assign command = req_q & ~req_last_q;
    assign tag_word = (addr_q == 10'h000);
    assign table_word = (addr_q[9:6] == 4'b0100) & (addr_q[1:0] != 2'b11);
    assign known_word = tag_word | table_word;
    assign word_class = addr_q[5:2];
    assign word_color = addr_q[1:0];

    // a reset loads zeros through the same gated clocks as a write
    logic       store;
    logic [5:0] tag_value;
    logic [5:0] entry_value;

    assign store = command & write_q;
    assign tag_value = rst_n ? wdata_q[5:0] : 6'b0;
    assign entry_value = rst_n ? {wdata_q[7:4], wdata_q[1:0]} : 6'b0;

    logic [5:0] tag_q;
    logic       tag_clk;

    fp_clock_gate u_tag_gate (
        .clk       (clk),
        .enable    (~rst_n | (store & tag_word)),
        .scan_en   (scan_en),
        .gated_clk (tag_clk)
    );

    always_ff @(posedge tag_clk) begin
        tag_q <= tag_value;
    end

    logic [5:0] entry [16][3];

    for (genvar c = 0; c < 16; c++) begin : g_class
        for (genvar k = 0; k < 3; k++) begin : g_color
            logic [5:0] entry_q;
            logic       entry_clk;

            fp_clock_gate u_gate (
                .clk       (clk),
                .enable    (~rst_n | (store & table_word & (word_class == c) & (word_color == k))),
                .scan_en   (scan_en),
                .gated_clk (entry_clk)
            );

            always_ff @(posedge entry_clk) begin
                entry_q <= entry_value;
            end

            assign entry[c][k] = entry_q;
            assign class_table[c][k] = entry_q;
        end
    end

    // read data and response
    logic [5:0] read_entry;
    logic [7:0] read_value;

    assign read_entry = word_color[1] ? entry[word_class][2]
                                      : (word_color[0] ? entry[word_class][1] : entry[word_class][0]);
    assign read_value = tag_word ? {2'b00, tag_q} : {read_entry[5:2], 2'b00, read_entry[1:0]};

    logic       ack_q;
    logic       err_q;
    logic [7:0] rdata_q;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            ack_q <= 1'b0;
            err_q <= 1'b0;
            rdata_q <= '0;
        end else begin
            ack_q <= command;
            err_q <= command & ~known_word;
            rdata_q <= (command & known_word & ~write_q) ? read_value : 8'b0;
        end
    end

    assign cfg_ack = ack_q;
    assign cfg_err = err_q;
    assign cfg_rdata = {24'b0, rdata_q};
    assign tag = tag_q;

endmodule
