// ----------------------------------------------------------------------------
// stream_out.v  Result stream master with a two-entry skid buffer
// ----------------------------------------------------------------------------
module stream_out (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire        rq_valid,
    input  wire [63:0] rq_data,
    input  wire        rq_last,
    output reg         rq_ready,

    output reg  [63:0] m_axis_tdata,
    output wire [7:0]  m_axis_tkeep,
    output reg         m_axis_tlast,
    output reg         m_axis_tvalid,
    input  wire        m_axis_tready,

    output wire        out_empty
);

    reg  [63:0] skid_data;
    reg         skid_last;
    reg         skid_valid;
    wire        accept;
    wire        send;
    wire        to_output;
    wire        to_skid;
    wire        output_load;
    wire        output_valid_next;
    wire        skid_valid_next;
    wire        output_clk;
    wire        skid_clk;

    assign m_axis_tkeep = 8'hFF;

    // The skid entry only fills while the output entry is held, so the
    // buffer is empty exactly when the output entry is.
    assign out_empty = ~m_axis_tvalid;

    // rq_ready is high whenever the skid entry is free, so an incoming beat
    // always has a place even if the output beat is not taken.
    assign accept = rq_valid & rq_ready;
    assign send   = m_axis_tvalid & m_axis_tready;

    assign to_output         = accept & (~m_axis_tvalid | send);
    assign to_skid           = accept & ~to_output;
    assign output_load       = to_output | (send & skid_valid);
    assign output_valid_next = output_load | (m_axis_tvalid & ~send);
    assign skid_valid_next   = to_skid | (skid_valid & ~send);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            m_axis_tvalid <= 1'b0;
            skid_valid    <= 1'b0;
            rq_ready      <= 1'b0;
        end else begin
            m_axis_tvalid <= output_valid_next;
            skid_valid    <= skid_valid_next;
            rq_ready      <= ~skid_valid_next;
        end
    end

    clock_gate u_output_gate (
        .clk         (clk),
        .enable      (output_load),
        .test_enable (scan_en),
        .gated_clk   (output_clk)
    );

    always @(posedge output_clk or negedge rst_n) begin
        if (!rst_n) begin
            m_axis_tdata <= 64'd0;
            m_axis_tlast <= 1'b0;
        end else if (skid_valid) begin
            m_axis_tdata <= skid_data;
            m_axis_tlast <= skid_last;
        end else begin
            m_axis_tdata <= rq_data;
            m_axis_tlast <= rq_last;
        end
    end

    clock_gate u_skid_gate (
        .clk         (clk),
        .enable      (to_skid),
        .test_enable (scan_en),
        .gated_clk   (skid_clk)
    );

    always @(posedge skid_clk or negedge rst_n) begin
        if (!rst_n) begin
            skid_data <= 64'd0;
            skid_last <= 1'b0;
        end else begin
            skid_data <= rq_data;
            skid_last <= rq_last;
        end
    end

endmodule
