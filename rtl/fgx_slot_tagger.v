`include "fgx_defs.vh"

// Slot tagger of one lane. It counts block positions on the read side from
// the multiframe start that a join reads, tags overhead blocks with slot 255
// and data blocks with their slot and the client number from calendar A or
// B. It checks the CRC of the overhead it reads and learns both calendars
// from good frames. An entry of the calendar in use is learned once after a
// join, and the calendars switch at multiframe starts.

module fgx_slot_tagger (
    input  wire         clock,
    input  wire         reset_n,
    input  wire         scan_en,
    input  wire [14:0]  reload_after_block0,
    input  wire [14:0]  reload_after_block1,
    input  wire [2:0]   lane_id,
    input  wire         calendar_arm,
    input  wire [131:0] read_data,
    input  wire         read_valid,
    input  wire         read_join,
    input  wire         read_join_c,
    input  wire         read_join_cr,
    output wire [131:0] cli_block,
    output wire [31:0]  cli_client,
    output wire [15:0]  cli_slot,
    output wire         cli_valid,
    output wire         sts_rx_c,
    output wire         sts_rx_cr,
    output wire         sts_cal_rx,
    output wire         sts_cal_in_use
);

    localparam SLOTS = `FGX_CALENDAR_SLOTS;
    localparam [4:0] LAST_SLOT = SLOTS - 1;
    localparam [4:0] SECOND_LAST_SLOT = SLOTS - 2;

    genvar slot;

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

    // lane slot base
    reg [7:0] slot_base;

    always @(posedge clock) begin
        slot_base <= ({5'd0, lane_id} << 4) + ({5'd0, lane_id} << 2);
    end

    // position state
    reg [14:0] blocks_to_overhead;
    reg [2:0]  block_in_frame;
    reg [4:0]  frame_number;
    reg [4:0]  slot_count;
    reg        calendar_in_use;
    reg        voted_c;
    reg        voted_cr;

    // The joined entry's block 0 is the multiframe start, so a join restarts
    // every count at position 0 of frame 0.
    wire [14:0] position = read_join ? 15'd0 : blocks_to_overhead;
    wire [2:0]  overhead_index = read_join ? 3'd0 : block_in_frame;
    wire [4:0]  data_slot = read_join ? 5'd0 : slot_count;

    wire overhead0 = (position == 15'd0);
    wire overhead1 = (position == 15'd1);
    wire overhead = overhead0 || overhead1;
    wire frame_start = overhead && (overhead_index == 3'd0);
    wire [4:0] frame_following = read_join ? 5'd0 : frame_number + 5'd1;
    wire [4:0] overhead_frame = frame_start ? frame_following : frame_number;
    wire mf_start = overhead0 && frame_start && (frame_following == 5'd0);

    // slots of the two blocks
    wire [4:0] slot_plus1 = (data_slot == LAST_SLOT) ? 5'd0 : data_slot + 5'd1;
    wire [4:0] slot_plus2 = (data_slot == SECOND_LAST_SLOT) ? 5'd0 : (data_slot == LAST_SLOT) ? 5'd1 : data_slot + 5'd2;
    wire [4:0] index0 = data_slot;
    wire [4:0] index1 = overhead0 ? data_slot : slot_plus1;
    wire [7:0] tag0 = overhead0 ? `FGX_OVERHEAD_SLOT : slot_base + {3'd0, index0};
    wire [7:0] tag1 = overhead1 ? `FGX_OVERHEAD_SLOT : slot_base + {3'd0, index1};

    // calendar switch
    wire switch_calendar = read_valid && !read_join && mf_start && (voted_c != calendar_in_use);
    wire entry_calendar = read_join ? read_join_c : (mf_start ? voted_c : calendar_in_use);

    wire position_clock;

    fgx_clock_gate u_position_gate (
        .clock       (clock),
        .enable      (read_valid),
        .scan_en     (scan_en),
        .gated_clock (position_clock)
    );

    always @(posedge position_clock) begin
        blocks_to_overhead <= overhead0 ? reload_after_block0 : (overhead1 ? reload_after_block1 : position - 15'd2);
        block_in_frame <= overhead ? overhead_index + 3'd1 : overhead_index;
        slot_count <= overhead ? slot_plus1 : slot_plus2;
    end

    // The frame count names the calendar entry that a good frame writes,
    // so it starts from a reset value.
    always @(posedge clock) begin
        if (!reset_n) begin
            frame_number <= 5'd0;
        end else if (read_valid) begin
            frame_number <= overhead_frame;
        end
    end

    always @(posedge clock) begin
        if (!reset_n) begin
            calendar_in_use <= 1'b0;
        end else if (read_valid) begin
            calendar_in_use <= entry_calendar;
        end
    end

    // The lookup select is registered one-hot per calendar and slot, so
    // that no select bit fans out to the whole of both calendars.
    wire unassigned0 = overhead0 || read_join;
    wire unassigned1 = overhead1 || read_join;
    wire [SLOTS-1:0] slot_decode0 = unassigned0 ? {SLOTS{1'b0}} : ({{(SLOTS-1){1'b0}}, 1'b1} << index0);
    wire [SLOTS-1:0] slot_decode1 = unassigned1 ? {SLOTS{1'b0}} : ({{(SLOTS-1){1'b0}}, 1'b1} << index1);

    // stage 4 register
    reg [131:0] stage4_data;
    reg         stage4_valid;
    reg         stage4_join;
    reg [7:0]   stage4_tag0;
    reg [7:0]   stage4_tag1;
    reg [SLOTS-1:0] stage4_select_a0;
    reg [SLOTS-1:0] stage4_select_b0;
    reg [SLOTS-1:0] stage4_select_a1;
    reg [SLOTS-1:0] stage4_select_b1;
    reg         stage4_unassigned0;
    reg         stage4_unassigned1;
    reg         stage4_join_cr;

    always @(posedge clock) begin
        stage4_data <= read_data;
        stage4_tag0 <= tag0;
        stage4_tag1 <= tag1;
        stage4_select_a0 <= entry_calendar ? {SLOTS{1'b0}} : slot_decode0;
        stage4_select_b0 <= entry_calendar ? slot_decode0 : {SLOTS{1'b0}};
        stage4_select_a1 <= entry_calendar ? {SLOTS{1'b0}} : slot_decode1;
        stage4_select_b1 <= entry_calendar ? slot_decode1 : {SLOTS{1'b0}};
        stage4_unassigned0 <= unassigned0;
        stage4_unassigned1 <= unassigned1;
        stage4_join_cr <= read_join_cr;
    end

    always @(posedge clock) begin
        if (!reset_n) begin
            stage4_valid <= 1'b0;
            stage4_join <= 1'b0;
        end else begin
            stage4_valid <= read_valid;
            stage4_join <= read_valid && read_join;
        end
    end

    // Read side CRC in two steps, as in the locator. Each overhead block's
    // own term is formed from the read register, and the tag cycle adds it
    // to the remainder, which is zero for a good frame. So a good frame's
    // entry is written at the end of the tag cycle of its block 2, and the
    // next read looks it up.
    wire [63:0] overhead_payload = overhead1 ? read_data[129:66] : read_data[63:0];
    wire [63:0] overhead_crc_input = (overhead_index == 3'd2) ? {overhead_payload[47:0], overhead_payload[63:48]} : overhead_payload;
    wire [1:0]  overhead_flags = overhead_payload[9:8];
    wire [31:0] overhead_clients = overhead_payload[47:16];

    wire term_load = read_valid && overhead && (overhead_index < 3'd3);
    wire term_clock;

    reg [15:0] term_crc;
    reg        term_valid;
    reg [1:0]  term_block;
    reg [4:0]  term_frame;
    reg        term_c;
    reg        term_cr;
    reg [15:0] term_client_a;
    reg [15:0] term_client_b;

    fgx_clock_gate u_term_gate (
        .clock       (clock),
        .enable      (term_load),
        .scan_en     (scan_en),
        .gated_clock (term_clock)
    );

    always @(posedge term_clock) begin
        term_crc <= crc_step64(16'h0000, overhead_crc_input);
        term_block <= overhead_index[1:0];
        term_frame <= overhead_frame;
        term_c <= overhead_flags[0];
        term_cr <= overhead_flags[1];
        term_client_a <= overhead_clients[15:0];
        term_client_b <= overhead_clients[31:16];
    end

    always @(posedge clock) begin
        if (!reset_n) begin
            term_valid <= 1'b0;
        end else begin
            term_valid <= term_load;
        end
    end

    reg [15:0] crc_state;
    reg        c_copy0;
    reg        c_copy1;

    wire [15:0] crc_remainder = crc_step64(crc_state, 64'd0) ^ term_crc;
    wire        frame_good = term_valid && (term_block == 2'd2) && (crc_remainder == 16'h0000);
    wire        c_vote = (c_copy0 && c_copy1) || (c_copy0 && term_c) || (c_copy1 && term_c);

    always @(posedge clock) begin
        if (term_valid && (term_block != 2'd2)) begin
            crc_state <= (term_block == 2'd0) ? term_crc : crc_remainder;
        end
    end

    always @(posedge clock) begin
        if (term_valid && (term_block == 2'd0)) begin
            c_copy0 <= term_c;
        end
    end

    always @(posedge clock) begin
        if (term_valid && (term_block == 2'd1)) begin
            c_copy1 <= term_c;
        end
    end

    // A join resets both calendars and the vote in its tag cycle. A frame
    // read before the join is learned in an earlier cycle, so nothing of it
    // remains.
    wire reset_calendars = stage4_join;

    // The term registers hold the good frame's fields until the next
    // frame's first overhead block, so the calendars and the vote are
    // written from them directly.
    wire [SLOTS-1:0] learn_slot = frame_good ? ({{(SLOTS-1){1'b0}}, 1'b1} << term_frame) : {SLOTS{1'b0}};
    wire             cr_change = frame_good && (term_cr != voted_cr);

    // A join takes C and CR from the write side's vote before the joined
    // multiframe start. The calendar in use was loaded with that C in the
    // cycle before.
    always @(posedge clock) begin
        if (!reset_n) begin
            voted_c <= 1'b0;
            voted_cr <= 1'b0;
        end else if (reset_calendars) begin
            voted_c <= calendar_in_use;
            voted_cr <= stage4_join_cr;
        end else if (frame_good) begin
            voted_c <= c_vote;
            voted_cr <= term_cr;
        end
    end

    // written bits
    reg [SLOTS-1:0] written_a;
    reg [SLOTS-1:0] written_b;

    wire             in_use_b = calendar_in_use;
    wire [SLOTS-1:0] learn_a = learn_slot & (in_use_b ? {SLOTS{!calendar_arm}} : ~written_a);
    wire [SLOTS-1:0] learn_b = learn_slot & (in_use_b ? ~written_b : {SLOTS{!calendar_arm}});
    wire             clear_a = (switch_calendar && !in_use_b) || (cr_change && in_use_b);
    wire             clear_b = (switch_calendar && in_use_b) || (cr_change && !in_use_b);

    always @(posedge clock) begin
        if (!reset_n || reset_calendars) begin
            written_a <= {SLOTS{1'b0}};
            written_b <= {SLOTS{1'b0}};
        end else begin
            written_a <= (clear_a ? {SLOTS{1'b0}} : written_a) | learn_a;
            written_b <= (clear_b ? {SLOTS{1'b0}} : written_b) | learn_b;
        end
    end

    // calendars A and B, one clock gate an entry
    wire [15:0]         client_a_next = reset_calendars ? `FGX_UNASSIGNED_CLIENT : term_client_a;
    wire [15:0]         client_b_next = reset_calendars ? `FGX_UNASSIGNED_CLIENT : term_client_b;
    wire [16*SLOTS-1:0] calendar_a;
    wire [16*SLOTS-1:0] calendar_b;

    generate
        for (slot = 0; slot < SLOTS; slot = slot + 1) begin : g_calendar
            wire       clock_a;
            wire       clock_b;
            reg [15:0] client_a;
            reg [15:0] client_b;

            fgx_clock_gate u_gate_a (
                .clock       (clock),
                .enable      (reset_calendars || learn_a[slot]),
                .scan_en     (scan_en),
                .gated_clock (clock_a)
            );

            fgx_clock_gate u_gate_b (
                .clock       (clock),
                .enable      (reset_calendars || learn_b[slot]),
                .scan_en     (scan_en),
                .gated_clock (clock_b)
            );

            always @(posedge clock_a) begin
                client_a <= client_a_next;
            end

            always @(posedge clock_b) begin
                client_b <= client_b_next;
            end

            assign calendar_a[16*slot +: 16] = client_a;
            assign calendar_b[16*slot +: 16] = client_b;
        end
    endgenerate

    // Block 2 is always block 0 of its entry, so the data block beside it is
    // slot 0, looked up in the cycle in which the frame is learned. That
    // lookup takes slot 0's new entry.
    wire [15:0] learning_a0 = learn_a[0] ? term_client_a : calendar_a[15:0];
    wire [15:0] learning_b0 = learn_b[0] ? term_client_b : calendar_b[15:0];

    // client lookup
    wire [16*SLOTS+15:0] lookup_chain0;
    wire [16*SLOTS+15:0] lookup_chain1;

    assign lookup_chain0[15:0] = 16'd0;
    assign lookup_chain1[15:0] = 16'd0;

    generate
        for (slot = 0; slot < SLOTS; slot = slot + 1) begin : g_lookup
            wire [15:0] entry_a = calendar_a[16*slot +: 16];
            wire [15:0] entry_b = calendar_b[16*slot +: 16];
            wire [15:0] entry1_a = (slot == 0) ? learning_a0 : entry_a;
            wire [15:0] entry1_b = (slot == 0) ? learning_b0 : entry_b;
            wire [15:0] hit0 = ({16{stage4_select_a0[slot]}} & entry_a) | ({16{stage4_select_b0[slot]}} & entry_b);
            wire [15:0] hit1 = ({16{stage4_select_a1[slot]}} & entry1_a) | ({16{stage4_select_b1[slot]}} & entry1_b);

            assign lookup_chain0[16*slot+16 +: 16] = lookup_chain0[16*slot +: 16] | hit0;
            assign lookup_chain1[16*slot+16 +: 16] = lookup_chain1[16*slot +: 16] | hit1;
        end
    endgenerate

    // Overhead blocks and the joined entry select no slot and read all ones,
    // which is the unassigned client number.
    wire [15:0] client0 = lookup_chain0[16*SLOTS +: 16] | {16{stage4_unassigned0}};
    wire [15:0] client1 = lookup_chain1[16*SLOTS +: 16] | {16{stage4_unassigned1}};

    // The kit's flops have only an inverted output, so every port register
    // holds the inverse and its QN pin drives the port with no inverter.
    reg [131:0] cli_block_n;
    reg [31:0]  cli_client_n;
    reg [15:0]  cli_slot_n;
    reg         cli_valid_n;
    reg         sts_rx_c_n;
    reg         sts_rx_cr_n;
    reg         sts_cal_rx_n;
    reg         sts_cal_in_use_n;

    assign cli_block = ~cli_block_n;
    assign cli_client = ~cli_client_n;
    assign cli_slot = ~cli_slot_n;
    assign cli_valid = ~cli_valid_n;
    assign sts_rx_c = ~sts_rx_c_n;
    assign sts_rx_cr = ~sts_rx_cr_n;
    assign sts_cal_rx = ~sts_cal_rx_n;
    assign sts_cal_in_use = ~sts_cal_in_use_n;

    // port registers
    always @(posedge clock) begin
        cli_block_n <= ~stage4_data;
        cli_slot_n <= ~{stage4_tag1, stage4_tag0};
        cli_client_n <= ~{client1, client0};
    end

    always @(posedge clock) begin
        if (!reset_n) begin
            cli_valid_n <= 1'b1;
            sts_rx_c_n <= 1'b1;
            sts_rx_cr_n <= 1'b1;
            sts_cal_rx_n <= 1'b1;
            sts_cal_in_use_n <= 1'b1;
        end else begin
            cli_valid_n <= ~stage4_valid;
            sts_rx_c_n <= ~voted_c;
            sts_rx_cr_n <= ~voted_cr;
            sts_cal_rx_n <= in_use_b ? ~&written_a : ~&written_b;
            sts_cal_in_use_n <= ~calendar_in_use;
        end
    end

endmodule
