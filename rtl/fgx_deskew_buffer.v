`include "fgx_defs.vh"

// Deskew buffer of one lane. The write side starts at a multiframe start and
// realigns the words, so that every entry holds an aligned pair of blocks
// with the earlier one as block 0, and writes the payloads into the macro
// banks and the sync headers into flops. The read side follows the aligner's
// commands from the recorded multiframe-start entry on, and the fill count
// stops the write side before it overwrites an entry that was not read. With
// each multiframe-start entry we record the locator's vote of C and CR, which
// a join hands to the tagger.

module fgx_deskew_buffer #(
    parameter DEPTH = `FGX_DESKEW_DEPTH
) (
    input  wire         clock,
    input  wire         reset_n,
    input  wire         scan_en,
    input  wire         lane_enable,
    input  wire [131:0] located_data,
    input  wire         located_valid,
    input  wire [1:0]   located_mf_start,
    input  wire         located_frame_lock,
    input  wire         located_mf_lock,
    input  wire         located_los,
    input  wire         located_vote_c,
    input  wire         located_vote_cr,
    input  wire         read_command,
    input  wire         join_command,
    input  wire         join_select_address,
    input  wire         join_select_pointer,
    output reg  [131:0] read_data,
    output reg          read_valid,
    output reg          read_join,
    output reg          read_join_c,
    output reg          read_join_cr,
    output wire         aln_wr,
    output wire         aln_mf,
    output wire [8:0]   aln_fill,
    output wire         sts_wr_on,
    output wire         sts_ovf
);

    localparam BANKS = DEPTH / `FGX_MACRO_DEPTH;
    localparam integer FULL = DEPTH;
    localparam [BANKS-1:0] FIRST_BANK = 1;

    genvar bank;
    genvar entry;

    // Bank pointers are one-hot and wrap after the last bank, so depths of
    // 192 and 320 need no modulo arithmetic.
    function [BANKS-1:0] next_bank;
        input [BANKS-1:0] current;
        begin
            next_bank = {current[BANKS-2:0], current[BANKS-1]};
        end
    endfunction

    // membership and read pointer
    reg             member;
    reg [BANKS-1:0] read_bank;
    reg [5:0]       read_index;
    reg [5:0]       sync_index;
    reg [BANKS-1:0] mf_bank;
    reg [5:0]       mf_index;
    reg [3:0]       mf_sync;
    reg             mf_vote_c;
    reg             mf_vote_cr;

    wire joining = join_command && read_command;
    wire leave = join_command && !read_command;
    wire read_accept = read_command && (join_command || member);

    // The join reaches the macro address and the read pointer through copies
    // of the command register of their own, and the pointer increments are
    // formed from the registers ahead of the command. So the join only
    // selects between finished values, and the macro address net carries no
    // pointer logic.
    wire [5:0]       read_index_next = read_index + 6'd1;
    wire [BANKS-1:0] read_bank_next = (read_index == 6'd63) ? next_bank(read_bank) : read_bank;
    wire [5:0]       mf_index_next = mf_index + 6'd1;
    wire [BANKS-1:0] mf_bank_next = (mf_index == 6'd63) ? next_bank(mf_bank) : mf_bank;

    wire [5:0]       select_index = join_select_address ? mf_index : read_index;
    wire [BANKS-1:0] select_bank = join_select_pointer ? mf_bank : read_bank;
    wire [BANKS-1:0] member_bank = member ? read_bank : {BANKS{1'b0}};
    wire [BANKS-1:0] bank_read = read_command ? (join_select_pointer ? mf_bank : member_bank) : {BANKS{1'b0}};

    always @(posedge clock) begin
        if (!reset_n) begin
            member <= 1'b0;
        end else if (join_command) begin
            member <= read_command;
        end
    end

    always @(posedge clock) begin
        if (!reset_n) begin
            read_bank <= FIRST_BANK;
            read_index <= 6'd0;
        end else if (read_accept) begin
            read_bank <= join_select_pointer ? mf_bank_next : read_bank_next;
            read_index <= join_select_pointer ? mf_index_next : read_index_next;
        end
    end

    // A copy of the read index drives the sync-header select, whose fanout
    // would otherwise delay the macro read address. It takes the join from
    // the address copy, so that synthesis does not merge it with the index.
    always @(posedge clock) begin
        if (!reset_n) begin
            sync_index <= 6'd0;
        end else if (read_accept) begin
            sync_index <= join_select_address ? mf_index_next : read_index_next;
        end
    end

    // write side
    reg             write_on;
    reg             write_realign;
    reg [65:0]      held_block;
    reg             held_mf;
    reg             overflow;
    reg [BANKS-1:0] write_bank;
    reg [5:0]       write_index;
    reg [8:0]       since_mf;
    reg [8:0]       occupancy;
    reg             write_valid;
    reg             stage2_valid;
    reg             stage2_join;

    wire [65:0] block0 = located_data[65:0];
    wire [65:0] block1 = located_data[131:66];

    // A join reaches the member flag three cycles after the aligner decided
    // it on the enable that it captured at the same edge as our input
    // register. A disable that lands in between must not stop the new
    // member, so a lane that is not a member stops only once the enable was
    // also low in the cycle before and no join is arriving.
    reg enable_before;

    always @(posedge clock) begin
        enable_before <= lane_enable;
    end

    wire disabled = !member && !joining && !lane_enable && !enable_before;
    wire write_stop = !located_frame_lock || !located_mf_lock || located_los || disabled;
    wire start = !write_on && located_valid && (located_mf_start != 2'b00) && located_mf_lock && !located_los && lane_enable && !member;
    wire start_in_block1 = start && !located_mf_start[0];
    wire realigned = write_on && write_realign;
    wire write_request = (write_on && !write_stop && located_valid) || (start && located_mf_start[0]);

    // Full counts the write and read decisions still pending.
    wire full_before = (occupancy == FULL[8:0]);
    wire full_less_one = (occupancy == FULL[8:0] - 9'd1);
    wire full = !stage2_join && ((full_before && (write_valid == stage2_valid)) || (full_less_one && write_valid && !stage2_valid));
    wire overflow_now = write_request && member && full && !read_accept;
    wire write_go = write_request && !overflow_now;

    // A realigned entry takes block 1 of the previous valid word as its block 0.
    wire [65:0] entry_block0 = realigned ? held_block : block0;
    wire [65:0] entry_block1 = realigned ? block0 : block1;
    wire        entry_mf = realigned ? held_mf : located_mf_start[0];

    always @(posedge clock) begin
        if (!reset_n) begin
            write_on <= 1'b0;
        end else if (start) begin
            write_on <= 1'b1;
        end else if (write_stop || overflow_now) begin
            write_on <= 1'b0;
        end
    end

    always @(posedge clock) begin
        if (start) begin
            write_realign <= start_in_block1;
        end
    end

    wire hold_clock;

    fgx_clock_gate u_hold_gate (
        .clock       (clock),
        .enable      (located_valid && (start_in_block1 || realigned)),
        .scan_en     (scan_en),
        .gated_clock (hold_clock)
    );

    always @(posedge hold_clock) begin
        held_block <= block1;
        held_mf <= located_mf_start[1];
    end

    always @(posedge clock) begin
        if (!reset_n || leave) begin
            overflow <= 1'b0;
        end else if (overflow_now) begin
            overflow <= 1'b1;
        end
    end

    // write pointer and multiframe record
    always @(posedge clock) begin
        if (!reset_n) begin
            write_bank <= FIRST_BANK;
            write_index <= 6'd0;
        end else if (write_go) begin
            write_bank <= (write_index == 6'd63) ? next_bank(write_bank) : write_bank;
            write_index <= write_index + 6'd1;
        end
    end

    always @(posedge clock) begin
        if (!reset_n) begin
            mf_bank <= FIRST_BANK;
            mf_index <= 6'd0;
            mf_sync <= 4'd0;
            mf_vote_c <= 1'b0;
            mf_vote_cr <= 1'b0;
        end else if (write_go && entry_mf) begin
            mf_bank <= write_bank;
            mf_index <= write_index;
            mf_sync <= {entry_block1[65:64], entry_block0[65:64]};
            mf_vote_c <= located_vote_c;
            mf_vote_cr <= located_vote_cr;
        end
    end

    always @(posedge clock) begin
        if (!reset_n) begin
            since_mf <= 9'd0;
        end else if (write_go) begin
            if (entry_mf) begin
                since_mf <= 9'd1;
            end else if (since_mf != 9'h1FF) begin
                since_mf <= since_mf + 9'd1;
            end
        end
    end

    // The fill count trails the write and read decisions by one cycle and is
    // fed from their registers, so the late write decision never reaches an
    // adder. A join starts it from the entries written since the multiframe
    // start, less the one that the join reads.
    always @(posedge clock) begin
        if (!reset_n || !member) begin
            occupancy <= 9'd0;
        end else if (stage2_join) begin
            occupancy <= since_mf - 9'd1;
        end else begin
            occupancy <= occupancy + {8'd0, write_valid} - {8'd0, stage2_valid};
        end
    end

    // write register
    reg             write_mf;
    reg [BANKS-1:0] write_register_bank;
    reg [5:0]       write_register_index;
    reg [127:0]     write_payload;
    reg [3:0]       write_sync;
    wire            write_clock;

    fgx_clock_gate u_write_register_gate (
        .clock       (clock),
        .enable      (write_go),
        .scan_en     (scan_en),
        .gated_clock (write_clock)
    );

    always @(posedge write_clock) begin
        write_register_bank <= write_bank;
        write_register_index <= write_index;
        write_payload <= {entry_block1[63:0], entry_block0[63:0]};
        write_sync <= {entry_block1[65:64], entry_block0[65:64]};
    end

    always @(posedge clock) begin
        if (!reset_n) begin
            write_valid <= 1'b0;
            write_mf <= 1'b0;
        end else begin
            write_valid <= write_go;
            write_mf <= write_go && entry_mf;
        end
    end

    // The kit's flops have only an inverted output, so every port register
    // holds the inverse and its QN pin drives the port with no inverter.
    reg       aln_wr_n;
    reg       aln_mf_n;
    reg [8:0] aln_fill_n;
    reg       sts_wr_on_n;
    reg       sts_ovf_n;

    assign aln_wr = ~aln_wr_n;
    assign aln_mf = ~aln_mf_n;
    assign aln_fill = ~aln_fill_n;
    assign sts_wr_on = ~sts_wr_on_n;
    assign sts_ovf = ~sts_ovf_n;

    // port registers
    always @(posedge clock) begin
        if (!reset_n) begin
            aln_wr_n <= 1'b1;
            aln_mf_n <= 1'b1;
            aln_fill_n <= 9'h1FF;
            sts_wr_on_n <= 1'b1;
            sts_ovf_n <= 1'b1;
        end else begin
            aln_wr_n <= ~write_valid;
            aln_mf_n <= ~write_mf;
            aln_fill_n <= ~occupancy;
            sts_wr_on_n <= ~write_on;
            sts_ovf_n <= ~overflow;
        end
    end

    // payload banks
    wire [64*BANKS-1:0] bank_payload0;
    wire [64*BANKS-1:0] bank_payload1;

    generate
        for (bank = 0; bank < BANKS; bank = bank + 1) begin : g_bank
            wire bank_write = write_valid && write_register_bank[bank];

            fgx_sram_64x64 u_block0 (
                .clock         (clock),
                .scan_en       (scan_en),
                .read_enable   (bank_read[bank]),
                .read_address  (select_index),
                .read_data     (bank_payload0[64*bank +: 64]),
                .write_enable  (bank_write),
                .write_address (write_register_index),
                .write_data    (write_payload[63:0])
            );

            fgx_sram_64x64 u_block1 (
                .clock         (clock),
                .scan_en       (scan_en),
                .read_enable   (bank_read[bank]),
                .read_address  (select_index),
                .read_data     (bank_payload1[64*bank +: 64]),
                .write_enable  (bank_write),
                .write_address (write_register_index),
                .write_data    (write_payload[127:64])
            );
        end
    endgenerate

    // sync header flops, one clock gate an entry
    wire [63:0]      index_decode = write_valid ? (64'd1 << write_register_index) : 64'd0;
    wire [4*DEPTH-1:0] sync_headers;

    generate
        for (entry = 0; entry < DEPTH; entry = entry + 1) begin : g_sync
            wire      entry_clock;
            reg [3:0] stored;

            fgx_clock_gate u_gate (
                .clock       (clock),
                .enable      (write_register_bank[entry / 64] && index_decode[entry % 64]),
                .scan_en     (scan_en),
                .gated_clock (entry_clock)
            );

            always @(posedge entry_clock) begin
                stored <= write_sync;
            end

            assign sync_headers[4*entry +: 4] = stored;
        end
    endgenerate

    // Sync header select, 64:1 in each bank and then across the banks. It
    // runs from the read pointer alone, and a join takes the sync headers
    // recorded with its entry instead.
    wire [4*BANKS+3:0] sync_chain;

    assign sync_chain[3:0] = 4'd0;

    generate
        for (bank = 0; bank < BANKS; bank = bank + 1) begin : g_sync_select
            wire [3:0] bank_sync = sync_headers[256*bank + 4*sync_index +: 4];

            assign sync_chain[4*bank+4 +: 4] = sync_chain[4*bank +: 4] | (read_bank[bank] ? bank_sync : 4'd0);
        end
    endgenerate

    reg [3:0] stage2_sync;

    always @(posedge clock) begin
        stage2_sync <= join_select_address ? mf_sync : sync_chain[4*BANKS +: 4];
    end

    // read stage 2
    reg [BANKS-1:0] stage2_bank;
    reg             stage2_vote_c;
    reg             stage2_vote_cr;

    always @(posedge clock) begin
        stage2_bank <= select_bank;
        stage2_vote_c <= mf_vote_c;
        stage2_vote_cr <= mf_vote_cr;
    end

    always @(posedge clock) begin
        if (!reset_n) begin
            stage2_valid <= 1'b0;
            stage2_join <= 1'b0;
        end else begin
            stage2_valid <= read_accept;
            stage2_join <= joining;
        end
    end

    // depth mux in the macro read cycle
    wire [128*BANKS+127:0] entry_chain;

    assign entry_chain[127:0] = 128'd0;

    generate
        for (bank = 0; bank < BANKS; bank = bank + 1) begin : g_depth_select
            wire [127:0] bank_entry = {bank_payload1[64*bank +: 64], bank_payload0[64*bank +: 64]};

            assign entry_chain[128*bank+128 +: 128] = entry_chain[128*bank +: 128] | (stage2_bank[bank] ? bank_entry : 128'd0);
        end
    endgenerate

    wire [127:0] entry_payload = entry_chain[128*BANKS +: 128];

    // read register
    always @(posedge clock) begin
        read_data <= {stage2_sync[3:2], entry_payload[127:64], stage2_sync[1:0], entry_payload[63:0]};
        read_join_c <= stage2_vote_c;
        read_join_cr <= stage2_vote_cr;
    end

    always @(posedge clock) begin
        if (!reset_n) begin
            read_valid <= 1'b0;
            read_join <= 1'b0;
        end else begin
            read_valid <= stage2_valid;
            read_join <= stage2_join;
        end
    end

endmodule
