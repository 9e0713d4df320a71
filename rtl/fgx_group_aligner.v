`include "fgx_defs.vh"

// Group aligner. Each lane reports every entry it has written, and the
// aligner keeps one count a lane: the credits of a member, or the entries
// since the latest multiframe marker of a lane that is not. All members are
// read in a cycle in which each has a credit or has stopped writing. Reads
// are counted modulo a multiframe, and lanes join or leave with the boundary
// read, in front of which the aligner pauses while an added lane is late.

module fgx_group_aligner (
    input  wire       core_clk,
    input  wire       core_reset_n,

    input  wire [7:0] lane_enable,
    input  wire       lane_enable_write,
    input  wire [9:0] oh_spacing,

    input  wire [7:0] aln_wr,
    input  wire [7:0] aln_mf,
    input  wire [7:0] sts_wr_on,
    input  wire [7:0] sts_mf_lock,
    input  wire [7:0] sts_los,
    input  wire [7:0] lane_los,
    output reg  [7:0] aln_read,
    output reg  [7:0] aln_join,

    output reg  [7:0] enabled,
    output reg  [9:0] spacing,
    output reg  [7:0] members,
    output reg        running,
    output reg        paused,
    output reg  [7:0] refused,
    output reg  [7:0] valid_markers,
    output reg        add_refused
);

    localparam [8:0] LIMIT = `FGX_DESKEW_DEPTH - `FGX_MARKER_MARGIN;

    integer lane;
    integer index;

    // Capture registers
    reg [7:0] written;
    reg [7:0] marked;
    reg [7:0] write_on;
    reg [7:0] signal;

    always @(posedge core_clk) begin
        written <= aln_wr;
        marked <= aln_mf;
        write_on <= sts_wr_on;
        signal <= sts_mf_lock & ~sts_los;
        enabled <= lane_enable;
    end

    // Refusals clear on the first core cycle of a LANE_EN write
    reg  enable_write_seen;
    wire clear_refusals = lane_enable_write & !enable_write_seen;

    always @(posedge core_clk) begin
        enable_write_seen <= lane_enable_write;
    end

    // The group keeps the spacing it started with, and takes a new one only
    // when no lane is enabled and none is a member.
    always @(posedge core_clk) begin
        if (enabled == 8'd0 && members == 8'd0) begin
            spacing <= oh_spacing;
        end
    end

    // Reads in a multiframe less one, 128 x (20 x N + 1) - 1
    reg [21:0] multiframe_reads;

    always @(posedge core_clk) begin
        multiframe_reads <= {1'b0, spacing, 11'd0} + {3'd0, spacing, 9'd0} + 22'd127;
    end

    // Per-lane state: a member's credits, or a marker count, which a late
    // lane that the group waits for reuses to count its entries from the
    // first paused cycle on. A marker belongs to the run of the write side
    // that reported it, so it is dropped while the write side is off.
    reg [71:0] counts;
    reg [7:0]  beyond;
    reg [7:0]  has_marker;
    reg [7:0]  waited;

    // Per-lane conditions
    reg [8:0]  count;
    reg [71:0] marker_counts;
    reg [7:0]  ready;
    reg [7:0]  drain;
    reg [7:0]  at_limit;
    reg [7:0]  valid_marker;
    reg [7:0]  expiring;
    reg [7:0]  late;
    reg [7:0]  overdue;
    reg [7:0]  lost;

    // The conditions use equality with constants and a registered flag for
    // a count at or above the limit, so that neither the increment of this
    // cycle's report nor a magnitude comparator is in the decision path.
    reg [7:0] at_limit_less_one;
    reg [7:0] at_limit_less_two;

    always @(*) begin
        for (lane = 0; lane < 8; lane = lane + 1) begin
            count = counts[9*lane +: 9];
            at_limit_less_one[lane] = ~|(count ^ (LIMIT - 9'd1));
            at_limit_less_two[lane] = ~|(count ^ (LIMIT - 9'd2));
            if (marked[lane]) begin
                marker_counts[9*lane +: 9] = 9'd1;
            end else if (written[lane] && (has_marker[lane] || waited[lane]) && !beyond[lane]) begin
                marker_counts[9*lane +: 9] = count + 9'd1;
            end else begin
                marker_counts[9*lane +: 9] = count;
            end
            ready[lane] = !members[lane] || written[lane] || |count || !write_on[lane];
            drain[lane] = members[lane] && !written[lane] && ~|count && !write_on[lane];
            at_limit[lane] = members[lane] && (beyond[lane] || (written[lane] && at_limit_less_one[lane]));
            valid_marker[lane] = !members[lane] && write_on[lane]
                                 && (marked[lane] || (has_marker[lane] && !beyond[lane] && !(written[lane] && at_limit_less_one[lane])));
            expiring[lane] = valid_marker[lane] && !marked[lane]
                             && (written[lane] ? at_limit_less_two[lane] : at_limit_less_one[lane]);
            late[lane] = enabled[lane] && !members[lane] && !refused[lane] && signal[lane] && write_on[lane]
                         && !valid_marker[lane];
            overdue[lane] = waited[lane] && !marked[lane] && (beyond[lane] || (written[lane] && at_limit_less_one[lane]));
            lost[lane] = waited[lane] && !signal[lane];
        end
    end

    // Group start. Lanes reach their multiframe starts at their own skews, so
    // the start also waits for a lane with signal whose write side is still off,
    // until the earliest valid marker would expire.
    wire [7:0] candidates = enabled & ~members & ~refused;
    wire [7:0] start_markers = candidates & valid_marker;
    wire       start = !running && start_markers != 8'd0
                       && ((candidates & ~lane_los & ~valid_marker) == 8'd0 || (start_markers & expiring) != 8'd0);

    // Read decision, and the pause in front of a boundary
    reg        at_boundary;
    reg [21:0] reads_to_boundary;

    wire       readable = &ready;
    wire       abort = |at_limit;
    wire       evaluate = running && readable && at_boundary;
    wire [7:0] refuse = {8{evaluate}} & (lost | (late & ({8{abort}} | overdue)));
    wire [7:0] still_late = late & ~refuse;
    wire [7:0] first_wait = {8{evaluate}} & still_late & ~waited;
    wire       wait_late = evaluate && still_late != 8'd0;
    wire       group_read = running && readable && !wait_late;
    wire       boundary_read = group_read && at_boundary;

    // Commands
    wire [7:0] joining = start ? start_markers : {8{boundary_read}} & candidates & valid_marker;
    wire [7:0] leaving = drain | ({8{boundary_read}} & members & ~enabled);
    wire [7:0] member_read = {8{group_read}} & members & ~leaving;
    wire [7:0] members_next = (members | joining) & ~leaving;

    always @(posedge core_clk) begin
        if (!core_reset_n) begin
            aln_read <= 8'd0;
            aln_join <= 8'd0;
        end else begin
            aln_read <= joining | member_read;
            aln_join <= joining | leaving;
        end
    end

    // Counts and markers. The sums with and without a read are formed from
    // the registers in parallel with the decision, which only selects one.
    reg [8:0]  kept;
    reg [8:0]  taken;
    reg [71:0] counts_next;
    reg [7:0]  beyond_next;

    always @(*) begin
        for (index = 0; index < 8; index = index + 1) begin
            kept = written[index] ? counts[9*index +: 9] + 9'd1 : counts[9*index +: 9];
            taken = written[index] ? counts[9*index +: 9] : counts[9*index +: 9] - 9'd1;
            if (members[index] && !leaving[index]) begin
                counts_next[9*index +: 9] = member_read[index] ? taken : kept;
                if (member_read[index]) begin
                    beyond_next[index] = beyond[index] && (written[index] || |(counts[9*index +: 9] ^ LIMIT));
                end else begin
                    beyond_next[index] = beyond[index] || (written[index] && at_limit_less_one[index]);
                end
            end else if (joining[index]) begin
                counts_next[9*index +: 9] = marked[index] ? 9'd0 : taken;
                beyond_next[index] = 1'b0;
            end else if (leaving[index] || refuse[index] || first_wait[index]) begin
                counts_next[9*index +: 9] = 9'd0;
                beyond_next[index] = 1'b0;
            end else begin
                counts_next[9*index +: 9] = marker_counts[9*index +: 9];
                beyond_next[index] = !marked[index] && (beyond[index] || (written[index] && (has_marker[index] || waited[index])
                                                                          && at_limit_less_one[index]));
            end
        end
    end

    always @(posedge core_clk) begin
        if (!core_reset_n) begin
            counts <= 72'd0;
            beyond <= 8'd0;
            has_marker <= 8'd0;
            waited <= 8'd0;
        end else begin
            counts <= counts_next;
            beyond <= beyond_next;
            has_marker <= (has_marker | marked) & write_on & ~members_next & ~refuse & ~first_wait;
            if (!running || members_next == 8'd0) begin
                waited <= 8'd0;
            end else if (evaluate) begin
                waited <= still_late;
            end
        end
    end

    // Group state
    always @(posedge core_clk) begin
        if (!core_reset_n) begin
            members <= 8'd0;
            running <= 1'b0;
            paused <= 1'b0;
            refused <= 8'd0;
            add_refused <= 1'b0;
        end else begin
            members <= members_next;
            running <= (running || start) && members_next != 8'd0;
            if (members_next == 8'd0) begin
                paused <= 1'b0;
            end else if (evaluate) begin
                paused <= wait_late;
            end
            refused <= refuse | (refused & ~{8{clear_refusals}});
            add_refused <= refuse != 8'd0;
        end
    end

    // Boundary count
    always @(posedge core_clk) begin
        if (!core_reset_n) begin
            at_boundary <= 1'b0;
            reads_to_boundary <= 22'd0;
        end else if (start || boundary_read) begin
            at_boundary <= 1'b0;
            reads_to_boundary <= multiframe_reads;
        end else if (group_read) begin
            at_boundary <= reads_to_boundary == 22'd1;
            reads_to_boundary <= reads_to_boundary - 22'd1;
        end
    end

    // Status
    always @(posedge core_clk) begin
        valid_markers <= valid_marker;
    end

endmodule
