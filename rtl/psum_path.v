// ----------------------------------------------------------------------------
// psum_path.v  Partial-sum memory and shadow-chain traffic
// ----------------------------------------------------------------------------

module psum_path (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         test_mode,

    input  wire         run_start,
    input  wire         tap_valid,
    input  wire         tap_first,
    input  wire         tap_drain,
    input  wire [5:0]   tap_pixel,
    input  wire         tap_base,
    input  wire         tap_last_pass,
    input  wire [63:0]  tap_cont,
    output wire         hold_first,

    input  wire         thr_mode,
    input  wire [23:0]  thr_value,

    input  wire [191:0] tile_psum_out,
    output wire [191:0] tile_psum_in,
    output wire [3:0]   tile_psum_shift,

    input  wire         rq_busy,
    input  wire         rq_rd_req,
    input  wire [8:0]   rq_rd_addr,
    input  wire [2:0]   rq_rd_field,
    output wire         rq_rd_grant,
    output wire [23:0]  rq_rd_data,
    input  wire [5:0]   rq_pixel,
    input  wire         rq_pending,
    output reg          tile_written
);

    // ------------------------------------------------------------------------
    // Declarations
    // ------------------------------------------------------------------------

    reg         hold_pending;
    reg  [4:0]  swap_delay;
    reg  [4:0]  pixel_delay;

    reg  [5:0]  slot0_pixel;
    reg         slot0_last;
    reg  [63:0] slot0_cont;
    reg  [5:0]  slot1_pixel;
    reg         slot1_last;
    reg  [63:0] slot1_cont;
    reg         run_select;
    reg         run_valid;
    reg         out_select;
    reg         out_valid;
    reg  [5:0]  next_pixel;
    reg         next_base;
    reg  [3:0]  tile_used;

    reg         window_pending;
    reg         window_active;
    reg  [4:0]  window_step;
    reg         window_in;
    reg         window_out;

    reg         port_enable;
    reg         port_write;
    reg  [8:0]  port_address;
    reg  [7:0]  port_mask;
    reg         port_from_rq;
    reg  [2:0]  port_field;
    reg  [7:0]  field_load;
    reg  [2:0]  rq_field_delay1;
    reg  [2:0]  rq_field_delay2;
    reg  [3:0]  shift_pulse;
    reg  [3:0]  capture_enable;

    wire        pixel_on_bus;
    wire        swap_on_bus;
    wire        traffic_enable;
    wire        port_clock_enable;
    wire        traffic_clk;
    wire        port_clk;
    wire        capture_pixel;
    wire        slot0_clk;
    wire        slot1_clk;

    wire [5:0]  out_pixel;
    wire        out_last;
    wire [63:0] out_cont;
    wire        in_work;
    wire        out_work;
    wire        interlock_clear;
    wire        window_start;
    wire        window_empty;
    wire        window_read;
    wire        window_shift;
    wire        window_capture;
    wire        window_write;
    wire [2:0]  read_index;
    wire [2:0]  late_index;
    wire [7:0]  step_mask;
    wire [3:0]  step_tiles;
    wire        port_free;

    wire [191:0] macro_read;
    wire [191:0] macro_write;
    wire [191:0] macro_mask;
    wire [191:0] write_field;
    wire [3:0]   write_clk;

    // ------------------------------------------------------------------------
    // Swaps seen on the tap bus
    // ------------------------------------------------------------------------

    assign pixel_on_bus = tap_valid & tap_first & ~tap_drain;
    assign swap_on_bus  = pixel_on_bus | tap_drain;

    // The bus term covers the cycle after an issue, before hold_pending is
    // set, so two swaps are never issued back to back.
    assign hold_first = hold_pending | swap_on_bus;

    // Registers of the swap and window traffic are clocked from a swap on
    // the bus until the window after it has finished.
    assign traffic_enable = run_start | swap_on_bus | (|swap_delay) | window_pending | window_active | tile_written
                          | (|shift_pulse) | (|capture_enable);

    clock_gate u_traffic_gate (
        .clk         (clk),
        .enable      (traffic_enable),
        .test_enable (scan_en),
        .gated_clk   (traffic_clk)
    );

    // Swap edge E(i+6) for an issue at E(i)
    always @(posedge traffic_clk or negedge rst_n) begin
        if (!rst_n) begin
            swap_delay  <= 5'd0;
            pixel_delay <= 5'd0;
        end else begin
            swap_delay  <= {swap_delay[3:0], rq_busy & swap_on_bus};
            pixel_delay <= {pixel_delay[3:0], rq_busy & pixel_on_bus};
        end
    end

    // ------------------------------------------------------------------------
    // Pixel descriptors
    // ------------------------------------------------------------------------

    // A new pixel goes into the slot that the running pixel does not hold.
    // The other slot is free by then, because hold_first stays high until
    // the last write of the previous window has taken its mask.
    assign capture_pixel = rq_busy & pixel_on_bus;

    clock_gate u_slot0_gate (
        .clk         (clk),
        .enable      (capture_pixel & run_select),
        .test_enable (scan_en),
        .gated_clk   (slot0_clk)
    );

    clock_gate u_slot1_gate (
        .clk         (clk),
        .enable      (capture_pixel & ~run_select),
        .test_enable (scan_en),
        .gated_clk   (slot1_clk)
    );

    always @(posedge slot0_clk or negedge rst_n) begin
        if (!rst_n) begin
            slot0_pixel <= 6'd0;
            slot0_last  <= 1'b0;
            slot0_cont  <= 64'd0;
        end else begin
            slot0_pixel <= tap_pixel;
            slot0_last  <= tap_last_pass;
            slot0_cont  <= tap_cont;
        end
    end

    always @(posedge slot1_clk or negedge rst_n) begin
        if (!rst_n) begin
            slot1_pixel <= 6'd0;
            slot1_last  <= 1'b0;
            slot1_cont  <= 64'd0;
        end else begin
            slot1_pixel <= tap_pixel;
            slot1_last  <= tap_last_pass;
            slot1_cont  <= tap_cont;
        end
    end

    assign out_pixel = out_select ? slot1_pixel : slot0_pixel;
    assign out_last  = out_select ? slot1_last : slot0_last;
    assign out_cont  = out_select ? slot1_cont : slot0_cont;

    // Successor pixel, running pixel and outgoing pixel
    always @(posedge traffic_clk or negedge rst_n) begin
        if (!rst_n) begin
            next_pixel <= 6'd0;
            next_base  <= 1'b1;
            tile_used  <= 4'd0;
            run_select <= 1'b0;
            run_valid  <= 1'b0;
            out_select <= 1'b0;
            out_valid  <= 1'b0;
        end else if (run_start) begin
            next_pixel <= 6'd0;
            next_base  <= 1'b1;
            run_valid  <= 1'b0;
            out_valid  <= 1'b0;
        end else begin
            if (capture_pixel) begin
                next_pixel <= tap_pixel + 6'd1;
                next_base  <= (tap_pixel == 6'd63) ? tap_last_pass : tap_base;
            end

            // A base-pass continue word is the schedule
            if (capture_pixel & tap_base) begin
                tile_used[0] <= |tap_cont[15:0];
                tile_used[1] <= |tap_cont[31:16];
                tile_used[2] <= |tap_cont[47:32];
                tile_used[3] <= |tap_cont[63:48];
            end

            if (swap_delay[4]) begin
                out_select <= run_select;
                out_valid  <= run_valid;
                run_valid  <= pixel_delay[4];
                if (pixel_delay[4]) begin
                    run_select <= ~run_select;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Shift window
    // ------------------------------------------------------------------------

    // A window runs 18 steps after each swap. Even steps 0..14 read the next
    // pixel's rows, odd steps 1..15 shift, even steps 2..16 capture psum_out
    // and odd steps 3..17 write the outgoing pixel's rows.
    assign in_work         = ~next_base;
    assign out_work        = out_valid;
    assign interlock_clear = ~rq_pending | (rq_pixel > out_pixel);
    assign window_start    = window_pending & (in_work | out_work) & (~out_work | interlock_clear);
    assign window_empty    = window_pending & ~in_work & ~out_work;

    assign read_index = window_start ? 3'd0 : window_step[3:1];
    assign late_index = window_step[3:1] - 3'd1;

    assign window_read    = (window_start & in_work) | (window_active & window_in & ~window_step[0] & (window_step <= 5'd14));
    assign window_shift   = window_active & window_step[0] & (window_step <= 5'd15);
    assign window_capture = window_active & window_out & ~window_step[0] & (window_step >= 5'd2);
    assign window_write   = window_active & window_out & window_step[0] & (window_step >= 5'd3) & (|step_mask);

    // Field f of row 8p+j belongs to lane 8f+j
    genvar f;
    generate
        for (f = 0; f < 8; f = f + 1) begin : g_mask
            assign step_mask[f] = out_cont[8*f+late_index];
        end
    endgenerate

    assign step_tiles[0] = step_mask[0] | step_mask[1];
    assign step_tiles[1] = step_mask[2] | step_mask[3];
    assign step_tiles[2] = step_mask[4] | step_mask[5];
    assign step_tiles[3] = step_mask[6] | step_mask[7];

    always @(posedge traffic_clk or negedge rst_n) begin
        if (!rst_n) begin
            window_pending <= 1'b0;
            window_active  <= 1'b0;
            window_step    <= 5'd0;
            window_in      <= 1'b0;
            window_out     <= 1'b0;
            hold_pending   <= 1'b0;
            tile_written   <= 1'b0;
        end else if (run_start) begin
            window_pending <= 1'b0;
            window_active  <= 1'b0;
            window_step    <= 5'd0;
            hold_pending   <= 1'b0;
            tile_written   <= 1'b0;
        end else begin
            tile_written <= 1'b0;

            if (swap_delay[4]) begin
                window_pending <= 1'b1;
            end else if (window_start | window_empty) begin
                window_pending <= 1'b0;
            end

            if (window_start) begin
                window_active <= 1'b1;
                window_step   <= 5'd1;
                window_in     <= in_work;
                window_out    <= out_work;
            end else if (window_active) begin
                window_step <= window_step + 5'd1;
                if (window_step == 5'd17) begin
                    window_active <= 1'b0;
                end
            end

            if (window_active & (window_step == 5'd17) & window_out & out_last & (out_pixel == 6'd63)) begin
                tile_written <= 1'b1;
            end

            // Released at step 16, so the next pixel's capture, which reuses
            // the outgoing slot, lands after step 17 has read its mask
            if (rq_busy & swap_on_bus) begin
                hold_pending <= 1'b1;
            end else if (window_empty | (window_active & (window_step == 5'd16))) begin
                hold_pending <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Memory port
    // ------------------------------------------------------------------------

    assign port_free   = ~window_read & ~window_write;
    assign rq_rd_grant = rq_rd_req & port_free;

    // Each access keeps the port registers clocked for two more cycles,
    // until its field select has reached rq_field_delay2
    assign port_clock_enable = window_read | window_write | rq_rd_grant | port_enable | (|field_load);

    clock_gate u_port_gate (
        .clk         (clk),
        .enable      (port_clock_enable),
        .test_enable (scan_en),
        .gated_clk   (port_clk)
    );

    always @(posedge port_clk or negedge rst_n) begin
        if (!rst_n) begin
            port_enable  <= 1'b0;
            port_write   <= 1'b0;
            port_address <= 9'd0;
            port_mask    <= 8'd0;
            port_from_rq <= 1'b0;
            port_field   <= 3'd0;
        end else begin
            port_enable  <= window_read | window_write | rq_rd_grant;
            port_write   <= window_write;
            port_from_rq <= rq_rd_grant;
            if (window_write) begin
                port_address <= {out_pixel, late_index};
                port_mask    <= step_mask;
            end else if (window_read) begin
                port_address <= {next_pixel, read_index};
            end else if (rq_rd_grant) begin
                port_address <= rq_rd_addr;
                port_field   <= rq_rd_field;
            end
        end
    end

    // Fields loaded by each read, and the field that the requantizer takes
    always @(posedge port_clk or negedge rst_n) begin
        if (!rst_n) begin
            field_load      <= 8'd0;
            rq_field_delay1 <= 3'd0;
            rq_field_delay2 <= 3'd0;
        end else begin
            field_load[0]   <= port_enable & ~port_write & (port_from_rq ? (port_field == 3'd0) : tile_used[0]);
            field_load[1]   <= port_enable & ~port_write & (port_from_rq ? (port_field == 3'd1) : tile_used[0]);
            field_load[2]   <= port_enable & ~port_write & (port_from_rq ? (port_field == 3'd2) : tile_used[1]);
            field_load[3]   <= port_enable & ~port_write & (port_from_rq ? (port_field == 3'd3) : tile_used[1]);
            field_load[4]   <= port_enable & ~port_write & (port_from_rq ? (port_field == 3'd4) : tile_used[2]);
            field_load[5]   <= port_enable & ~port_write & (port_from_rq ? (port_field == 3'd5) : tile_used[2]);
            field_load[6]   <= port_enable & ~port_write & (port_from_rq ? (port_field == 3'd6) : tile_used[3]);
            field_load[7]   <= port_enable & ~port_write & (port_from_rq ? (port_field == 3'd7) : tile_used[3]);
            rq_field_delay1 <= port_field;
            rq_field_delay2 <= rq_field_delay1;
        end
    end

    assign rq_rd_data = tile_psum_in[24*rq_field_delay2 +: 24];

    // ------------------------------------------------------------------------
    // Tile chain pins
    // ------------------------------------------------------------------------

    always @(posedge traffic_clk or negedge rst_n) begin
        if (!rst_n) begin
            shift_pulse    <= 4'd0;
            capture_enable <= 4'd0;
        end else begin
            shift_pulse    <= {4{window_shift}} & tile_used;
            capture_enable <= {4{window_capture}} & step_tiles;
        end
    end

    assign tile_psum_shift = shift_pulse;

    // Field f is chain f%2 of tile f/2. Even fields also take the threshold
    // chain, whose load has to reach the pin one cycle after thr_value, so
    // thr_mode opens their gates directly.
    generate
        for (f = 0; f < 8; f = f + 1) begin : g_field
            wire        load_clk;
            wire        threshold_field;
            wire [23:0] read_field;
            reg  [23:0] value;

            assign threshold_field = (f % 2 == 0) & thr_mode;
            assign read_field      = {macro_read[128+8*f+7:128+8*f], macro_read[64+8*f+7:64+8*f], macro_read[8*f+7:8*f]};

            clock_gate u_load_gate (
                .clk         (clk),
                .enable      (field_load[f] | threshold_field),
                .test_enable (scan_en),
                .gated_clk   (load_clk)
            );

            always @(posedge load_clk or negedge rst_n) begin
                if (!rst_n) begin
                    value <= 24'd0;
                end else begin
                    value <= threshold_field ? thr_value : read_field;
                end
            end

            assign tile_psum_in[24*f+23:24*f] = value;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Write data capture
    // ------------------------------------------------------------------------

    genvar t;
    generate
        for (t = 0; t < 4; t = t + 1) begin : g_capture
            reg [47:0] value;

            clock_gate u_capture_gate (
                .clk         (clk),
                .enable      (capture_enable[t]),
                .test_enable (scan_en),
                .gated_clk   (write_clk[t])
            );

            always @(posedge write_clk[t] or negedge rst_n) begin
                if (!rst_n) begin
                    value <= 48'd0;
                end else begin
                    value <= tile_psum_out[48*t+47:48*t];
                end
            end

            assign write_field[48*t+47:48*t] = value;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Partial-sum macros
    // ------------------------------------------------------------------------

    // Macro m holds byte m of every field
    genvar m;
    generate
        for (m = 0; m < 3; m = m + 1) begin : g_macro
            genvar byte_index;
            for (byte_index = 0; byte_index < 8; byte_index = byte_index + 1) begin : g_byte
                assign macro_write[64*m+8*byte_index+7:64*m+8*byte_index] = write_field[24*byte_index+8*m+7:24*byte_index+8*m];
                assign macro_mask[64*m+8*byte_index+7:64*m+8*byte_index]  = {8{port_mask[byte_index]}};
            end

            sram_512x64 u_sram (
                .clk        (clk),
                .test_mode  (test_mode),
                .enable     (port_enable),
                .write      (port_write),
                .address    (port_address),
                .write_data (macro_write[64*m+63:64*m]),
                .bit_mask   (macro_mask[64*m+63:64*m]),
                .read_data  (macro_read[64*m+63:64*m])
            );
        end
    endgenerate

endmodule
