`include "fgx_defs.vh"

// Overhead locator of one lane. It searches both blocks of every valid word
// for the frame marker, confirms it eight overhead periods later and from
// then on counts blocks to the next expected overhead block. The CRC-16 of
// every frame is accumulated one overhead block a cycle and checked at block
// 2, and every good frame updates the vote of C and CR that the write side
// records with each multiframe start. Multiframe lock comes from the OMF of
// two good frames in a row, and loss of signal drops both locks.

module fgx_oh_locator (
    input  wire         clock,
    input  wire         reset_n,
    input  wire         scan_en,
    input  wire         search_restart,
    input  wire [14:0]  reload_after_block0,
    input  wire [14:0]  reload_after_block1,
    input  wire [131:0] word_data,
    input  wire         word_valid,
    output reg  [131:0] located_data,
    output reg          located_valid,
    output reg  [1:0]   located_mf_start,
    output reg          located_frame_lock,
    output reg          located_mf_lock,
    output reg          located_los,
    output reg          located_vote_c,
    output reg          located_vote_cr,
    output wire         sts_frame_lock,
    output wire         sts_mf_lock,
    output wire         sts_los,
    output wire         sts_crc_err
);

    localparam integer LOS_LAST = `FGX_LOS_CYCLES - 1;

    // CRC-16 of 64 bits, polynomial 0x8005, most significant bit first
    function [15:0] crc_step64;
        input [15:0] crc;
        input [63:0] data;
        integer bit_index;
        reg [15:0] state;
        reg feedback;
        begin
            state = crc;
            for (bit_index = 63; bit_index >= 0; bit_index = bit_index - 1) begin
                feedback = state[15] ^ data[bit_index];
                state = {state[14:0], 1'b0} ^ (feedback ? 16'h8005 : 16'h0000);
            end
            crc_step64 = state;
        end
    endfunction

    // marker compare
    wire marker0 = (word_data[65:64] == `FGX_MARKER_HEADER) && (word_data[7:0] == `FGX_MARKER_BYTE) && (word_data[35:32] == `FGX_MARKER_NIBBLE);
    wire marker1 = (word_data[131:130] == `FGX_MARKER_HEADER) && (word_data[73:66] == `FGX_MARKER_BYTE) && (word_data[101:98] == `FGX_MARKER_NIBBLE);
    wire omf0 = word_data[9];
    wire omf1 = word_data[75];

    // position state
    reg         frame_lock;
    reg         candidate;
    reg         mf_lock;
    reg  [14:0] blocks_to_overhead;
    reg  [2:0]  block_in_frame;
    reg  [4:0]  frame_number;
    reg  [1:0]  missed_starts;
    reg         omf_mismatch;

    wire searching = !frame_lock && !candidate;
    wire overhead_in_block0 = (blocks_to_overhead == 15'd0);
    wire overhead_in_block1 = (blocks_to_overhead == 15'd1);
    wire overhead_here = !searching && (overhead_in_block0 || overhead_in_block1);
    wire overhead_marker = overhead_in_block1 ? marker1 : marker0;
    wire overhead_omf = overhead_in_block1 ? omf1 : omf0;
    wire frame_start = word_valid && overhead_here && (block_in_frame == 3'd0);
    wire [4:0] frame_following = frame_number + 5'd1;

    // Loss of signal is declared in every idle cycle from the timeout on. The
    // block count stops while no word comes, so the position is unknown
    // afterwards and both locks go.
    reg [4:0] idle_cycles;

    wire los_declared = !word_valid && (idle_cycles == LOS_LAST[4:0]);

    // frame lock
    wire lock_confirmed = frame_start && candidate && overhead_marker;
    wire lock_lost = frame_start && frame_lock && !overhead_marker && (missed_starts == 2'd2);
    wire frame_lock_next = ((frame_lock && !lock_lost) || lock_confirmed) && !los_declared;
    wire locked_start = frame_start && frame_lock_next;

    // The result of the CRC check at block 2, further below
    wire crc_good;

    // Each frame start records its marker and OMF, and the frame's CRC check
    // marks it good. A frame whose marker was missed never counts as good.
    reg frame_marker;
    reg frame_omf;
    reg frame_good;
    reg previous_good_omf;

    always @(posedge clock) begin
        if (searching) begin
            frame_marker <= 1'b0;
            frame_good <= 1'b0;
            previous_good_omf <= 1'b0;
        end else if (frame_start) begin
            frame_marker <= overhead_marker;
            frame_omf <= overhead_omf;
            frame_good <= 1'b0;
            previous_good_omf <= frame_good && frame_marker && frame_omf;
        end else if (crc_good) begin
            frame_good <= 1'b1;
        end
    end

    // Multiframe lock is taken at the CRC check of a good frame with OMF 0
    // after a good frame with OMF 1, which makes the current frame frame 0.
    // The start frame's own CRC is known only after its start, so the write
    // side starts at the next multiframe start. Lock is lost on two OMF
    // mismatches in a row, or on one in a frame with a good CRC, which also
    // shows a count that is a whole frame off. Both of those come after a
    // frame 0 that is a frame off, so a start also needs the OMF of frame 0
    // and of the frame before to agree with the count.
    wire omf_unexpected = (overhead_omf != frame_following[4]);
    wire good_omf_unexpected = (frame_omf != frame_number[4]);
    wire mf_acquire = crc_good && frame_lock && !mf_lock && previous_good_omf && frame_marker && !frame_omf;
    wire mf_drop = !frame_lock_next || (locked_start && mf_lock && omf_unexpected && omf_mismatch)
                   || (crc_good && mf_lock && frame_marker && good_omf_unexpected);
    wire mf_lock_next = (mf_lock && !mf_drop) || mf_acquire;
    wire mf_start = locked_start && mf_lock && !mf_drop && overhead_marker && (frame_number == 5'd31)
                    && frame_marker && !omf_mismatch && !omf_unexpected;

    always @(posedge clock) begin
        if (!reset_n || search_restart || los_declared) begin
            frame_lock <= 1'b0;
            candidate <= 1'b0;
        end else if (word_valid) begin
            frame_lock <= frame_lock_next;
            candidate <= searching ? (marker0 || marker1) : (candidate && !frame_start);
        end
    end

    always @(posedge clock) begin
        if (!reset_n || search_restart) begin
            mf_lock <= 1'b0;
        end else begin
            mf_lock <= mf_lock_next;
        end
    end

    // block counting, on a clock that runs with valid words
    wire valid_clock;

    fgx_clock_gate u_valid_gate (
        .clock       (clock),
        .enable      (word_valid),
        .scan_en     (scan_en),
        .gated_clock (valid_clock)
    );

    always @(posedge valid_clock) begin
        if (searching) begin
            blocks_to_overhead <= marker0 ? reload_after_block0 : reload_after_block1;
            block_in_frame <= 3'd1;
        end else if (overhead_here) begin
            blocks_to_overhead <= overhead_in_block0 ? reload_after_block0 : reload_after_block1;
            block_in_frame <= block_in_frame + 3'd1;
        end else begin
            blocks_to_overhead <= blocks_to_overhead - 15'd2;
        end
    end

    // frame start bookkeeping. The frame count and the OMF mismatch reach
    // the multiframe lock terms, so they start from reset values.
    always @(posedge clock) begin
        if (!reset_n) begin
            missed_starts <= 2'd0;
            frame_number <= 5'd0;
            omf_mismatch <= 1'b0;
        end else if (frame_start) begin
            missed_starts <= (overhead_marker || candidate) ? 2'd0 : missed_starts + 2'd1;
            frame_number <= frame_following;
            omf_mismatch <= mf_lock && omf_unexpected;
        end else if (mf_acquire) begin
            frame_number <= 5'd0;
        end
    end

    // loss of signal
    reg los;

    always @(posedge clock) begin
        if (!reset_n || word_valid) begin
            idle_cycles <= 5'd0;
        end else if (idle_cycles != LOS_LAST[4:0]) begin
            idle_cycles <= idle_cycles + 5'd1;
        end
    end

    always @(posedge clock) begin
        if (!reset_n || word_valid) begin
            los <= 1'b0;
        end else if (los_declared) begin
            los <= 1'b1;
        end
    end

    // locator register
    wire crc_load = word_valid && overhead_here && frame_lock_next && (block_in_frame < 3'd3);

    reg crc_valid;
    reg crc_half;

    always @(posedge valid_clock) begin
        located_data <= word_data;
    end

    always @(posedge clock) begin
        if (crc_load) begin
            crc_half <= overhead_in_block1;
        end
    end

    always @(posedge clock) begin
        if (!reset_n) begin
            located_valid <= 1'b0;
            located_mf_start <= 2'b00;
            located_frame_lock <= 1'b0;
            located_mf_lock <= 1'b0;
            located_los <= 1'b0;
            crc_valid <= 1'b0;
        end else begin
            located_valid <= word_valid;
            located_mf_start <= {mf_start && overhead_in_block1, mf_start && overhead_in_block0};
            located_frame_lock <= frame_lock_next;
            located_mf_lock <= mf_lock_next;
            located_los <= los;
            crc_valid <= crc_load;
        end
    end

    // CRC input from the locator register. The block count has already
    // stepped past the overhead block there, so the block in the frame is
    // one less. Block 2 enters with its CRC field rotated to the end, so that
    // a good frame leaves a remainder of zero.
    wire [1:0]  crc_block_in_frame = block_in_frame[1:0] - 2'd1;
    wire [63:0] crc_payload = crc_half ? located_data[129:66] : located_data[63:0];
    wire [63:0] crc_input = (crc_block_in_frame == 2'd2) ? {crc_payload[47:0], crc_payload[63:48]} : crc_payload;

    // CRC over overhead blocks 0 to 2, in two steps. The first takes each
    // block's own term, the second adds it to the remainder advanced by 64
    // bits.
    wire crc_term_clock;

    reg [15:0] crc_term;
    reg        crc_term_valid;
    reg [1:0]  crc_term_block;
    reg        crc_term_c;
    reg        crc_term_cr;
    reg [15:0] crc_state;

    fgx_clock_gate u_crc_term_gate (
        .clock       (clock),
        .enable      (crc_valid),
        .scan_en     (scan_en),
        .gated_clock (crc_term_clock)
    );

    always @(posedge crc_term_clock) begin
        crc_term <= crc_step64(16'h0000, crc_input);
        crc_term_block <= crc_block_in_frame;
        crc_term_c <= crc_payload[8];
        crc_term_cr <= crc_payload[9];
    end

    always @(posedge clock) begin
        if (!reset_n) begin
            crc_term_valid <= 1'b0;
        end else begin
            crc_term_valid <= crc_valid;
        end
    end

    wire [15:0] crc_remainder = crc_step64(crc_state, 64'd0) ^ crc_term;
    wire        crc_check = crc_term_valid && (crc_term_block == 2'd2);

    assign crc_good = crc_check && (crc_remainder == 16'h0000);

    always @(posedge clock) begin
        if (crc_term_valid && (crc_term_block != 2'd2)) begin
            crc_state <= (crc_term_block == 2'd0) ? crc_term : crc_remainder;
        end
    end

    // vote of C and CR of the last good frame
    reg c_copy0;
    reg c_copy1;

    always @(posedge clock) begin
        if (crc_term_valid && (crc_term_block == 2'd0)) begin
            c_copy0 <= crc_term_c;
        end
    end

    always @(posedge clock) begin
        if (crc_term_valid && (crc_term_block == 2'd1)) begin
            c_copy1 <= crc_term_c;
        end
    end

    always @(posedge clock) begin
        if (!reset_n) begin
            located_vote_c <= 1'b0;
            located_vote_cr <= 1'b0;
        end else if (crc_good) begin
            located_vote_c <= (c_copy0 && c_copy1) || (c_copy0 && crc_term_c) || (c_copy1 && crc_term_c);
            located_vote_cr <= crc_term_cr;
        end
    end

    // The kit's flops have only an inverted output, so every port register
    // holds the inverse and its QN pin drives the port with no inverter.
    reg sts_frame_lock_n;
    reg sts_mf_lock_n;
    reg sts_los_n;
    reg sts_crc_err_n;

    assign sts_frame_lock = ~sts_frame_lock_n;
    assign sts_mf_lock = ~sts_mf_lock_n;
    assign sts_los = ~sts_los_n;
    assign sts_crc_err = ~sts_crc_err_n;

    // status registers
    always @(posedge clock) begin
        if (!reset_n) begin
            sts_frame_lock_n <= 1'b1;
            sts_mf_lock_n <= 1'b1;
            sts_los_n <= 1'b1;
            sts_crc_err_n <= 1'b1;
        end else begin
            sts_frame_lock_n <= ~located_frame_lock;
            sts_mf_lock_n <= ~located_mf_lock;
            sts_los_n <= ~located_los;
            sts_crc_err_n <= !crc_check || (crc_remainder == 16'h0000);
        end
    end

endmodule
