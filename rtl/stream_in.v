// ----------------------------------------------------------------------------
// stream_in.v  Input stream packet decoder and memory writer
// ----------------------------------------------------------------------------
module stream_in (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        sync_rst_n,
    input  wire        scan_en,

    input  wire [63:0] s_axis_tdata,
    input  wire [7:0]  s_axis_tkeep,
    input  wire        s_axis_tlast,
    input  wire        s_axis_tvalid,
    output reg         s_axis_tready,

    output wire        wt_valid,
    output wire [8:0]  wt_row,
    output wire [2:0]  wt_beat,
    output wire [63:0] wt_data,
    output reg         wt_identity,
    input  wire        wt_ready,
    output reg         wt_packet_end,
    input  wire        weights_allowed,

    output wire        win_valid,
    output wire [11:0] win_addr,
    output wire [63:0] win_data,
    output wire [7:0]  win_keep,
    input  wire        win_ready,
    output reg         win_start,
    output reg         win_wide,
    output reg         win_end,
    input  wire        window_allowed_narrow,
    input  wire        window_allowed_wide,
    input  wire        window_base,

    output wire        prm_valid,
    output wire [7:0]  prm_addr,
    output wire [47:0] prm_data,
    input  wire        prm_ready,
    input  wire        params_allowed,

    input  wire        cmd_starting,
    output reg         packet_hold,
    output reg         packet_error
);

    localparam [1:0] STATE_HEAD  = 2'd0;
    localparam [1:0] STATE_BODY  = 2'd1;
    localparam [1:0] STATE_DRAIN = 2'd2;
    localparam [1:0] STATE_QUIET = 2'd3;

    localparam [3:0] TYPE_WEIGHTS = 4'd1;
    localparam [3:0] TYPE_WINDOW  = 4'd2;
    localparam [3:0] TYPE_PARAMS  = 4'd3;

    reg  [1:0]  state;
    reg  [1:0]  state_next;
    reg         quiet_count;

    // Packet being received
    reg         is_weights;
    reg         is_window;
    reg         is_params;
    reg  [12:0] position;
    reg  [1:0]  param_slot;
    reg         window_slot;
    wire        past_end;
    reg  [11:0] beat_addr;

    // Header inspection
    wire [3:0]  header_type;
    wire        header_weights;
    wire        header_window;
    wire        header_params;
    wire        header_wide;
    wire        may_start;
    wire        claim;
    wire        take;
    wire        header_take;
    wire        body_take;
    wire        header_enable;
    wire        position_enable;
    wire        header_clk;
    wire        position_clk;

    // Two-entry beat buffer
    reg         head_valid;
    reg  [63:0] head_data;
    reg  [7:0]  head_keep;
    reg  [11:0] head_addr;
    reg         spare_valid;
    reg  [63:0] spare_data;
    reg  [7:0]  spare_keep;
    reg  [11:0] spare_addr;
    wire        push;
    wire        pop;
    wire        push_to_head;
    wire        push_to_spare;
    wire        head_load;
    wire        head_valid_next;
    wire        spare_valid_next;
    wire        head_clk;
    wire        spare_clk;
    wire        target_ready;
    wire        buffer_empty;
    wire        packet_done;

    // ------------------------------------------------------------------------
    // Header inspection
    // ------------------------------------------------------------------------

    assign header_type    = s_axis_tdata[63:60];
    assign header_weights = (header_type == TYPE_WEIGHTS);
    assign header_window  = (header_type == TYPE_WINDOW);
    assign header_params  = (header_type == TYPE_PARAMS);
    assign header_wide    = s_axis_tdata[0];

    // Unknown types may always start, because they are dropped whole
    assign may_start = header_weights ? (weights_allowed & ~cmd_starting)
                     : header_window  ? (header_wide ? window_allowed_wide : window_allowed_narrow)
                     : header_params  ? (params_allowed & ~cmd_starting)
                     : 1'b1;

    // tready comes from a flop, so a header is looked at while TVALID is
    // high and accepted in the next cycle. The decision is held (claim) and
    // the header must then be taken, as TVALID cannot fall.
    assign take        = s_axis_tvalid & s_axis_tready;
    assign header_take = take & (state == STATE_HEAD);
    assign body_take   = take & (state == STATE_BODY);
    assign claim       = (state == STATE_HEAD) & ~take & s_axis_tvalid & may_start;

    // ------------------------------------------------------------------------
    // Packet state
    // ------------------------------------------------------------------------

    assign buffer_empty = ~head_valid & ~spare_valid;
    assign packet_done  = (state == STATE_DRAIN) & buffer_empty;

    always @(*) begin
        state_next = state;
        case (state)
            STATE_HEAD: begin
                if (header_take) begin
                    state_next = s_axis_tlast ? STATE_DRAIN : STATE_BODY;
                end
            end
            STATE_BODY: begin
                if (body_take & s_axis_tlast) begin
                    state_next = STATE_DRAIN;
                end
            end
            STATE_DRAIN: begin
                if (buffer_empty) begin
                    state_next = STATE_QUIET;
                end
            end
            default: begin
                if (!quiet_count) begin
                    state_next = STATE_HEAD;
                end
            end
        endcase
    end

    // After a packet ends, the next header waits two cycles so that the
    // allowed levels have taken the end pulse.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state       <= STATE_HEAD;
            quiet_count <= 1'b0;
        end else begin
            state       <= state_next;
            quiet_count <= packet_done;
        end
    end

    // tready and packet_hold are cleared from the synchronized reset, not the
    // reset pins, so that a header can be taken at the first edge after the
    // release and the hold is never behind the claim.
    always @(posedge clk) begin
        if (!sync_rst_n) begin
            s_axis_tready <= 1'b0;
        end else if (state_next == STATE_BODY) begin
            s_axis_tready <= ~spare_valid_next;
        end else begin
            s_axis_tready <= claim;
        end
    end

    always @(posedge clk) begin
        if (!sync_rst_n) begin
            packet_hold <= 1'b0;
        end else if (claim & (header_weights | header_params)) begin
            packet_hold <= 1'b1;
        end else if (packet_done) begin
            packet_hold <= 1'b0;
        end
    end

    assign header_enable = header_take | packet_error | win_start;

    clock_gate u_header_gate (
        .clk         (clk),
        .enable      (header_enable),
        .test_enable (scan_en),
        .gated_clk   (header_clk)
    );

    always @(posedge header_clk or negedge rst_n) begin
        if (!rst_n) begin
            is_weights   <= 1'b0;
            is_window    <= 1'b0;
            is_params    <= 1'b0;
            wt_identity  <= 1'b0;
            win_wide     <= 1'b0;
            window_slot  <= 1'b0;
            param_slot   <= 2'd0;
            packet_error <= 1'b0;
            win_start    <= 1'b0;
        end else begin
            packet_error <= 1'b0;
            win_start    <= 1'b0;
            if (header_take) begin
                is_weights   <= header_weights;
                is_window    <= header_window;
                is_params    <= header_params;
                packet_error <= ~header_weights & ~header_window & ~header_params;
                win_start    <= header_window;
                if (header_weights) begin
                    wt_identity <= s_axis_tdata[16];
                end
                if (header_window) begin
                    win_wide    <= header_wide;
                    window_slot <= window_base & ~header_wide;
                end
                if (header_params) begin
                    param_slot <= s_axis_tdata[9:8];
                end
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wt_packet_end <= 1'b0;
            win_end       <= 1'b0;
        end else begin
            wt_packet_end <= packet_done & is_weights;
            win_end       <= packet_done & is_window;
        end
    end

    // ------------------------------------------------------------------------
    // Payload position
    // ------------------------------------------------------------------------

    // position counts weight row and beat, window beat or parameter channel,
    // and stops once it passes the end of its memory.
    assign past_end = is_weights ? position[12]
                    : is_window  ? (win_wide ? (position[12:9] != 4'd0) : (position[12:8] != 5'd0))
                    : (position[12:6] != 7'd0);

    assign position_enable = header_take | (body_take & ~past_end);

    clock_gate u_position_gate (
        .clk         (clk),
        .enable      (position_enable),
        .test_enable (scan_en),
        .gated_clk   (position_clk)
    );

    always @(posedge position_clk or negedge rst_n) begin
        if (!rst_n) begin
            position <= 13'd0;
        end else if (header_take) begin
            if (header_weights) begin
                position <= {1'b0, s_axis_tdata[8:0], 3'd0};
            end else if (header_params) begin
                position <= {7'd0, s_axis_tdata[5:0]};
            end else begin
                position <= 13'd0;
            end
        end else if (body_take & ~past_end) begin
            position <= position + 13'd1;
        end
    end

    always @(*) begin
        if (is_window) begin
            if (win_wide) begin
                beat_addr = {position[8:0], 3'd0};
            end else begin
                beat_addr = {window_slot, position[7:0], 3'd0};
            end
        end else if (is_params) begin
            beat_addr = {4'd0, param_slot, position[5:0]};
        end else begin
            beat_addr = position[11:0];
        end
    end

    // ------------------------------------------------------------------------
    // Beat buffer
    // ------------------------------------------------------------------------

    // Beats past the end of their memory and all beats of an unknown packet
    // are accepted and dropped.
    assign push         = body_take & ~past_end & (is_weights | is_window | is_params);
    assign target_ready = (is_weights & wt_ready) | (is_window & win_ready) | (is_params & prm_ready);
    assign pop          = head_valid & target_ready;

    // tready is low while the spare entry is full, so a beat never lands on it
    assign push_to_head     = push & (~head_valid | pop);
    assign push_to_spare    = push & ~push_to_head;
    assign head_load        = push_to_head | (pop & spare_valid);
    assign head_valid_next  = head_load | (head_valid & ~pop);
    assign spare_valid_next = push_to_spare | (spare_valid & ~pop);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head_valid  <= 1'b0;
            spare_valid <= 1'b0;
        end else begin
            head_valid  <= head_valid_next;
            spare_valid <= spare_valid_next;
        end
    end

    clock_gate u_head_gate (
        .clk         (clk),
        .enable      (head_load),
        .test_enable (scan_en),
        .gated_clk   (head_clk)
    );

    always @(posedge head_clk or negedge rst_n) begin
        if (!rst_n) begin
            head_data <= 64'd0;
            head_keep <= 8'd0;
            head_addr <= 12'd0;
        end else if (spare_valid) begin
            head_data <= spare_data;
            head_keep <= spare_keep;
            head_addr <= spare_addr;
        end else begin
            head_data <= s_axis_tdata;
            head_keep <= s_axis_tkeep;
            head_addr <= beat_addr;
        end
    end

    clock_gate u_spare_gate (
        .clk         (clk),
        .enable      (push_to_spare),
        .test_enable (scan_en),
        .gated_clk   (spare_clk)
    );

    always @(posedge spare_clk or negedge rst_n) begin
        if (!rst_n) begin
            spare_data <= 64'd0;
            spare_keep <= 8'd0;
            spare_addr <= 12'd0;
        end else begin
            spare_data <= s_axis_tdata;
            spare_keep <= s_axis_tkeep;
            spare_addr <= beat_addr;
        end
    end

    // ------------------------------------------------------------------------
    // Memory write ports
    // ------------------------------------------------------------------------

    assign wt_valid  = head_valid & is_weights;
    assign wt_row    = head_addr[11:3];
    assign wt_beat   = head_addr[2:0];
    assign wt_data   = head_data;

    assign win_valid = head_valid & is_window;
    assign win_addr  = head_addr;
    assign win_data  = head_data;
    assign win_keep  = head_keep;

    assign prm_valid = head_valid & is_params;
    assign prm_addr  = head_addr[7:0];
    assign prm_data  = head_data[47:0];

endmodule
