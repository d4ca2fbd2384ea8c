// ----------------------------------------------------------------------------
// conv_top.v  Convolution engine top level
// ----------------------------------------------------------------------------
module conv_top (
    input  wire        clk,
    input  wire        axil_clk,
    input  wire        rst_n,
    input  wire        axil_rst_n,
    input  wire        scan_en,
    input  wire        test_mode,
    input  wire [7:0]  scan_in,
    output wire [7:0]  scan_out,

    input  wire [63:0] s_axis_tdata,
    input  wire [7:0]  s_axis_tkeep,
    input  wire        s_axis_tlast,
    input  wire        s_axis_tvalid,
    output wire        s_axis_tready,

    output wire [63:0] m_axis_tdata,
    output wire [7:0]  m_axis_tkeep,
    output wire        m_axis_tlast,
    output wire        m_axis_tvalid,
    input  wire        m_axis_tready,

    input  wire [11:0] s_axil_awaddr,
    input  wire        s_axil_awvalid,
    output wire        s_axil_awready,
    input  wire [31:0] s_axil_wdata,
    input  wire [3:0]  s_axil_wstrb,
    input  wire        s_axil_wvalid,
    output wire        s_axil_wready,
    output wire [1:0]  s_axil_bresp,
    output wire        s_axil_bvalid,
    input  wire        s_axil_bready,
    input  wire [11:0] s_axil_araddr,
    input  wire        s_axil_arvalid,
    output wire        s_axil_arready,
    output wire [31:0] s_axil_rdata,
    output wire [1:0]  s_axil_rresp,
    output wire        s_axil_rvalid,
    input  wire        s_axil_rready,

    output wire        irq
);

    // Resets
    wire         core_rst_n;
    wire         core_sync_rst_n;
    wire         axil_reset_n;
    wire         axil_sync_rst_n;

    // Commands and configuration
    wire         cmd_plan;
    wire         cmd_run;
    wire         cmd_done;
    wire         cmd_starting;
    wire         cfg_k3;
    wire [6:0]   cfg_cin;
    wire [6:0]   cfg_cout;
    wire [5:0]   cfg_group;
    wire         cfg_gate_en;
    wire [23:0]  cfg_gate_thr;
    wire [1:0]   cfg_param_slot;
    wire [1:0]   cfg_pool_rd_bank;
    wire [1:0]   cfg_pool_wr_bank;
    wire [4:0]   cfg_pool_shift;
    wire [7:0]   cfg_out_w;
    wire [7:0]   cfg_out_h;
    wire         cfg_signed_out;

    // Stream input
    wire         wt_valid;
    wire [8:0]   wt_row;
    wire [2:0]   wt_beat;
    wire [63:0]  wt_data;
    wire         wt_identity;
    wire         wt_ready;
    wire         wt_packet_end;
    wire         weights_allowed;
    wire         win_valid;
    wire [11:0]  win_addr;
    wire [2:0]   unused_win_offset;
    wire [63:0]  win_data;
    wire [7:0]   win_keep;
    wire         win_ready;
    wire         win_start;
    wire         win_wide;
    wire         win_end;
    wire         window_allowed_narrow;
    wire         window_allowed_wide;
    wire         window_base;
    wire         prm_valid;
    wire [7:0]   prm_addr;
    wire [47:0]  prm_data;
    wire         prm_ready;
    wire         params_allowed;
    wire         packet_hold;
    wire         packet_error;

    // Result stream
    wire         rq_valid;
    wire [63:0]  rq_data;
    wire         rq_last;
    wire         rq_ready;
    wire         rq_busy;
    wire         out_empty;

    // Sequencer
    wire         run_start;
    wire         tap_valid;
    wire         tap_first;
    wire         tap_last;
    wire         tap_drain;
    wire [5:0]   tap_pixel;
    wire         tap_base;
    wire         tap_last_pass;
    wire [63:0]  tap_cont;
    wire [8:0]   tap_row;
    wire [63:0]  en_lane;
    wire         hold_first;
    wire         fetch_valid;
    wire [9:0]   fetch_word;
    wire         issue_valid;
    wire         issue_first;
    wire         issue_last;
    wire [1:0]   issue_mode;
    wire [2:0]   issue_select;
    wire [3:0]   issue_tiles;
    wire [3:0]   issue_sched;

    // Channel scheduler
    wire         plan_start;
    wire         plan_done;
    wire         thr_done;
    wire         prepass_last;
    wire         cont_fetch;
    wire [5:0]   cont_fetch_pixel;
    wire [63:0]  cont_word;
    wire         cont_ready;
    wire [63:0]  sched_mask;
    wire [6:0]   sched_n_active;
    wire [63:0]  sched_therm;
    wire [47:0]  sched_prefix;
    wire [23:0]  thr_value;
    wire         thr_mode;
    wire         prm_sched_en;
    wire [7:0]   prm_sched_addr;
    wire [47:0]  prm_rd_data;
    wire [23:0]  unused_prm_fields;

    // Pooled sums for the pre-pass
    wire         pool_done;
    wire         pool_pre_en;
    wire [7:0]   pool_pre_addr;
    wire [31:0]  pool_rd_data;

    // Partial-sum reads of the requantizer
    wire         rq_rd_req;
    wire [8:0]   rq_rd_addr;
    wire [2:0]   rq_rd_field;
    wire         rq_rd_grant;
    wire [23:0]  rq_rd_data;
    wire [5:0]   rq_pixel;
    wire         rq_pending;
    wire         tile_written;

    // Tile pins, all tiles side by side
    wire [511:0] w_data;
    wire [31:0]  act_data;
    wire [3:0]   ctl_first;
    wire [3:0]   ctl_last;
    wire [7:0]   ctl_mode;
    wire [3:0]   ctl_thr_load;
    wire [191:0] tile_psum_in;
    wire [191:0] tile_psum_out;
    wire [3:0]   tile_psum_shift;
    wire [63:0]  cmp_below;
    wire [7:0]   unused_tile_scan_out;
    wire [3:0]   tile_clk;

    // Scan is stitched after synthesis
    assign scan_out = 8'd0;

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    reset_sync u_core_reset (
        .clk        (clk),
        .rst_n_in   (rst_n),
        .test_mode  (test_mode),
        .sync_rst_n (core_sync_rst_n),
        .rst_n_out  (core_rst_n)
    );

    reset_sync u_axil_reset (
        .clk        (axil_clk),
        .rst_n_in   (axil_rst_n),
        .test_mode  (test_mode),
        .sync_rst_n (axil_sync_rst_n),
        .rst_n_out  (axil_reset_n)
    );

    // ------------------------------------------------------------------------
    // Host interfaces
    // ------------------------------------------------------------------------

    axil_regs u_axil_regs (
        .axil_clk         (axil_clk),
        .axil_rst_n       (axil_reset_n),
        .axil_sync_rst_n  (axil_sync_rst_n),
        .clk              (clk),
        .rst_n            (core_rst_n),
        .sync_rst_n       (core_sync_rst_n),
        .scan_en          (scan_en),
        .s_axil_awaddr    (s_axil_awaddr),
        .s_axil_awvalid   (s_axil_awvalid),
        .s_axil_awready   (s_axil_awready),
        .s_axil_wdata     (s_axil_wdata),
        .s_axil_wstrb     (s_axil_wstrb),
        .s_axil_wvalid    (s_axil_wvalid),
        .s_axil_wready    (s_axil_wready),
        .s_axil_bresp     (s_axil_bresp),
        .s_axil_bvalid    (s_axil_bvalid),
        .s_axil_bready    (s_axil_bready),
        .s_axil_araddr    (s_axil_araddr),
        .s_axil_arvalid   (s_axil_arvalid),
        .s_axil_arready   (s_axil_arready),
        .s_axil_rdata     (s_axil_rdata),
        .s_axil_rresp     (s_axil_rresp),
        .s_axil_rvalid    (s_axil_rvalid),
        .s_axil_rready    (s_axil_rready),
        .cmd_plan         (cmd_plan),
        .cmd_run          (cmd_run),
        .cmd_done         (cmd_done),
        .cmd_starting     (cmd_starting),
        .packet_hold      (packet_hold),
        .packet_error     (packet_error),
        .sched_n_active   (sched_n_active),
        .sched_mask       (sched_mask),
        .cfg_k3           (cfg_k3),
        .cfg_cin          (cfg_cin),
        .cfg_cout         (cfg_cout),
        .cfg_group        (cfg_group),
        .cfg_gate_en      (cfg_gate_en),
        .cfg_gate_thr     (cfg_gate_thr),
        .cfg_param_slot   (cfg_param_slot),
        .cfg_pool_rd_bank (cfg_pool_rd_bank),
        .cfg_pool_wr_bank (cfg_pool_wr_bank),
        .cfg_pool_shift   (cfg_pool_shift),
        .cfg_out_w        (cfg_out_w),
        .cfg_out_h        (cfg_out_h),
        .cfg_signed_out   (cfg_signed_out),
        .irq              (irq)
    );

    stream_in u_stream_in (
        .clk                   (clk),
        .rst_n                 (core_rst_n),
        .sync_rst_n            (core_sync_rst_n),
        .scan_en               (scan_en),
        .s_axis_tdata          (s_axis_tdata),
        .s_axis_tkeep          (s_axis_tkeep),
        .s_axis_tlast          (s_axis_tlast),
        .s_axis_tvalid         (s_axis_tvalid),
        .s_axis_tready         (s_axis_tready),
        .wt_valid              (wt_valid),
        .wt_row                (wt_row),
        .wt_beat               (wt_beat),
        .wt_data               (wt_data),
        .wt_identity           (wt_identity),
        .wt_ready              (wt_ready),
        .wt_packet_end         (wt_packet_end),
        .weights_allowed       (weights_allowed),
        .win_valid             (win_valid),
        .win_addr              (win_addr),
        .win_data              (win_data),
        .win_keep              (win_keep),
        .win_ready             (win_ready),
        .win_start             (win_start),
        .win_wide              (win_wide),
        .win_end               (win_end),
        .window_allowed_narrow (window_allowed_narrow),
        .window_allowed_wide   (window_allowed_wide),
        .window_base           (window_base),
        .prm_valid             (prm_valid),
        .prm_addr              (prm_addr),
        .prm_data              (prm_data),
        .prm_ready             (prm_ready),
        .params_allowed        (params_allowed),
        .cmd_starting          (cmd_starting),
        .packet_hold           (packet_hold),
        .packet_error          (packet_error)
    );

    stream_out u_stream_out (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .scan_en       (scan_en),
        .rq_valid      (rq_valid),
        .rq_data       (rq_data),
        .rq_last       (rq_last),
        .rq_ready      (rq_ready),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tkeep  (m_axis_tkeep),
        .m_axis_tlast  (m_axis_tlast),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tready (m_axis_tready),
        .out_empty     (out_empty)
    );

    // ------------------------------------------------------------------------
    // Control
    // ------------------------------------------------------------------------

    sequencer u_sequencer (
        .clk                   (clk),
        .rst_n                 (core_rst_n),
        .scan_en               (scan_en),
        .cmd_plan              (cmd_plan),
        .cmd_run               (cmd_run),
        .cmd_done              (cmd_done),
        .cfg_k3                (cfg_k3),
        .cfg_cin               (cfg_cin),
        .cfg_group             (cfg_group),
        .cfg_gate_en           (cfg_gate_en),
        .cfg_out_w             (cfg_out_w),
        .cfg_out_h             (cfg_out_h),
        .win_start             (win_start),
        .win_wide              (win_wide),
        .win_end               (win_end),
        .wt_packet_end         (wt_packet_end),
        .window_allowed_narrow (window_allowed_narrow),
        .window_allowed_wide   (window_allowed_wide),
        .window_base           (window_base),
        .weights_allowed       (weights_allowed),
        .params_allowed        (params_allowed),
        .hold_first            (hold_first),
        .rq_busy               (rq_busy),
        .out_empty             (out_empty),
        .run_start             (run_start),
        .tap_valid             (tap_valid),
        .tap_first             (tap_first),
        .tap_last              (tap_last),
        .tap_drain             (tap_drain),
        .tap_pixel             (tap_pixel),
        .tap_base              (tap_base),
        .tap_last_pass         (tap_last_pass),
        .tap_cont              (tap_cont),
        .plan_start            (plan_start),
        .thr_done              (thr_done),
        .plan_done             (plan_done),
        .prepass_last          (prepass_last),
        .sched_therm           (sched_therm),
        .cont_fetch            (cont_fetch),
        .cont_fetch_pixel      (cont_fetch_pixel),
        .cont_word             (cont_word),
        .cont_ready            (cont_ready),
        .pool_done             (pool_done),
        .fetch_valid           (fetch_valid),
        .fetch_word            (fetch_word),
        .issue_valid           (issue_valid),
        .issue_first           (issue_first),
        .issue_last            (issue_last),
        .issue_mode            (issue_mode),
        .issue_select          (issue_select),
        .issue_tiles           (issue_tiles),
        .issue_sched           (issue_sched),
        .tap_row               (tap_row),
        .en_lane               (en_lane)
    );

    chan_sched u_chan_sched (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .scan_en          (scan_en),
        .test_mode        (test_mode),
        .cfg_gate_en      (cfg_gate_en),
        .cfg_gate_thr     (cfg_gate_thr),
        .cfg_cout         (cfg_cout),
        .cfg_param_slot   (cfg_param_slot),
        .plan_start       (plan_start),
        .thr_done         (thr_done),
        .plan_done        (plan_done),
        .prepass_last     (prepass_last),
        .run_start        (run_start),
        .tap_valid        (tap_valid),
        .tap_last         (tap_last),
        .tap_base         (tap_base),
        .tap_last_pass    (tap_last_pass),
        .tap_pixel        (tap_pixel),
        .cont_fetch       (cont_fetch),
        .cont_fetch_pixel (cont_fetch_pixel),
        .cont_word        (cont_word),
        .cont_ready       (cont_ready),
        .cmp_below        (cmp_below),
        .ctl_thr_load     (ctl_thr_load),
        .thr_value        (thr_value),
        .thr_mode         (thr_mode),
        .prm_sched_en     (prm_sched_en),
        .prm_sched_addr   (prm_sched_addr),
        .prm_threshold    (prm_rd_data[47:24]),
        .sched_mask       (sched_mask),
        .sched_n_active   (sched_n_active),
        .sched_therm      (sched_therm),
        .sched_prefix     (sched_prefix)
    );

    // The scheduler reads only the threshold field of a parameter word
    assign unused_prm_fields = prm_rd_data[23:0];

    // ------------------------------------------------------------------------
    // Array feed
    // ------------------------------------------------------------------------

    weight_feeder u_weight_feeder (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .test_mode    (test_mode),
        .scan_en      (scan_en),
        .wt_valid     (wt_valid),
        .wt_row       (wt_row),
        .wt_beat      (wt_beat),
        .wt_data      (wt_data),
        .wt_identity  (wt_identity),
        .wt_ready     (wt_ready),
        .sched_mask   (sched_mask),
        .sched_prefix (sched_prefix),
        .tap_row      (tap_row),
        .en_lane      (en_lane),
        .w_data       (w_data)
    );

    // Window beats are 8 bytes, so the feeder takes the beat address
    assign unused_win_offset = win_addr[2:0];

    act_feeder u_act_feeder (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .scan_en          (scan_en),
        .test_mode        (test_mode),
        .cfg_cin          (cfg_cin),
        .cfg_pool_rd_bank (cfg_pool_rd_bank),
        .cfg_pool_shift   (cfg_pool_shift),
        .cfg_gate_en      (cfg_gate_en),
        .win_valid        (win_valid),
        .win_beat_addr    (win_addr[11:3]),
        .win_data         (win_data),
        .win_keep         (win_keep),
        .win_ready        (win_ready),
        .plan_start       (plan_start),
        .pool_done        (pool_done),
        .pool_pre_en      (pool_pre_en),
        .pool_pre_addr    (pool_pre_addr),
        .pool_rd_data     (pool_rd_data),
        .fetch_valid      (fetch_valid),
        .fetch_word       (fetch_word),
        .issue_valid      (issue_valid),
        .issue_first      (issue_first),
        .issue_last       (issue_last),
        .issue_mode       (issue_mode),
        .issue_select     (issue_select),
        .issue_tiles      (issue_tiles),
        .issue_sched      (issue_sched),
        .act_data         (act_data),
        .ctl_first        (ctl_first),
        .ctl_last         (ctl_last),
        .ctl_mode         (ctl_mode)
    );

    // ------------------------------------------------------------------------
    // Results
    // ------------------------------------------------------------------------

    psum_path u_psum_path (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .scan_en         (scan_en),
        .test_mode       (test_mode),
        .run_start       (run_start),
        .tap_valid       (tap_valid),
        .tap_first       (tap_first),
        .tap_drain       (tap_drain),
        .tap_pixel       (tap_pixel),
        .tap_base        (tap_base),
        .tap_last_pass   (tap_last_pass),
        .tap_cont        (tap_cont),
        .hold_first      (hold_first),
        .thr_mode        (thr_mode),
        .thr_value       (thr_value),
        .tile_psum_out   (tile_psum_out),
        .tile_psum_in    (tile_psum_in),
        .tile_psum_shift (tile_psum_shift),
        .rq_busy         (rq_busy),
        .rq_rd_req       (rq_rd_req),
        .rq_rd_addr      (rq_rd_addr),
        .rq_rd_field     (rq_rd_field),
        .rq_rd_grant     (rq_rd_grant),
        .rq_rd_data      (rq_rd_data),
        .rq_pixel        (rq_pixel),
        .rq_pending      (rq_pending),
        .tile_written    (tile_written)
    );

    requantizer u_requantizer (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .scan_en          (scan_en),
        .test_mode        (test_mode),
        .run_start        (run_start),
        .cfg_param_slot   (cfg_param_slot),
        .cfg_pool_wr_bank (cfg_pool_wr_bank),
        .cfg_out_w        (cfg_out_w),
        .cfg_out_h        (cfg_out_h),
        .cfg_signed_out   (cfg_signed_out),
        .sched_mask       (sched_mask),
        .prm_valid        (prm_valid),
        .prm_addr         (prm_addr),
        .prm_data         (prm_data),
        .prm_ready        (prm_ready),
        .prm_sched_en     (prm_sched_en),
        .prm_sched_addr   (prm_sched_addr),
        .prm_rd_data      (prm_rd_data),
        .pool_pre_en      (pool_pre_en),
        .pool_pre_addr    (pool_pre_addr),
        .pool_rd_data     (pool_rd_data),
        .rq_valid         (rq_valid),
        .rq_data          (rq_data),
        .rq_last          (rq_last),
        .rq_ready         (rq_ready),
        .rq_busy          (rq_busy),
        .tile_written     (tile_written),
        .rq_rd_req        (rq_rd_req),
        .rq_rd_addr       (rq_rd_addr),
        .rq_rd_field      (rq_rd_field),
        .rq_rd_grant      (rq_rd_grant),
        .rq_rd_data       (rq_rd_data),
        .rq_pixel         (rq_pixel),
        .rq_pending       (rq_pending)
    );

    // ------------------------------------------------------------------------
    // Tile clocks
    // ------------------------------------------------------------------------

    // A tile is clocked while any of its control pins is active and for
    // TILE_DRAIN cycles after. Every enable inside the tile clears within
    // seven cycles of its last active pin, so an unscheduled tile stops whole
    // and its clock tree with it. The count runs on the gated clock, because
    // it only changes while the gate is open.
    localparam TILE_DRAIN = 4'd12;

    genvar t;
    generate
        for (t = 0; t < 4; t = t + 1) begin : g_tile_clock
            wire       pins_active;
            wire       clock_enable;
            reg  [3:0] drain;

            assign pins_active = (|en_lane[16*t+15:16*t]) | ctl_first[t] | ctl_last[t] | (|ctl_mode[2*t+1:2*t])
                               | tile_psum_shift[t] | ctl_thr_load[t];

            assign clock_enable = pins_active | (drain != 4'd0);

            always @(posedge tile_clk[t] or negedge core_rst_n) begin
                if (!core_rst_n) begin
                    drain <= 4'd0;
                end else if (pins_active) begin
                    drain <= TILE_DRAIN;
                end else begin
                    drain <= drain - 4'd1;
                end
            end

            clock_gate u_gate (
                .clk         (clk),
                .enable      (clock_enable),
                .test_enable (scan_en),
                .gated_clk   (tile_clk[t])
            );
        end
    endgenerate

    // ------------------------------------------------------------------------
    // MAC tiles
    // ------------------------------------------------------------------------

    // Tile t takes lanes 16t to 16t+15, which are weight macros 2t and 2t+1
    conv_tile u_tile0 (
        .clk          (tile_clk[0]),
        .rst_n        (core_rst_n),
        .scan_en      (scan_en),
        .scan_in      (scan_in[1:0]),
        .scan_out     (unused_tile_scan_out[1:0]),
        .w_data       (w_data[127:0]),
        .act_data     (act_data[7:0]),
        .ctl_first    (ctl_first[0]),
        .ctl_last     (ctl_last[0]),
        .ctl_mode     (ctl_mode[1:0]),
        .en_lane      (en_lane[15:0]),
        .psum_shift   (tile_psum_shift[0]),
        .ctl_thr_load (ctl_thr_load[0]),
        .psum_in      (tile_psum_in[47:0]),
        .psum_out     (tile_psum_out[47:0]),
        .cmp_below    (cmp_below[15:0])
    );

    conv_tile u_tile1 (
        .clk          (tile_clk[1]),
        .rst_n        (core_rst_n),
        .scan_en      (scan_en),
        .scan_in      (scan_in[3:2]),
        .scan_out     (unused_tile_scan_out[3:2]),
        .w_data       (w_data[255:128]),
        .act_data     (act_data[15:8]),
        .ctl_first    (ctl_first[1]),
        .ctl_last     (ctl_last[1]),
        .ctl_mode     (ctl_mode[3:2]),
        .en_lane      (en_lane[31:16]),
        .psum_shift   (tile_psum_shift[1]),
        .ctl_thr_load (ctl_thr_load[1]),
        .psum_in      (tile_psum_in[95:48]),
        .psum_out     (tile_psum_out[95:48]),
        .cmp_below    (cmp_below[31:16])
    );

    conv_tile u_tile2 (
        .clk          (tile_clk[2]),
        .rst_n        (core_rst_n),
        .scan_en      (scan_en),
        .scan_in      (scan_in[5:4]),
        .scan_out     (unused_tile_scan_out[5:4]),
        .w_data       (w_data[383:256]),
        .act_data     (act_data[23:16]),
        .ctl_first    (ctl_first[2]),
        .ctl_last     (ctl_last[2]),
        .ctl_mode     (ctl_mode[5:4]),
        .en_lane      (en_lane[47:32]),
        .psum_shift   (tile_psum_shift[2]),
        .ctl_thr_load (ctl_thr_load[2]),
        .psum_in      (tile_psum_in[143:96]),
        .psum_out     (tile_psum_out[143:96]),
        .cmp_below    (cmp_below[47:32])
    );

    conv_tile u_tile3 (
        .clk          (tile_clk[3]),
        .rst_n        (core_rst_n),
        .scan_en      (scan_en),
        .scan_in      (scan_in[7:6]),
        .scan_out     (unused_tile_scan_out[7:6]),
        .w_data       (w_data[511:384]),
        .act_data     (act_data[31:24]),
        .ctl_first    (ctl_first[3]),
        .ctl_last     (ctl_last[3]),
        .ctl_mode     (ctl_mode[7:6]),
        .en_lane      (en_lane[63:48]),
        .psum_shift   (tile_psum_shift[3]),
        .ctl_thr_load (ctl_thr_load[3]),
        .psum_in      (tile_psum_in[191:144]),
        .psum_out     (tile_psum_out[191:144]),
        .cmp_below    (cmp_below[63:48])
    );

endmodule
