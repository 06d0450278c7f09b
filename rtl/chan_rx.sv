// The fail pins are registered on every clk_d4 edge, and four beats are
// assembled into a 40-bit record, most significant beat first. A beat with
// the frame high always starts a record, so a frame inside an open record
// drops the partial record and counts a frame error. A completed record is
// held in rx_record and announced by flipping rx_toggle.
module chan_rx (
    input  logic        clk_d4,
    input  logic        d4_rst_n,
    input  logic [9:0]  fail_data,
    input  logic        fail_frame,
    output logic [39:0] rx_record,
    output logic        rx_toggle,
    output logic [5:0]  frame_errors
);

    logic [9:0]  data_pin;
    logic        frame_pin;
    logic [1:0]  beat;
    logic [29:0] partial;
    logic        frame_error;
    logic        complete;

    // Pin registers
    always_ff @(posedge clk_d4 or negedge d4_rst_n) begin
        if (!d4_rst_n) begin
            data_pin  <= '0;
            frame_pin <= 1'b0;
        end else begin
            data_pin  <= fail_data;
            frame_pin <= fail_frame;
        end
    end

    // Beat position
    // beat is the index of the next beat of an open record, and 0 when no
    // record is open.
    assign frame_error = frame_pin & (beat != 2'd0);
    assign complete    = ~frame_pin & (beat == 2'd3);

    always_ff @(posedge clk_d4 or negedge d4_rst_n) begin
        if (!d4_rst_n) begin
            beat <= 2'd0;
        end else if (frame_pin) begin
            beat <= 2'd1;
        end else if (beat != 2'd0) begin
            beat <= beat + 2'd1;
        end
    end

    // Beat assembly
    // The last three beats are always shifted in. Only a completed record
    // reads them, and by then they are beats 0 to 2 of that record.
    always_ff @(posedge clk_d4) begin
        partial <= {partial[19:0], data_pin};
    end

    // Record hand-off
    always_ff @(posedge clk_d4) begin
        if (complete) begin
            rx_record <= {partial, data_pin};
        end
    end

    always_ff @(posedge clk_d4 or negedge d4_rst_n) begin
        if (!d4_rst_n) begin
            rx_toggle <= 1'b0;
        end else if (complete) begin
            rx_toggle <= ~rx_toggle;
        end
    end

    // Frame error count
    always_ff @(posedge clk_d4 or negedge d4_rst_n) begin
        if (!d4_rst_n) begin
            frame_errors <= 6'd0;
        end else if (frame_error) begin
            frame_errors <= frame_errors + 6'd1;
        end
    end

endmodule
