module fp_policer_pipe (
    input  logic             clk,
    input  logic             reset,
    input  logic             scan_en,
    input  logic             pipe_vld,
    input  logic [8:0]       pipe_idx,
    input  logic [13:0]      pipe_len,
    input  logic [1:0]       pipe_color,
    input  logic             bucket_take,
    input  logic             bucket_read,
    input  logic [8:0]       bucket_index,
    input  logic [23:0]      bucket_tc,
    input  logic [23:0]      bucket_tp,
    input  logic [3:0]       bucket_profile,
    input  logic [11:0]      stamp_d,
    input  logic [5:0][11:0] stamp_older,
    input  logic             age_advance,
    input  logic             age_written,
    output logic [3:0]       profile_number,
    input  logic [19:0]      profile_cir,
    input  logic [19:0]      profile_pir,
    input  logic [23:0]      profile_cbs,
    input  logic [23:0]      profile_pbs,
    input  logic             profile_blind,
    output logic [3:0]       bank_read_en,
    output logic [6:0]       bank_read_addr,
    input  logic [3:0][63:0] bank_read_data,
    output logic [3:0]       bank_write_en,
    output logic [6:0]       bank_write_addr,
    output logic [63:0]      bank_write_data,
    output logic             read_time_valid,
    output logic [11:0]      read_time,
    output logic             read_valid,
    output logic [23:0]      read_tc,
    output logic [23:0]      read_tp,
    output logic [3:0]       read_profile,
    output logic [1:0]       out_color
);

    logic        i_update;
    logic        i_bucket_write;
    logic        i_bucket_read;
    logic [8:0]  i_index;
    logic [13:0] i_length;
    logic [1:0]  i_color;

    logic        r_update;
    logic        r_bucket_write;
    logic        r_bucket_read;
    logic [8:0]  r_index;
    logic [13:0] r_length;
    logic [1:0]  r_color;
    logic [5:0]  r_forward;

    logic        d_update;
    logic        d_bucket_write;
    logic        d_bucket_read;
    logic [8:0]  d_index;
    logic [13:0] d_length;
    logic [1:0]  d_color;
    logic [5:0]  d_forward;
    logic [1:0]  d_age;

    logic        s_update;
    logic        s_bucket_write;
    logic        s_bucket_read;
    logic [8:0]  s_index;
    logic [13:0] s_length;
    logic [1:0]  s_color;
    logic [5:0]  s_forward;
    logic [3:0]  s_profile;
    logic [23:0] s_base_tc;
    logic [23:0] s_base_tp;

    logic        p_update;
    logic        p_bucket_write;
    logic        p_bucket_read;
    logic [8:0]  p_index;
    logic [13:0] p_length;
    logic [1:0]  p_color;
    logic [5:0]  p_forward;
    logic [3:0]  p_profile;
    logic [23:0] p_base_tc;
    logic [23:0] p_base_tp;

    logic        m_update;
    logic        m_bucket_write;
    logic        m_bucket_read;
    logic [8:0]  m_index;
    logic [13:0] m_length;
    logic [1:0]  m_color;
    logic [5:0]  m_forward;
    logic [3:0]  m_profile;
    logic [23:0] m_base_tc;
    logic [23:0] m_base_tp;

    logic        l_update;
    logic        l_bucket_write;
    logic        l_bucket_read;
    logic [8:0]  l_index;
    logic [1:0]  l_color;
    logic        l_hit;
    logic [3:0]  l_profile;
    logic [23:0] l_base_tc;
    logic [23:0] l_base_tp;
    logic [23:0] l_refill_tc;
    logic [23:0] l_refill_tp;
    logic [23:0] l_bound_tc;
    logic [23:0] l_bound_tp;
    logic [24:0] l_bound_less_length_tc;
    logic [24:0] l_bound_less_length_tp;
    logic [25:0] l_refill_less_bound_tc;
    logic [25:0] l_refill_less_bound_tp;
    logic [25:0] l_refill_less_length_tc;
    logic [25:0] l_refill_less_length_tp;

    logic        w_write;
    logic        w_bucket_read;
    logic [8:0]  w_index;
    logic [3:0]  w_profile;
    logic [23:0] w_tc;
    logic [23:0] w_tp;

    logic [3:0][23:0] h_tc;
    logic [3:0][23:0] h_tp;
    logic [3:0]       h_first_profile;

    // stage I
    always_ff @(posedge clk) begin
        if (reset) begin
            i_update <= 1'b0;
            i_bucket_write <= 1'b0;
            i_bucket_read <= 1'b0;
        end else begin
            i_update <= pipe_vld;
            i_bucket_write <= bucket_take & ~bucket_read;
            i_bucket_read <= bucket_take & bucket_read;
        end
    end

    always_ff @(posedge clk) begin
        i_index <= pipe_vld ? pipe_idx : bucket_index;
        i_length <= pipe_vld ? pipe_len : 14'd0;
        i_color <= pipe_color;
    end

    // stage R, hits on writing operations at distances 1 to 6
    logic [5:0]      older_writes;
    logic [5:0][8:0] older_index;
    logic [5:0]      hit;
    logic [5:0]      forward_next;
    logic            nearer;

    assign older_writes = {l_update | l_bucket_write,
                           m_update | m_bucket_write,
                           p_update | p_bucket_write,
                           s_update | s_bucket_write,
                           d_update | d_bucket_write,
                           r_update | r_bucket_write};
    assign older_index = {l_index, m_index, p_index, s_index, d_index, r_index};

    // a bucket write replaces the word, so it takes nothing from older operations
    // at distance 6 the bank read meets the write of the same row and returns unknown data, so the hit must win
    always_comb begin
        nearer = 1'b0;
        for (int distance = 0; distance < 6; distance++) begin
            hit[distance] = older_writes[distance] & (older_index[distance] == i_index) & ~i_bucket_write;
            forward_next[distance] = hit[distance] & ~nearer;
            nearer = nearer | hit[distance];
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            r_update <= 1'b0;
            r_bucket_write <= 1'b0;
            r_bucket_read <= 1'b0;
        end else begin
            r_update <= i_update;
            r_bucket_write <= i_bucket_write;
            r_bucket_read <= i_bucket_read;
        end
    end

    always_ff @(posedge clk) begin
        r_index <= i_index;
        r_length <= i_length;
        r_color <= i_color;
        r_forward <= forward_next;
    end

    // bank read, the bank output register is stage D
    assign bank_read_addr = r_index[6:0];

    always_comb begin
        for (int bank = 0; bank < 4; bank++) begin
            bank_read_en[bank] = (r_update | r_bucket_read) & (r_index[8:7] == 2'(bank));
        end
    end

    fp_policer_age u_age (
        .clk         (clk),
        .reset       (reset),
        .scan_en     (scan_en),
        .advance     (age_advance),
        .write_en    (w_write),
        .write_index (w_index),
        .write_age   (age_written),
        .read_index  (r_index),
        .read_age    (d_age)
    );

    always_ff @(posedge clk) begin
        if (reset) begin
            d_update <= 1'b0;
            d_bucket_write <= 1'b0;
            d_bucket_read <= 1'b0;
        end else begin
            d_update <= r_update;
            d_bucket_write <= r_bucket_write;
            d_bucket_read <= r_bucket_read;
        end
    end

    always_ff @(posedge clk) begin
        d_index <= r_index;
        d_length <= r_length;
        d_color <= r_color;
        d_forward <= r_forward;
    end

    // stage S, profile number and update time from the newest older writer
    logic [63:0]      bank_word;
    logic [5:0][3:0]  older_profile;
    logic [3:0]       forward_profile;
    logic [11:0]      forward_time;
    logic             forward_any;
    logic [11:0]      base_time;
    logic [11:0]      ticks;
    logic             time_known;
    logic [11:0]      elapsed;

    assign bank_word = bank_read_data[d_index[8:7]];
    assign older_profile = {h_first_profile, w_profile, l_profile, m_profile, p_profile, s_profile};

    always_comb begin
        forward_profile = 4'd0;
        forward_time = 12'd0;
        for (int distance = 0; distance < 6; distance++) begin
            forward_profile = forward_profile | (older_profile[distance] & {4{d_forward[distance]}});
            forward_time = forward_time | (stamp_older[distance] & {12{d_forward[distance]}});
        end
    end

    assign forward_any = |d_forward;
    assign profile_number = d_bucket_write ? bucket_profile : (forward_any ? forward_profile : bank_word[3:0]);
    assign base_time = forward_any ? forward_time : bank_word[15:4];

    // age rule
    assign ticks = stamp_d - base_time;
    assign time_known = forward_any | ~d_age[1] | (~d_age[0] & ticks[11]);
    assign elapsed = time_known ? ticks : 12'hfff;

    assign read_time_valid = d_bucket_read;
    assign read_time = base_time;

    always_ff @(posedge clk) begin
        if (reset) begin
            s_update <= 1'b0;
            s_bucket_write <= 1'b0;
            s_bucket_read <= 1'b0;
        end else begin
            s_update <= d_update;
            s_bucket_write <= d_bucket_write;
            s_bucket_read <= d_bucket_read;
        end
    end

    always_ff @(posedge clk) begin
        s_index <= d_index;
        s_length <= d_length;
        s_color <= profile_blind ? 2'd0 : d_color;
        s_forward <= d_forward;
        s_profile <= profile_number;
        s_base_tc <= d_bucket_write ? bucket_tc : bank_word[63:40];
        s_base_tp <= d_bucket_write ? bucket_tp : bank_word[39:16];
    end

    // stages S to L of the refill of each bucket
    fp_policer_refill u_refill_tc (
        .clk                (clk),
        .rate               (profile_cir),
        .elapsed            (elapsed),
        .burst              (profile_cbs),
        .bucket             (p_bucket_write | p_bucket_read),
        .length             (m_length),
        .refill             (l_refill_tc),
        .bound              (l_bound_tc),
        .bound_less_length  (l_bound_less_length_tc),
        .refill_less_bound  (l_refill_less_bound_tc),
        .refill_less_length (l_refill_less_length_tc)
    );

    fp_policer_refill u_refill_tp (
        .clk                (clk),
        .rate               (profile_pir),
        .elapsed            (elapsed),
        .burst              (profile_pbs),
        .bucket             (p_bucket_write | p_bucket_read),
        .length             (m_length),
        .refill             (l_refill_tp),
        .bound              (l_bound_tp),
        .bound_less_length  (l_bound_less_length_tp),
        .refill_less_bound  (l_refill_less_bound_tp),
        .refill_less_length (l_refill_less_length_tp)
    );

    always_ff @(posedge clk) begin
        if (reset) begin
            p_update <= 1'b0;
            p_bucket_write <= 1'b0;
            p_bucket_read <= 1'b0;
            m_update <= 1'b0;
            m_bucket_write <= 1'b0;
            m_bucket_read <= 1'b0;
        end else begin
            p_update <= s_update;
            p_bucket_write <= s_bucket_write;
            p_bucket_read <= s_bucket_read;
            m_update <= p_update;
            m_bucket_write <= p_bucket_write;
            m_bucket_read <= p_bucket_read;
        end
    end

    always_ff @(posedge clk) begin
        p_index <= s_index;
        p_length <= s_length;
        p_color <= s_color;
        p_forward <= s_forward;
        p_profile <= s_profile;
        p_base_tc <= s_base_tc;
        p_base_tp <= s_base_tp;
        m_index <= p_index;
        m_length <= p_length;
        m_color <= p_color;
        m_forward <= p_forward;
        m_profile <= p_profile;
        m_base_tc <= p_base_tc;
        m_base_tp <= p_base_tp;
    end

    // stage L, base tokens from the newest older writer at distances 2 to 6
    logic [4:0][23:0] older_tc;
    logic [4:0][23:0] older_tp;
    logic [23:0]      forward_tc;
    logic [23:0]      forward_tp;

    assign older_tc = {h_tc, w_tc};
    assign older_tp = {h_tp, w_tp};

    always_comb begin
        forward_tc = 24'd0;
        forward_tp = 24'd0;
        for (int distance = 1; distance < 6; distance++) begin
            forward_tc = forward_tc | (older_tc[distance - 1] & {24{m_forward[distance]}});
            forward_tp = forward_tp | (older_tp[distance - 1] & {24{m_forward[distance]}});
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            l_update <= 1'b0;
            l_bucket_write <= 1'b0;
            l_bucket_read <= 1'b0;
        end else begin
            l_update <= m_update;
            l_bucket_write <= m_bucket_write;
            l_bucket_read <= m_bucket_read;
        end
    end

    always_ff @(posedge clk) begin
        l_index <= m_index;
        l_color <= m_color;
        l_hit <= m_forward[0];
        l_profile <= m_profile;
        l_base_tc <= |m_forward[5:1] ? forward_tc : m_base_tc;
        l_base_tp <= |m_forward[5:1] ? forward_tp : m_base_tp;
    end

    // stage W, the loop
    fp_policer_loop u_loop (
        .clk                   (clk),
        .reset                 (reset),
        .update                (l_update),
        .hit                   (l_hit),
        .color                 (l_color),
        .base_tc               (l_base_tc),
        .base_tp               (l_base_tp),
        .refill_tc             (l_refill_tc),
        .refill_tp             (l_refill_tp),
        .bound_tc              (l_bound_tc),
        .bound_tp              (l_bound_tp),
        .bound_less_length_tc  (l_bound_less_length_tc),
        .bound_less_length_tp  (l_bound_less_length_tp),
        .refill_less_bound_tc  (l_refill_less_bound_tc),
        .refill_less_bound_tp  (l_refill_less_bound_tp),
        .refill_less_length_tc (l_refill_less_length_tc),
        .refill_less_length_tp (l_refill_less_length_tp),
        .tc                    (w_tc),
        .tp                    (w_tp),
        .color_out             (out_color)
    );

    always_ff @(posedge clk) begin
        if (reset) begin
            w_write <= 1'b0;
            w_bucket_read <= 1'b0;
        end else begin
            w_write <= l_update | l_bucket_write;
            w_bucket_read <= l_bucket_read;
        end
    end

    always_ff @(posedge clk) begin
        w_index <= l_index;
        w_profile <= l_profile;
    end

    // bank write at the edge after W
    assign bank_write_addr = w_index[6:0];
    assign bank_write_data = {w_tc, w_tp, stamp_older[4], w_profile};

    always_comb begin
        for (int bank = 0; bank < 4; bank++) begin
            bank_write_en[bank] = w_write & (w_index[8:7] == 2'(bank));
        end
    end

    // history of the last four words written from W
    always_ff @(posedge clk) begin
        h_tc <= {h_tc[2:0], w_tc};
        h_tp <= {h_tp[2:0], w_tp};
        h_first_profile <= w_profile;
    end

    assign read_valid = w_bucket_read;
    assign read_tc = w_tc;
    assign read_tp = w_tp;
    assign read_profile = w_profile;

endmodule
