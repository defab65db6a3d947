module fp_packer_lane (
    input  logic                  clk,
    input  logic                  rst_n,
    input  logic                  scan_en,
    input  logic                  pipe_vld,
    input  logic [89:0]           pipe_info,
    input  logic [7:0]            pipe_mcolor,
    input  logic [5:0]            tag,
    input  logic [15:0][2:0][5:0] class_table,
    output logic                  ext_vld,
    output logic [127:0]          ext_data
);

    localparam int DELAY = 10;
    localparam int LINE = 114;

    logic            head_vld_q;
    logic [89:0]     head_info_q;
    logic            line_vld [0:DELAY];
    logic [LINE-1:0] line_info [0:DELAY];
    logic [7:0]      mcolor_q;

    // port register, loaded every cycle
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            head_vld_q <= 1'b0;
        end else begin
            head_vld_q <= pipe_vld;
        end
    end

    always_ff @(posedge clk) begin
        head_info_q <= pipe_info;
    end

    // the tag and the class table row travel with the descriptor from the first stage on,
    // because a write must not reach a descriptor that was taken before its transfer started
    assign line_vld[0] = head_vld_q;
    assign line_info[0] = {tag, class_table[head_info_q[43:40]], head_info_q};

    // field delay line
    for (genvar j = 1; j <= DELAY; j++) begin : g_line
        logic            vld_q;
        logic [LINE-1:0] info_q;
        logic            line_clk;

        fp_clock_gate u_gate (
            .clk       (clk),
            .enable    (line_vld[j - 1]),
            .scan_en   (scan_en),
            .gated_clk (line_clk)
        );

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                vld_q <= 1'b0;
            end else begin
                vld_q <= line_vld[j - 1];
            end
        end

        always_ff @(posedge line_clk) begin
            info_q <= line_info[j - 1];
        end

        assign line_vld[j] = vld_q;
        assign line_info[j] = info_q;
    end

    always_ff @(posedge clk) begin
        mcolor_q <= pipe_mcolor;
    end

    // final color
    logic [89:0]     info;
    logic [2:0][5:0] class_row;
    logic [5:0]      line_tag;
    logic [3:0]      enables;
    logic            worst_high;
    logic            worst_low;
    logic [1:0]      final_color;

    assign info = line_info[DELAY][89:0];
    assign class_row = line_info[DELAY][107:90];
    assign line_tag = line_info[DELAY][113:108];
    assign enables = info[77:74];

    // no mask is needed, because a policer reports green for a meter that is not enabled
    assign worst_high = mcolor_q[1] | mcolor_q[3] | mcolor_q[5] | mcolor_q[7];
    assign worst_low = ~worst_high & (mcolor_q[0] | mcolor_q[2] | mcolor_q[4] | mcolor_q[6]);
    assign final_color = (enables != 4'b0000) ? {worst_high, worst_low} : info[73:72];

    // class table entry
    logic [3:0] class_in;
    logic [5:0] entry;
    logic [3:0] class_out;

    assign class_in = info[43:40];
    assign entry = final_color[1] ? class_row[2] : (final_color[0] ? class_row[1] : class_row[0]);
    assign class_out = entry[1] ? entry[5:2] : class_in;

    logic         fields_vld_q;
    logic [111:0] fields_q;
    logic         fields_clk;

    fp_clock_gate u_fields_gate (
        .clk       (clk),
        .enable    (line_vld[DELAY]),
        .scan_en   (scan_en),
        .gated_clk (fields_clk)
    );

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            fields_vld_q <= 1'b0;
        end else begin
            fields_vld_q <= line_vld[DELAY];
        end
    end

    always_ff @(posedge fields_clk) begin
        fields_q <= {info[39:0], info[51:44],
                     info[71:52], info[89:78], class_in, class_out, final_color, entry[0], entry[1],
                     info[73:72], mcolor_q, enables, line_tag};
    end

    // word assembly and crc
    logic [15:0]  crc;
    logic         word_vld_q;
    logic [127:0] word_q;
    logic         word_clk;

    fp_packer_crc16 u_crc (
        .data (fields_q),
        .crc  (crc)
    );

    fp_clock_gate u_word_gate (
        .clk       (clk),
        .enable    (fields_vld_q),
        .scan_en   (scan_en),
        .gated_clk (word_clk)
    );

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            word_vld_q <= 1'b0;
        end else begin
            word_vld_q <= fields_vld_q;
        end
    end

    always_ff @(posedge word_clk) begin
        word_q <= {fields_q[111:64], crc, fields_q[63:0]};
    end

    // output register, holds while no word is valid
    logic         out_vld_q;
    logic [127:0] out_data_q;
    logic         out_clk;

    fp_clock_gate u_out_gate (
        .clk       (clk),
        .enable    (word_vld_q | ~rst_n),
        .scan_en   (scan_en),
        .gated_clk (out_clk)
    );

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            out_vld_q <= 1'b0;
        end else begin
            out_vld_q <= word_vld_q;
        end
    end

    always_ff @(posedge out_clk) begin
        if (!rst_n) begin
            out_data_q <= '0;
        end else begin
            out_data_q <= word_q;
        end
    end

    assign ext_vld = out_vld_q;
    assign ext_data = out_data_q;

endmodule
