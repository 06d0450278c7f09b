// The pending-fail queue takes rx_record on each edge of rx_toggle, or counts
// it as dropped when the queue is full and as refused when accept is low. The
// entries form a shift queue with the head in entry 0, so queue_record comes
// straight from a register. A pop moves every held entry down by one, and a
// push writes the first free entry after that move.
module chan_queue #(
    parameter int PEND_DEPTH = 40
) (
    input  logic        clk_core,
    input  logic        core_rst_n,
    input  logic        scan_en,
    input  logic [39:0] rx_record,
    input  logic        rx_toggle,
    input  logic        accept,
    output logic        queue_valid,
    output logic [39:0] queue_record,
    input  logic        queue_pop,
    output logic [5:0]  queue_count,
    output logic        ev_accepted,
    output logic        ev_dropped,
    output logic        ev_refused
);

    logic        toggle_history;
    logic        armed;
    logic        arrival;
    logic        full;
    logic        push;
    logic        pop;
    logic [5:0]  count;

    logic [39:0]           entry      [PEND_DEPTH];
    logic [39:0]           entry_next [PEND_DEPTH];
    logic [PEND_DEPTH-1:0] entry_load;
    logic [PEND_DEPTH-1:0] entry_clk;

    // Record arrival
    // We ignore the history in the first cycle after reset, while it takes
    // the level of the flag. A flag left high by an earlier record, or
    // changed while clk_core was stopped in reset, is then never taken for a
    // new record.
    always_ff @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            toggle_history <= 1'b0;
            armed          <= 1'b0;
        end else begin
            toggle_history <= rx_toggle;
            armed          <= 1'b1;
        end
    end

    assign arrival = armed & (rx_toggle != toggle_history);
    assign full    = (count == 6'(PEND_DEPTH));
    assign push    = arrival & accept & ~full;
    assign pop     = queue_pop & queue_valid;

    // Events
    always_ff @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            ev_accepted <= 1'b0;
            ev_dropped  <= 1'b0;
            ev_refused  <= 1'b0;
        end else begin
            ev_accepted <= push;
            ev_dropped  <= arrival & accept & full;
            ev_refused  <= arrival & ~accept;
        end
    end

    // Occupancy
    always_ff @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            count <= 6'd0;
        end else if (push & ~pop) begin
            count <= count + 6'd1;
        end else if (pop & ~push) begin
            count <= count - 6'd1;
        end
    end

    assign queue_valid  = (count != 6'd0);
    assign queue_count  = count;
    assign queue_record = entry[0];

    // Entries
    // With a pop every held entry takes the next one and a push lands in
    // entry count-1, otherwise a push lands in entry count. The data select
    // depends on count alone, so the late pop only reaches the clock gates.
    for (genvar i = 0; i < PEND_DEPTH; i++) begin : g_entry
        if (i == PEND_DEPTH - 1) begin : g_last
            assign entry_load[i] = push & (count == 6'(i));
            assign entry_next[i] = rx_record;
        end else begin : g_inner
            logic take_new;
            logic load_on_pop;
            logic load_without_pop;

            assign take_new         = (count <= 6'(i + 1));
            assign load_on_pop      = (count > 6'(i + 1)) | (push & (count == 6'(i + 1)));
            assign load_without_pop = push & (count == 6'(i));
            assign entry_load[i]    = pop ? load_on_pop : load_without_pop;
            assign entry_next[i]    = take_new ? rx_record : entry[i + 1];
        end

        clk_gate u_gate (
            .clk        (clk_core),
            .enable     (entry_load[i]),
            .test_enable(scan_en),
            .gclk       (entry_clk[i])
        );

        logic [39:0] value;

        always_ff @(posedge entry_clk[i]) begin
            value <= entry_next[i];
        end

        assign entry[i] = value;
    end

endmodule
