// ----------------------------------------------------------------------------
// axil_regs.v  AXI4-Lite register file and command handshake
// ----------------------------------------------------------------------------
module axil_regs (
    input  wire        axil_clk,
    input  wire        axil_rst_n,
    input  wire        axil_sync_rst_n,
    input  wire        clk,
    input  wire        rst_n,
    input  wire        sync_rst_n,
    input  wire        scan_en,

    input  wire [11:0] s_axil_awaddr,
    input  wire        s_axil_awvalid,
    output reg         s_axil_awready,
    input  wire [31:0] s_axil_wdata,
    input  wire [3:0]  s_axil_wstrb,
    input  wire        s_axil_wvalid,
    output reg         s_axil_wready,
    output wire [1:0]  s_axil_bresp,
    output reg         s_axil_bvalid,
    input  wire        s_axil_bready,
    input  wire [11:0] s_axil_araddr,
    input  wire        s_axil_arvalid,
    output reg         s_axil_arready,
    output reg  [31:0] s_axil_rdata,
    output wire [1:0]  s_axil_rresp,
    output reg         s_axil_rvalid,
    input  wire        s_axil_rready,

    output reg         cmd_plan,
    output reg         cmd_run,
    input  wire        cmd_done,
    output wire        cmd_starting,
    input  wire        packet_hold,
    input  wire        packet_error,
    input  wire [6:0]  sched_n_active,
    input  wire [63:0] sched_mask,

    output reg         cfg_k3,
    output reg  [6:0]  cfg_cin,
    output reg  [6:0]  cfg_cout,
    output reg  [5:0]  cfg_group,
    output reg         cfg_gate_en,
    output reg  [23:0] cfg_gate_thr,
    output reg  [1:0]  cfg_param_slot,
    output reg  [1:0]  cfg_pool_rd_bank,
    output reg  [1:0]  cfg_pool_wr_bank,
    output reg  [4:0]  cfg_pool_shift,
    output reg  [7:0]  cfg_out_w,
    output reg  [7:0]  cfg_out_h,
    output reg         cfg_signed_out,

    output reg         irq
);

    localparam [11:0] ADDR_ID         = 12'h000;
    localparam [11:0] ADDR_CONTROL    = 12'h004;
    localparam [11:0] ADDR_STATUS     = 12'h008;
    localparam [11:0] ADDR_IRQ_ENABLE = 12'h00C;
    localparam [11:0] ADDR_LAYER      = 12'h010;
    localparam [11:0] ADDR_BANKS      = 12'h014;
    localparam [11:0] ADDR_GATE_THR   = 12'h018;
    localparam [11:0] ADDR_OUT_SIZE   = 12'h01C;
    localparam [11:0] ADDR_ACTIVE     = 12'h020;
    localparam [11:0] ADDR_MASK_LO    = 12'h024;
    localparam [11:0] ADDR_MASK_HI    = 12'h028;
    localparam [31:0] ID_VALUE        = 32'h434E5601;

    // Write channel
    reg         aw_full;
    reg         w_full;
    reg  [11:0] write_addr;
    reg  [26:0] write_data;
    reg  [3:0]  write_strb;
    wire        aw_take;
    wire        w_take;
    wire        write_commit;
    wire        aw_full_next;
    wire        w_full_next;
    wire        bvalid_next;
    wire        capture_clk;
    wire        capture_enable;
    wire [4:0]  unused_wdata;

    // Read channel
    wire        ar_take;
    wire        rvalid_next;
    reg  [31:0] read_value;
    wire        read_clk;

    // Registers
    reg  [1:0]  irq_enable;
    reg  [6:0]  layer_cin;
    reg  [6:0]  layer_cout;
    reg  [5:0]  layer_group;
    reg         layer_k3;
    reg         layer_gate_en;
    reg         layer_signed_out;
    reg  [1:0]  param_slot;
    reg  [1:0]  pool_rd_bank;
    reg  [1:0]  pool_wr_bank;
    reg  [4:0]  pool_shift;
    reg  [23:0] gate_thr;
    reg  [7:0]  out_w;
    reg  [7:0]  out_h;
    wire        config_clk;
    wire        config_enable;
    wire        write_layer;
    wire        write_banks;
    wire        write_gate_thr;
    wire        write_out_size;
    wire        write_irq_enable;
    wire        config_write;
    wire        config_window;
    wire        config_refused;

    // Status and commands
    reg         flag_done;
    reg         flag_error;
    reg         flag_reset;
    reg         cmd_toggle;
    reg         cmd_code;
    reg         done_seen;
    reg         error_seen;
    wire        both_running;
    wire        cmd_pending;
    wire        done_pending;
    wire        error_pending;
    wire        busy;
    wire        config_valid;
    wire        control_write;
    wire        status_write;
    wire [1:0]  command;
    wire        command_known;
    wire        command_accepted;
    wire        command_refused;

    // Core side
    reg         cmd_seen;
    reg         core_busy;
    reg         done_toggle;
    reg         error_toggle;
    reg         cmd_settle;
    wire        cmd_accept;
    wire        cfg_clk;

    assign s_axil_bresp = 2'b00;
    assign s_axil_rresp = 2'b00;

    // ------------------------------------------------------------------------
    // Write channel
    // ------------------------------------------------------------------------

    // AW and W are captured separately in either order, and the write is
    // committed in the cycle after both are held.
    assign aw_take      = s_axil_awvalid & s_axil_awready;
    assign w_take       = s_axil_wvalid & s_axil_wready;
    assign write_commit = aw_full & w_full;
    assign aw_full_next = (aw_full | aw_take) & ~write_commit;
    assign w_full_next  = (w_full | w_take) & ~write_commit;
    assign bvalid_next  = write_commit | (s_axil_bvalid & ~s_axil_bready);

    always @(posedge axil_clk or negedge axil_rst_n) begin
        if (!axil_rst_n) begin
            aw_full       <= 1'b0;
            w_full        <= 1'b0;
            s_axil_bvalid <= 1'b0;
        end else begin
            aw_full       <= aw_full_next;
            w_full        <= w_full_next;
            s_axil_bvalid <= bvalid_next;
        end
    end

    // The ready flops are cleared from the synchronized reset, not the reset
    // pins, so that they can open at the edge that releases the rest of the
    // domain instead of one cycle later.
    always @(posedge axil_clk) begin
        if (!axil_sync_rst_n) begin
            s_axil_awready <= 1'b0;
            s_axil_wready  <= 1'b0;
        end else begin
            s_axil_awready <= ~aw_full_next & ~bvalid_next;
            s_axil_wready  <= ~w_full_next & ~bvalid_next;
        end
    end

    assign capture_enable = aw_take | w_take;

    clock_gate u_capture_gate (
        .clk         (axil_clk),
        .enable      (capture_enable),
        .test_enable (scan_en),
        .gated_clk   (capture_clk)
    );

    always @(posedge capture_clk or negedge axil_rst_n) begin
        if (!axil_rst_n) begin
            write_addr <= 12'd0;
            write_data <= 27'd0;
            write_strb <= 4'd0;
        end else begin
            if (aw_take) begin
                write_addr <= s_axil_awaddr;
            end
            if (w_take) begin
                write_data <= s_axil_wdata[26:0];
                write_strb <= s_axil_wstrb;
            end
        end
    end

    // No register has bits above 26
    assign unused_wdata = s_axil_wdata[31:27];

    // ------------------------------------------------------------------------
    // Read channel
    // ------------------------------------------------------------------------

    assign ar_take     = s_axil_arvalid & s_axil_arready;
    assign rvalid_next = ar_take | (s_axil_rvalid & ~s_axil_rready);

    always @(posedge axil_clk or negedge axil_rst_n) begin
        if (!axil_rst_n) begin
            s_axil_rvalid <= 1'b0;
        end else begin
            s_axil_rvalid <= rvalid_next;
        end
    end

    always @(posedge axil_clk) begin
        if (!axil_sync_rst_n) begin
            s_axil_arready <= 1'b0;
        end else begin
            s_axil_arready <= ~rvalid_next;
        end
    end

    always @(*) begin
        case (s_axil_araddr)
            ADDR_ID:         read_value = ID_VALUE;
            ADDR_STATUS:     read_value = {28'd0, flag_reset, flag_error, flag_done, busy};
            ADDR_IRQ_ENABLE: read_value = {30'd0, irq_enable};
            ADDR_LAYER:      read_value = {5'd0, layer_signed_out, layer_gate_en, layer_k3, 2'd0, layer_group, 1'b0, layer_cout, 1'b0, layer_cin};
            ADDR_BANKS:      read_value = {11'd0, pool_shift, 6'd0, pool_wr_bank, 2'd0, pool_rd_bank, 2'd0, param_slot};
            ADDR_GATE_THR:   read_value = {8'd0, gate_thr};
            ADDR_OUT_SIZE:   read_value = {8'd0, out_h, 8'd0, out_w};
            ADDR_ACTIVE:     read_value = {25'd0, sched_n_active};
            ADDR_MASK_LO:    read_value = sched_mask[31:0];
            ADDR_MASK_HI:    read_value = sched_mask[63:32];
            default:         read_value = 32'd0;
        endcase
    end

    clock_gate u_read_gate (
        .clk         (axil_clk),
        .enable      (ar_take),
        .test_enable (scan_en),
        .gated_clk   (read_clk)
    );

    always @(posedge read_clk or negedge axil_rst_n) begin
        if (!axil_rst_n) begin
            s_axil_rdata <= 32'd0;
        end else begin
            s_axil_rdata <= read_value;
        end
    end

    // ------------------------------------------------------------------------
    // Configuration registers
    // ------------------------------------------------------------------------

    // A command accepted at its CONTROL write and not yet taken by the core
    // holds the configuration window: LAYER, BANKS, GATE_THR and OUT_SIZE
    // refuse writes, so that the core's copy takes the configuration that
    // was checked. The window is qualified by the core's synchronized reset,
    // because after a core reset cmd_seen clears one clk edge before
    // cmd_toggle and cmd_pending alone would still read 1.
    assign config_window    = cmd_pending & sync_rst_n;
    assign config_write     = write_commit & ~config_window;
    assign config_refused   = write_commit & config_window
                            & ((write_addr == ADDR_LAYER) | (write_addr == ADDR_BANKS)
                             | (write_addr == ADDR_GATE_THR) | (write_addr == ADDR_OUT_SIZE));

    assign write_irq_enable = write_commit & (write_addr == ADDR_IRQ_ENABLE);
    assign write_layer      = config_write & (write_addr == ADDR_LAYER);
    assign write_banks      = config_write & (write_addr == ADDR_BANKS);
    assign write_gate_thr   = config_write & (write_addr == ADDR_GATE_THR);
    assign write_out_size   = config_write & (write_addr == ADDR_OUT_SIZE);
    assign config_enable    = write_commit | ~axil_sync_rst_n;

    clock_gate u_config_gate (
        .clk         (axil_clk),
        .enable      (config_enable),
        .test_enable (scan_en),
        .gated_clk   (config_clk)
    );

    // These registers are read by the core clock, so they are cleared
    // synchronously and change only on axil_clk edges.
    always @(posedge config_clk) begin
        if (!axil_sync_rst_n) begin
            irq_enable    <= 2'd0;
            layer_cin     <= 7'd0;
            layer_cout    <= 7'd0;
            layer_group   <= 6'd0;
            layer_k3      <= 1'b0;
            layer_gate_en <= 1'b0;
            layer_signed_out <= 1'b0;
            param_slot    <= 2'd0;
            pool_rd_bank  <= 2'd0;
            pool_wr_bank  <= 2'd0;
            pool_shift    <= 5'd0;
            gate_thr      <= 24'd0;
            out_w         <= 8'd0;
            out_h         <= 8'd0;
        end else begin
            if (write_irq_enable & write_strb[0]) begin
                irq_enable <= write_data[1:0];
            end
            if (write_layer & write_strb[0]) begin
                layer_cin <= write_data[6:0];
            end
            if (write_layer & write_strb[1]) begin
                layer_cout <= write_data[14:8];
            end
            if (write_layer & write_strb[2]) begin
                layer_group <= write_data[21:16];
            end
            if (write_layer & write_strb[3]) begin
                layer_k3      <= write_data[24];
                layer_gate_en <= write_data[25];
                layer_signed_out <= write_data[26];
            end
            if (write_banks & write_strb[0]) begin
                param_slot   <= write_data[1:0];
                pool_rd_bank <= write_data[5:4];
            end
            if (write_banks & write_strb[1]) begin
                pool_wr_bank <= write_data[9:8];
            end
            if (write_banks & write_strb[2]) begin
                pool_shift <= write_data[20:16];
            end
            if (write_gate_thr & write_strb[0]) begin
                gate_thr[7:0] <= write_data[7:0];
            end
            if (write_gate_thr & write_strb[1]) begin
                gate_thr[15:8] <= write_data[15:8];
            end
            if (write_gate_thr & write_strb[2]) begin
                gate_thr[23:16] <= write_data[23:16];
            end
            if (write_out_size & write_strb[0]) begin
                out_w <= write_data[7:0];
            end
            if (write_out_size & write_strb[2]) begin
                out_h <= write_data[23:16];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Commands and status flags
    // ------------------------------------------------------------------------

    assign both_running  = axil_sync_rst_n & sync_rst_n;
    assign cmd_pending   = cmd_toggle ^ cmd_seen;
    assign done_pending  = done_toggle ^ done_seen;
    assign error_pending = error_toggle ^ error_seen;

    // A finished command stays busy until its done flag is set, so STATUS
    // never reads idle with done still clear.
    assign busy = cmd_pending | core_busy | done_pending;

    assign config_valid = (layer_cin != 7'd0) & (layer_cin <= 7'd64)
                        & (layer_cout != 7'd0) & (layer_cout <= 7'd64)
                        & (layer_group != 6'd0) & (layer_group <= 6'd40)
                        & (out_w != 8'd0) & (out_h != 8'd0);

    assign control_write    = write_commit & (write_addr == ADDR_CONTROL) & write_strb[0];
    assign status_write     = write_commit & (write_addr == ADDR_STATUS) & write_strb[0];
    assign command          = write_data[1:0];
    assign command_known    = (command == 2'd1) | (command == 2'd2);
    assign command_accepted = control_write & command_known & ~busy & sync_rst_n & config_valid;
    assign command_refused  = control_write & ~command_accepted;

    // Both sides of the handshake clear while either domain is in reset, so
    // a command or completion in flight is dropped and none is invented.
    always @(posedge axil_clk) begin
        if (!both_running) begin
            cmd_toggle <= 1'b0;
            cmd_code   <= 1'b0;
            done_seen  <= 1'b0;
            error_seen <= 1'b0;
        end else begin
            if (command_accepted) begin
                cmd_toggle <= ~cmd_toggle;
                cmd_code   <= command[1];
            end
            done_seen  <= done_toggle;
            error_seen <= error_toggle;
        end
    end

    always @(posedge axil_clk) begin
        if (!axil_sync_rst_n) begin
            flag_done  <= 1'b0;
            flag_error <= 1'b0;
            flag_reset <= 1'b0;
        end else begin
            if (sync_rst_n & done_pending) begin
                flag_done <= 1'b1;
            end else if (status_write & write_data[1]) begin
                flag_done <= 1'b0;
            end
            if (command_refused | config_refused | (sync_rst_n & error_pending)) begin
                flag_error <= 1'b1;
            end else if (status_write & write_data[2]) begin
                flag_error <= 1'b0;
            end
            if (!sync_rst_n) begin
                flag_reset <= 1'b1;
            end else if (status_write & write_data[3]) begin
                flag_reset <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Core side of the handshake
    // ------------------------------------------------------------------------

    // A command waits while a PARAMS or WEIGHTS packet is under way, and the
    // stream waits for a command that is pending or just accepted, so the
    // two never start on the same edge.
    assign cmd_accept   = both_running & cmd_pending & ~core_busy & ~packet_hold;
    assign cmd_starting = cmd_pending | cmd_plan | cmd_run | cmd_settle;

    always @(posedge clk) begin
        if (!both_running) begin
            cmd_seen     <= 1'b0;
            done_toggle  <= 1'b0;
            error_toggle <= 1'b0;
        end else begin
            if (cmd_accept) begin
                cmd_seen <= cmd_toggle;
            end
            if (cmd_done & core_busy) begin
                done_toggle <= ~done_toggle;
            end
            if (packet_error) begin
                error_toggle <= ~error_toggle;
            end
        end
    end

    // A reset of the register side alone leaves a running command busy
    always @(posedge clk) begin
        if (!sync_rst_n) begin
            core_busy <= 1'b0;
        end else if (cmd_accept) begin
            core_busy <= 1'b1;
        end else if (cmd_done) begin
            core_busy <= 1'b0;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cmd_plan   <= 1'b0;
            cmd_run    <= 1'b0;
            cmd_settle <= 1'b0;
            irq        <= 1'b0;
        end else begin
            cmd_plan   <= cmd_accept & ~cmd_code;
            cmd_run    <= cmd_accept & cmd_code;
            cmd_settle <= cmd_plan | cmd_run;
            irq        <= (flag_done & irq_enable[0]) | (flag_error & irq_enable[1]);
        end
    end

    clock_gate u_cfg_gate (
        .clk         (clk),
        .enable      (cmd_accept),
        .test_enable (scan_en),
        .gated_clk   (cfg_clk)
    );

    always @(posedge cfg_clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_k3           <= 1'b0;
            cfg_cin          <= 7'd0;
            cfg_cout         <= 7'd0;
            cfg_group        <= 6'd0;
            cfg_gate_en      <= 1'b0;
            cfg_gate_thr     <= 24'd0;
            cfg_param_slot   <= 2'd0;
            cfg_pool_rd_bank <= 2'd0;
            cfg_pool_wr_bank <= 2'd0;
            cfg_pool_shift   <= 5'd0;
            cfg_out_w        <= 8'd0;
            cfg_out_h        <= 8'd0;
            cfg_signed_out   <= 1'b0;
        end else begin
            cfg_k3           <= layer_k3;
            cfg_cin          <= layer_cin;
            cfg_cout         <= layer_cout;
            cfg_group        <= layer_group;
            cfg_gate_en      <= layer_gate_en;
            cfg_gate_thr     <= gate_thr;
            cfg_param_slot   <= param_slot;
            cfg_pool_rd_bank <= pool_rd_bank;
            cfg_pool_wr_bank <= pool_wr_bank;
            cfg_pool_shift   <= pool_shift;
            cfg_out_w        <= out_w;
            cfg_out_h        <= out_h;
            cfg_signed_out   <= layer_signed_out;
        end
    end

endmodule
