// ----------------------------------------------------------------------------
// requantizer.v  Requantization, pooled sums and result beats
// ----------------------------------------------------------------------------

module requantizer (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         test_mode,

    input  wire         run_start,
    input  wire [1:0]   cfg_param_slot,
    input  wire [1:0]   cfg_pool_wr_bank,
    input  wire [7:0]   cfg_out_w,
    input  wire [7:0]   cfg_out_h,
    input  wire         cfg_signed_out,
    input  wire [63:0]  sched_mask,

    input  wire         prm_valid,
    input  wire [7:0]   prm_addr,
    input  wire [47:0]  prm_data,
    output wire         prm_ready,
    input  wire         prm_sched_en,
    input  wire [7:0]   prm_sched_addr,
    output wire [47:0]  prm_rd_data,

    input  wire         pool_pre_en,
    input  wire [7:0]   pool_pre_addr,
    output wire [31:0]  pool_rd_data,

    output reg          rq_valid,
    output reg  [63:0]  rq_data,
    output reg          rq_last,
    input  wire         rq_ready,
    output reg          rq_busy,

    input  wire         tile_written,
    output wire         rq_rd_req,
    output wire [8:0]   rq_rd_addr,
    output wire [2:0]   rq_rd_field,
    input  wire         rq_rd_grant,
    input  wire [23:0]  rq_rd_data,
    output wire [5:0]   rq_pixel,
    output wire         rq_pending
);

    // Token fields, one token per walked channel
    localparam VALID   = 11;
    localparam ACTIVE  = 10;
    localparam LAST    = 9;
    localparam POOL_RD = 8;
    localparam POOL_WR = 7;
    localparam FIRST   = 6;

    // ------------------------------------------------------------------------
    // Declarations
    // ------------------------------------------------------------------------

    reg         tile_ready;
    reg         walk_on;
    reg  [5:0]  walk_pixel;
    reg  [5:0]  walk_channel;
    reg  [5:0]  walk_lane;
    reg  [4:0]  tile_x;
    reg  [4:0]  tile_y;
    reg         final_walked;
    reg  [1:0]  beats_out;

    reg  [11:0] token1;
    reg  [11:0] token2;
    reg  [11:0] token3;
    reg  [11:0] token4;
    reg  [11:0] token5;
    reg  [11:0] token6;
    reg  [11:0] token7;

    reg         param_read;
    reg  [7:0]  param_address;
    reg  [15:0] param_scale;
    reg  [4:0]  param_shift;

    reg  signed [23:0] operand_sum;
    reg  [15:0] operand_scale;
    reg  [4:0]  operand_shift;
    reg  signed [31:0] product_low;
    reg  signed [31:0] product_high;
    reg  [30:0] round_term;
    reg  [4:0]  product_shift;
    reg  [40:0] total;
    reg  [4:0]  total_shift;
    reg  [6:0]  result;
    reg         negative;
    reg  [6:0]  negative_value;

    reg  [7:0]  byte_enable;
    wire [63:0] assembly;
    reg         assembly_full;
    reg         assembly_last;

    reg         pool_read;
    reg  [7:0]  pool_read_address;
    reg  [31:0] pool_old;
    reg         pool_write;
    reg  [7:0]  pool_write_address;
    reg  [31:0] pool_write_data;

    wire        channel_active;
    wire        group_room;
    wire        walk_ready;
    wire        issue;
    wire        tile_end;
    wire [4:0]  tile_x_last;
    wire [4:0]  tile_y_last;
    wire [7:0]  map_x;
    wire [7:0]  map_y;
    wire        in_map;
    wire        first_update;
    wire [11:0] token_new;
    wire        pipe_busy;
    wire        beat_taken;
    wire        beat_move;

    wire        param_write;
    wire        param_enable;
    wire [7:0]  param_port_address;
    wire [47:0] param_read_data;

    wire signed [8:0]  scale_low;
    wire signed [8:0]  scale_high;
    wire [30:0] round_value;
    wire [40:0] high_term;
    wire [40:0] low_term;
    wire [39:0] shifted;
    wire [6:0]  saturated;
    wire [39:0] inverted;
    wire [6:0]  negative_saturated;

    wire        walk_enable;
    wire        walk_clk;
    wire [7:1]  token_enable;
    wire [7:1]  token_clk;
    wire        param_address_enable;
    wire        param_address_clk;
    wire        byte_select_enable;
    wire        byte_select_clk;
    wire        pool_address_enable;
    wire        pool_address_clk;
    wire        param_clk;
    wire        operand_clk;
    wire        product_clk;
    wire        total_clk;
    wire        result_clk;
    wire        output_clk;
    wire        pool_old_clk;
    wire        pool_write_clk;

    // ------------------------------------------------------------------------
    // Channel walk
    // ------------------------------------------------------------------------

    // A beat's first channel is issued only while fewer than two beats are
    // outstanding, so the assembly and output registers always have room
    // and nothing after the walk ever stalls.
    assign channel_active = sched_mask[walk_channel];
    assign group_room     = (walk_channel[2:0] != 3'd0) | (beats_out != 2'd2);
    assign walk_ready     = walk_on & group_room;
    assign issue          = walk_ready & (~channel_active | rq_rd_grant);

    assign rq_rd_req   = walk_ready & channel_active;
    assign rq_rd_addr  = {walk_pixel, walk_lane[2:0]};
    assign rq_rd_field = walk_lane[5:3];
    assign rq_pixel    = walk_pixel;
    assign rq_pending  = walk_on | tile_ready;

    assign tile_end     = (walk_pixel == 6'd63) & (walk_channel == 6'd63);
    assign tile_x_last  = cfg_out_w[7:3] - {4'd0, cfg_out_w[2:0] == 3'd0};
    assign tile_y_last  = cfg_out_h[7:3] - {4'd0, cfg_out_h[2:0] == 3'd0};
    assign map_x        = {tile_x, walk_pixel[2:0]};
    assign map_y        = {tile_y, walk_pixel[5:3]};
    assign in_map       = (map_x < cfg_out_w) & (map_y < cfg_out_h);
    assign first_update = (tile_x == 5'd0) & (tile_y == 5'd0) & (walk_pixel == 6'd0);

    assign token_new[VALID]   = issue;
    assign token_new[ACTIVE]  = issue & channel_active;
    assign token_new[LAST]    = tile_end;
    assign token_new[POOL_RD] = issue & in_map & channel_active & ~first_update;
    assign token_new[POOL_WR] = issue & in_map & (channel_active | first_update);
    assign token_new[FIRST]   = first_update;
    assign token_new[5:0]     = walk_channel;

    assign walk_enable = run_start | tile_written | tile_ready | walk_on;

    clock_gate u_walk_gate (
        .clk         (clk),
        .enable      (walk_enable),
        .test_enable (scan_en),
        .gated_clk   (walk_clk)
    );

    always @(posedge walk_clk or negedge rst_n) begin
        if (!rst_n) begin
            tile_ready   <= 1'b0;
            walk_on      <= 1'b0;
            walk_pixel   <= 6'd0;
            walk_channel <= 6'd0;
            walk_lane    <= 6'd0;
            tile_x       <= 5'd0;
            tile_y       <= 5'd0;
            final_walked <= 1'b0;
        end else if (run_start) begin
            tile_ready   <= 1'b0;
            walk_on      <= 1'b0;
            walk_pixel   <= 6'd0;
            walk_channel <= 6'd0;
            walk_lane    <= 6'd0;
            tile_x       <= 5'd0;
            tile_y       <= 5'd0;
            final_walked <= 1'b0;
        end else begin
            if (tile_written) begin
                tile_ready <= 1'b1;
            end else if (~walk_on & tile_ready) begin
                tile_ready <= 1'b0;
            end

            if (~walk_on & tile_ready) begin
                walk_on <= 1'b1;
            end else if (issue & tile_end) begin
                walk_on <= 1'b0;
            end

            if (issue) begin
                walk_channel <= walk_channel + 6'd1;
                if (walk_channel == 6'd63) begin
                    walk_pixel <= walk_pixel + 6'd1;
                    walk_lane  <= 6'd0;
                end else begin
                    walk_lane <= walk_lane + {5'd0, channel_active};
                end
            end

            // Tile position for the pooled update
            if (issue & tile_end) begin
                if ((tile_x == tile_x_last) & (tile_y == tile_y_last)) begin
                    final_walked <= 1'b1;
                end else if (tile_x == tile_x_last) begin
                    tile_x <= 5'd0;
                    tile_y <= tile_y + 5'd1;
                end else begin
                    tile_x <= tile_x + 5'd1;
                end
            end
        end
    end

    // Busy from RUN acceptance until the last tile's last beat and pooled
    // write are done
    assign pipe_busy  = token1[VALID] | token2[VALID] | token3[VALID] | token4[VALID] | token5[VALID] | token6[VALID] | token7[VALID] | pool_write;
    assign beat_taken = rq_valid & rq_ready;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rq_busy   <= 1'b0;
            beats_out <= 2'd0;
        end else begin
            if (run_start) begin
                rq_busy <= 1'b1;
            end else if (final_walked & ~walk_on & ~pipe_busy & (beats_out == 2'd0)) begin
                rq_busy <= 1'b0;
            end

            if ((issue & (walk_channel[2:0] == 3'd0)) & ~beat_taken) begin
                beats_out <= beats_out + 2'd1;
            end else if (~(issue & (walk_channel[2:0] == 3'd0)) & beat_taken) begin
                beats_out <= beats_out - 2'd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Token pipeline
    // ------------------------------------------------------------------------

    // A stage is clocked only to take a valid token or to drop its own. The
    // fields of an empty stage may then be stale, which is harmless because
    // every use of a field is qualified by VALID, ACTIVE or a pool bit.
    assign token_enable[1] = issue | token1[VALID];
    assign token_enable[2] = token1[VALID] | token2[VALID];
    assign token_enable[3] = token2[VALID] | token3[VALID];
    assign token_enable[4] = token3[VALID] | token4[VALID];
    assign token_enable[5] = token4[VALID] | token5[VALID];
    assign token_enable[6] = token5[VALID] | token6[VALID];
    assign token_enable[7] = token6[VALID] | token7[VALID];

    genvar stage;
    generate
        for (stage = 1; stage <= 7; stage = stage + 1) begin : g_token_gate
            clock_gate u_token_gate (
                .clk         (clk),
                .enable      (token_enable[stage]),
                .test_enable (scan_en),
                .gated_clk   (token_clk[stage])
            );
        end
    endgenerate

    always @(posedge token_clk[1] or negedge rst_n) begin
        if (!rst_n) begin
            token1 <= 12'd0;
        end else begin
            token1 <= token_new;
        end
    end

    always @(posedge token_clk[2] or negedge rst_n) begin
        if (!rst_n) begin
            token2 <= 12'd0;
        end else begin
            token2 <= token1;
        end
    end

    always @(posedge token_clk[3] or negedge rst_n) begin
        if (!rst_n) begin
            token3 <= 12'd0;
        end else begin
            token3 <= token2;
        end
    end

    always @(posedge token_clk[4] or negedge rst_n) begin
        if (!rst_n) begin
            token4 <= 12'd0;
        end else begin
            token4 <= token3;
        end
    end

    always @(posedge token_clk[5] or negedge rst_n) begin
        if (!rst_n) begin
            token5 <= 12'd0;
        end else begin
            token5 <= token4;
        end
    end

    always @(posedge token_clk[6] or negedge rst_n) begin
        if (!rst_n) begin
            token6 <= 12'd0;
        end else begin
            token6 <= token5;
        end
    end

    always @(posedge token_clk[7] or negedge rst_n) begin
        if (!rst_n) begin
            token7 <= 12'd0;
        end else begin
            token7 <= token6;
        end
    end

    // ------------------------------------------------------------------------
    // Parameter memory
    // ------------------------------------------------------------------------

    // Parameter writes only land while no command runs, and chan_sched reads
    // only during PLAN, so the three users never meet.
    assign prm_ready          = ~rq_busy & ~prm_sched_en;
    assign param_write        = prm_valid & prm_ready;
    assign param_enable       = param_read | prm_sched_en | param_write;
    assign param_port_address = param_read ? param_address : (prm_sched_en ? prm_sched_addr : prm_addr);
    assign prm_rd_data        = param_read_data;

    assign param_address_enable = token_new[ACTIVE] | param_read;

    clock_gate u_param_address_gate (
        .clk         (clk),
        .enable      (param_address_enable),
        .test_enable (scan_en),
        .gated_clk   (param_address_clk)
    );

    always @(posedge param_address_clk or negedge rst_n) begin
        if (!rst_n) begin
            param_read    <= 1'b0;
            param_address <= 8'd0;
        end else begin
            param_read <= token_new[ACTIVE];
            if (token_new[ACTIVE]) begin
                param_address <= {cfg_param_slot, walk_channel};
            end
        end
    end

    sram_256x48 u_param_sram (
        .clk        (clk),
        .test_mode  (test_mode),
        .enable     (param_enable),
        .write      (param_write),
        .address    (param_port_address),
        .write_data (prm_data),
        .bit_mask   ({48{1'b1}}),
        .read_data  (param_read_data)
    );

    clock_gate u_param_gate (
        .clk         (clk),
        .enable      (token2[ACTIVE]),
        .test_enable (scan_en),
        .gated_clk   (param_clk)
    );

    always @(posedge param_clk or negedge rst_n) begin
        if (!rst_n) begin
            param_scale <= 16'd0;
            param_shift <= 5'd0;
        end else begin
            param_scale <= param_read_data[15:0];
            param_shift <= param_read_data[20:16];
        end
    end

    // ------------------------------------------------------------------------
    // Requantization arithmetic
    // ------------------------------------------------------------------------

    // Operands
    clock_gate u_operand_gate (
        .clk         (clk),
        .enable      (token3[ACTIVE]),
        .test_enable (scan_en),
        .gated_clk   (operand_clk)
    );

    always @(posedge operand_clk or negedge rst_n) begin
        if (!rst_n) begin
            operand_sum   <= 24'sd0;
            operand_scale <= 16'd0;
            operand_shift <= 5'd0;
        end else begin
            operand_sum   <= rq_rd_data;
            operand_scale <= param_scale;
            operand_shift <= param_shift;
        end
    end

    // Two 24 x 8 products and the rounding term
    assign scale_low   = {1'b0, operand_scale[7:0]};
    assign scale_high  = {1'b0, operand_scale[15:8]};
    assign round_value = {30'd0, |operand_shift} << (operand_shift - 5'd1);

    clock_gate u_product_gate (
        .clk         (clk),
        .enable      (token4[ACTIVE]),
        .test_enable (scan_en),
        .gated_clk   (product_clk)
    );

    always @(posedge product_clk or negedge rst_n) begin
        if (!rst_n) begin
            product_low   <= 32'sd0;
            product_high  <= 32'sd0;
            round_term    <= 31'd0;
            product_shift <= 5'd0;
        end else begin
            product_low   <= operand_sum * scale_low;
            product_high  <= operand_sum * scale_high;
            round_term    <= round_value;
            product_shift <= operand_shift;
        end
    end

    // 41-bit sum
    assign high_term = {product_high[31], product_high, 8'd0};
    assign low_term  = {{9{product_low[31]}}, product_low};

    clock_gate u_total_gate (
        .clk         (clk),
        .enable      (token5[ACTIVE]),
        .test_enable (scan_en),
        .gated_clk   (total_clk)
    );

    always @(posedge total_clk or negedge rst_n) begin
        if (!rst_n) begin
            total       <= 41'd0;
            total_shift <= 5'd0;
        end else begin
            total       <= high_term + low_term + {10'd0, round_term};
            total_shift <= product_shift;
        end
    end

    // Shift, ReLU and saturation
    assign shifted   = total[39:0] >> total_shift;
    assign saturated = (|shifted[39:7]) ? 7'd127 : shifted[6:0];

    clock_gate u_result_gate (
        .clk         (clk),
        .enable      (token6[VALID]),
        .test_enable (scan_en),
        .gated_clk   (result_clk)
    );

    always @(posedge result_clk or negedge rst_n) begin
        if (!rst_n) begin
            result <= 7'd0;
        end else if (token6[ACTIVE] & ~total[40]) begin
            result <= saturated;
        end else begin
            result <= 7'd0;
        end
    end

    // Signed results below zero
    // The sum's complement, shifted right, is the complement of the
    // arithmetic shift of the sum. It saturates at -128, whose low seven
    // bits are zero, so that the byte is the OR of both result registers.
    assign inverted           = (~total[39:0]) >> total_shift;
    assign negative_saturated = (|inverted[39:7]) ? 7'd0 : ~inverted[6:0];

    always @(posedge result_clk or negedge rst_n) begin
        if (!rst_n) begin
            negative       <= 1'b0;
            negative_value <= 7'd0;
        end else if (token6[ACTIVE] & total[40] & cfg_signed_out) begin
            negative       <= 1'b1;
            negative_value <= negative_saturated;
        end else begin
            negative       <= 1'b0;
            negative_value <= 7'd0;
        end
    end

    // ------------------------------------------------------------------------
    // Result beats
    // ------------------------------------------------------------------------

    assign byte_select_enable = token6[VALID] | (|byte_enable);

    clock_gate u_byte_select_gate (
        .clk         (clk),
        .enable      (byte_select_enable),
        .test_enable (scan_en),
        .gated_clk   (byte_select_clk)
    );

    always @(posedge byte_select_clk or negedge rst_n) begin
        if (!rst_n) begin
            byte_enable <= 8'd0;
        end else begin
            byte_enable[0] <= token6[VALID] & (token6[2:0] == 3'd0);
            byte_enable[1] <= token6[VALID] & (token6[2:0] == 3'd1);
            byte_enable[2] <= token6[VALID] & (token6[2:0] == 3'd2);
            byte_enable[3] <= token6[VALID] & (token6[2:0] == 3'd3);
            byte_enable[4] <= token6[VALID] & (token6[2:0] == 3'd4);
            byte_enable[5] <= token6[VALID] & (token6[2:0] == 3'd5);
            byte_enable[6] <= token6[VALID] & (token6[2:0] == 3'd6);
            byte_enable[7] <= token6[VALID] & (token6[2:0] == 3'd7);
        end
    end

    genvar b;
    generate
        for (b = 0; b < 8; b = b + 1) begin : g_byte
            wire       byte_clk;
            reg  [7:0] value;

            clock_gate u_byte_gate (
                .clk         (clk),
                .enable      (byte_enable[b]),
                .test_enable (scan_en),
                .gated_clk   (byte_clk)
            );

            always @(posedge byte_clk or negedge rst_n) begin
                if (!rst_n) begin
                    value <= 8'd0;
                end else begin
                    value <= {negative, result | negative_value};
                end
            end

            assign assembly[8*b+7:8*b] = value;
        end
    endgenerate

    assign beat_move = assembly_full & (~rq_valid | rq_ready);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            assembly_full <= 1'b0;
            assembly_last <= 1'b0;
            rq_valid      <= 1'b0;
            rq_last       <= 1'b0;
        end else begin
            if (byte_enable[7]) begin
                assembly_full <= 1'b1;
                assembly_last <= token7[LAST];
            end else if (beat_move) begin
                assembly_full <= 1'b0;
            end

            if (beat_move) begin
                rq_valid <= 1'b1;
                rq_last  <= assembly_last;
            end else if (rq_ready) begin
                rq_valid <= 1'b0;
            end
        end
    end

    clock_gate u_output_gate (
        .clk         (clk),
        .enable      (beat_move),
        .test_enable (scan_en),
        .gated_clk   (output_clk)
    );

    always @(posedge output_clk or negedge rst_n) begin
        if (!rst_n) begin
            rq_data <= 64'd0;
        end else begin
            rq_data <= assembly;
        end
    end

    // ------------------------------------------------------------------------
    // Pooled sums
    // ------------------------------------------------------------------------

    // A channel is read at E(x+5) and written at E(x+8) for an issue at
    // E(x). Its next update is issued 64 channels later, so no bypass.
    assign pool_address_enable = token4[POOL_RD] | pool_read | token7[POOL_WR] | pool_write;

    clock_gate u_pool_address_gate (
        .clk         (clk),
        .enable      (pool_address_enable),
        .test_enable (scan_en),
        .gated_clk   (pool_address_clk)
    );

    always @(posedge pool_address_clk or negedge rst_n) begin
        if (!rst_n) begin
            pool_read          <= 1'b0;
            pool_read_address  <= 8'd0;
            pool_write         <= 1'b0;
            pool_write_address <= 8'd0;
        end else begin
            pool_read  <= token4[POOL_RD];
            pool_write <= token7[POOL_WR];
            if (token4[POOL_RD]) begin
                pool_read_address <= {cfg_pool_wr_bank, token4[5:0]};
            end
            if (token7[POOL_WR]) begin
                pool_write_address <= {cfg_pool_wr_bank, token7[5:0]};
            end
        end
    end

    clock_gate u_pool_old_gate (
        .clk         (clk),
        .enable      (token6[POOL_RD]),
        .test_enable (scan_en),
        .gated_clk   (pool_old_clk)
    );

    always @(posedge pool_old_clk or negedge rst_n) begin
        if (!rst_n) begin
            pool_old <= 32'd0;
        end else begin
            pool_old <= pool_rd_data;
        end
    end

    clock_gate u_pool_write_gate (
        .clk         (clk),
        .enable      (token7[POOL_WR]),
        .test_enable (scan_en),
        .gated_clk   (pool_write_clk)
    );

    always @(posedge pool_write_clk or negedge rst_n) begin
        if (!rst_n) begin
            pool_write_data <= 32'd0;
        end else if (token7[FIRST]) begin
            pool_write_data <= {25'd0, result};
        end else begin
            pool_write_data <= pool_old + {25'd0, result};
        end
    end

    sram_dp_256x32 u_pool_sram (
        .clk           (clk),
        .test_mode     (test_mode),
        .read_enable   (pool_read | pool_pre_en),
        .read_address  (pool_read ? pool_read_address : pool_pre_addr),
        .read_data     (pool_rd_data),
        .write_enable  (pool_write),
        .write_address (pool_write_address),
        .write_data    (pool_write_data)
    );

endmodule
