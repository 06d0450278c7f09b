// Pool line allocator. Free lines are chained through their link fields from
// list_head, and a FREE writes the old head into the freed line and makes it
// the head. Lines are handed out from a two-entry stock, refilled from the
// list head once the head's next line is known and from the fresh counter
// when the list is empty. The next line is known after a FREE, or when a
// prefetch returns the head's link. The line named by a returning link is
// read in the same cycle, which walks the list at one line every second
// cycle.
module pool_alloc (
    input  logic        clk_core,
    input  logic        core_rst_n,
    input  logic        take,
    input  logic        free,
    input  logic [9:0]  free_line,
    input  logic [3:0]  free_head,
    input  logic        prefetch_grant,
    input  logic [43:0] read_link,
    output logic        stock_valid,
    output logic [9:0]  stock_line,
    output logic [3:0]  free_token,
    output logic [10:0] free_link,
    output logic        prefetch_request,
    output logic [9:0]  prefetch_line,
    output logic        pool_empty,
    output logic [10:0] pool_in_use
);

    logic [10:0] fresh;
    logic [10:0] fresh_next;
    logic        list_valid;
    logic [9:0]  list_head;
    logic        next_known;
    logic        next_valid;
    logic [9:0]  next_line;

    logic        prefetch_issued;
    logic        prefetch_return;
    logic [9:0]  issued_line;
    logic [9:0]  return_line;
    logic [10:0] returned_link;
    logic        return_used;

    logic        known_now;
    logic        valid_now;
    logic [9:0]  line_now;
    logic        room;
    logic        pop;
    logic        fresh_fill;
    logic        push;
    logic [9:0]  push_line;
    logic [9:0]  head_after;
    logic        valid_after;
    logic        known_after;

    logic [1:0]  stock_count;
    logic [1:0]  stock_count_next;
    logic [9:0]  stock_line1;
    logic        stock_load0;
    logic        stock_load1;
    logic [9:0]  stock_next0;

    logic        take_seen;
    logic        free_seen;

    logic [1:0]  free_turn;
    logic [1:0]  free_turn_next;
    logic        holder_waits;
    logic [3:0]  other_free;

    // Head's next line, from the register or from a returning prefetch
    // A link that returns after a FREE or a refill has moved the head belongs
    // to another line and is not used.
    assign returned_link = read_link[11*return_line[1:0] +: 11];
    assign return_used   = prefetch_return & ~next_known & (return_line == list_head);
    assign known_now     = next_known | return_used;
    assign line_now      = next_known ? next_line : returned_link[9:0];
    assign valid_now     = next_known ? next_valid : returned_link[10];

    // Stock refill
    // The refill depends on registers only, so a FREE in the same cycle can
    // link its line to the head that is left after the refill.
    assign room       = (stock_count != 2'd2);
    assign pop        = list_valid & known_now & room;
    assign fresh_fill = ~list_valid & ~fresh[10] & room;
    assign push       = pop | fresh_fill;
    assign push_line  = list_valid ? list_head : fresh[9:0];
    assign fresh_next = fresh + 11'(fresh_fill);

    assign head_after  = pop ? line_now : list_head;
    assign valid_after = pop ? valid_now : list_valid;
    assign known_after = ~pop & known_now;

    assign free_link = {valid_after, head_after};

    // Prefetch
    // The line named by a used link is read before the refill decides
    // whether the head moves onto it, so the request depends on registers
    // only. A read starts on a used return or with no read under way, which
    // keeps reads two cycles apart and one in flight at most.
    assign prefetch_request = (return_used & returned_link[10]) | (list_valid & ~next_known & ~prefetch_issued & ~prefetch_return);
    assign prefetch_line    = prefetch_return ? returned_link[9:0] : list_head;

    always_ff @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            prefetch_issued <= 1'b0;
            prefetch_return <= 1'b0;
        end else begin
            prefetch_issued <= prefetch_grant;
            prefetch_return <= prefetch_issued;
        end
    end

    always_ff @(posedge clk_core) begin
        issued_line <= prefetch_line;
        return_line <= issued_line;
    end

    // Free list
    always_ff @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            list_valid <= 1'b0;
            next_known <= 1'b0;
            next_valid <= 1'b0;
        end else if (free) begin
            list_valid <= 1'b1;
            next_known <= 1'b1;
            next_valid <= valid_after;
        end else begin
            list_valid <= valid_after;
            next_known <= known_after;
            next_valid <= valid_now;
        end
    end

    always_ff @(posedge clk_core) begin
        if (free) begin
            list_head <= free_line;
            next_line <= head_after;
        end else begin
            list_head <= head_after;
            next_line <= line_now;
        end
    end

    // Stock
    assign stock_count_next = stock_count + 2'(push) - 2'(take);
    assign stock_load0      = take ? ((stock_count == 2'd2) | push) : (push & (stock_count == 2'd0));
    assign stock_load1      = push & ~take & (stock_count == 2'd1);
    assign stock_next0      = (stock_count == 2'd2) ? stock_line1 : push_line;

    always_ff @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            stock_count <= 2'd0;
        end else begin
            stock_count <= stock_count_next;
        end
    end

    always_ff @(posedge clk_core) begin
        if (stock_load0) begin
            stock_line <= stock_next0;
        end
        if (stock_load1) begin
            stock_line1 <= push_line;
        end
    end

    assign stock_valid = (stock_count != 2'd0);

    // Fresh counter, lines in use and empty flag
    // The count of lines in use follows take and free one cycle late, to
    // keep the grant paths short. pool_empty is exact in every cycle.
    always_ff @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            fresh       <= 11'd0;
            take_seen   <= 1'b0;
            free_seen   <= 1'b0;
            pool_in_use <= 11'd0;
            pool_empty  <= 1'b0;
        end else begin
            fresh       <= fresh_next;
            take_seen   <= take;
            free_seen   <= free;
            pool_in_use <= pool_in_use + 11'(take_seen) - 11'(free_seen);
            pool_empty  <= (stock_count_next == 2'd0) & ~free & ~valid_after & fresh_next[10];
        end
    end

    // FREE turn
    // One FREE is accepted per cycle because the freed line takes the head
    // as its link. The holder keeps the turn until its FREE is granted, and
    // the turn then passes to the next port with a FREE at its head.
    assign holder_waits = free_head[free_turn] & ~free;

    always_comb begin
        other_free            = free_head;
        other_free[free_turn] = 1'b0;
        free_turn_next        = free_turn;
        if (!holder_waits) begin
            for (int k = 3; k >= 1; k--) begin
                if (other_free[2'(free_turn + 2'(k))]) begin
                    free_turn_next = 2'(free_turn + 2'(k));
                end
            end
        end
    end

    always_ff @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            free_turn <= 2'd0;
        end else begin
            free_turn <= free_turn_next;
        end
    end

    assign free_token = 4'b0001 << free_turn;

endmodule
