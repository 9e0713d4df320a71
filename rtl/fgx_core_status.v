// Core-side status, sticky event flags and the status read mux of the
// register file. It sits at the die centre beside the aligner, so the lane
// status wires end in a capture register there and only the selected word
// crosses to the register file. An event is a pulse or an edge of the
// captured status. A W1C clear lasts a whole axi_clk cycle, so it is applied
// in its first core cycle only. It spares a bit set at the edge of the
// register write and in its own cycle, since those events are not older than
// the write.

module fgx_core_status (
    input  wire        core_clk,
    input  wire        core_reset_n,
    input  wire        axi_reset_n,

    input  wire [7:0]  sts_frame_lock,
    input  wire [7:0]  sts_mf_lock,
    input  wire [7:0]  sts_los,
    input  wire [7:0]  sts_crc_err,
    input  wire [7:0]  sts_wr_on,
    input  wire [7:0]  sts_ovf,
    input  wire [7:0]  sts_rx_c,
    input  wire [7:0]  sts_rx_cr,
    input  wire [7:0]  sts_cal_rx,
    input  wire [7:0]  sts_cal_in_use,
    input  wire [71:0] aln_fill,

    input  wire [7:0]  members,
    input  wire        running,
    input  wire        paused,
    input  wire [7:0]  refused,
    input  wire [7:0]  valid_markers,
    input  wire        add_refused,
    input  wire        cal_in_use,
    input  wire        cal_ca,
    input  wire        cal_request,
    input  wire        cal_acknowledged,
    input  wire        c_unacked,
    input  wire        c_disagree,

    input  wire        event_clear,
    input  wire [2:0]  group_event_clear,
    input  wire [31:0] lane_event_clear,

    input  wire        read_lane_page,
    input  wire [2:0]  read_lane,
    input  wire        read_event,
    output reg  [31:0] status_read_data,

    output reg  [7:0]  rx_c,
    output reg  [7:0]  rx_cr,
    output reg  [7:0]  cal_received,
    output reg  [7:0]  lane_cal_in_use,
    output reg  [7:0]  loss_of_signal
);

    // Lane status capture
    reg [7:0]  frame_lock;
    reg [7:0]  mf_lock;
    reg [7:0]  write_on;
    reg [7:0]  overflow;
    reg [71:0] fill;

    always @(posedge core_clk) begin
        if (!core_reset_n) begin
            frame_lock <= 8'd0;
            mf_lock <= 8'd0;
            loss_of_signal <= 8'd0;
            write_on <= 8'd0;
            overflow <= 8'd0;
            rx_c <= 8'd0;
            rx_cr <= 8'd0;
            cal_received <= 8'd0;
            lane_cal_in_use <= 8'd0;
            fill <= 72'd0;
        end else begin
            frame_lock <= sts_frame_lock;
            mf_lock <= sts_mf_lock;
            loss_of_signal <= sts_los;
            write_on <= sts_wr_on;
            overflow <= sts_ovf;
            rx_c <= sts_rx_c;
            rx_cr <= sts_rx_cr;
            cal_received <= sts_cal_rx;
            lane_cal_in_use <= sts_cal_in_use;
            fill <= aln_fill;
        end
    end

    // Lane events: CRC error, overflow, lock lost, loss of signal
    reg [31:0] lane_event_set;

    integer index;

    always @(*) begin
        for (index = 0; index < 8; index = index + 1) begin
            lane_event_set[4*index] = sts_crc_err[index];
            lane_event_set[4*index+1] = sts_ovf[index] & !overflow[index];
            lane_event_set[4*index+2] = (frame_lock[index] & !sts_frame_lock[index]) | (mf_lock[index] & !sts_mf_lock[index]);
            lane_event_set[4*index+3] = sts_los[index] & !loss_of_signal[index];
        end
    end

    // First core cycle of a clear
    reg clear_seen;

    always @(posedge core_clk) begin
        clear_seen <= event_clear;
    end

    wire clear_apply = event_clear & !clear_seen;
    wire flag_reset = !core_reset_n | !axi_reset_n;

    // Sticky flags, set wins over clear
    reg  [31:0] lane_events;
    reg  [2:0]  group_events;
    reg  [31:0] lane_events_set_before;
    reg  [2:0]  group_events_set_before;
    wire [2:0]  group_event_set = {add_refused, c_disagree, c_unacked};
    wire [31:0] lane_events_cleared = lane_event_clear & ~lane_events_set_before & {32{clear_apply}};
    wire [2:0]  group_events_cleared = group_event_clear & ~group_events_set_before & {3{clear_apply}};

    always @(posedge core_clk) begin
        lane_events_set_before <= lane_event_set;
        group_events_set_before <= group_event_set;
    end

    always @(posedge core_clk) begin
        if (flag_reset) begin
            lane_events <= 32'd0;
            group_events <= 3'd0;
        end else begin
            lane_events <= lane_event_set | (lane_events & ~lane_events_cleared);
            group_events <= group_event_set | (group_events & ~group_events_cleared);
        end
    end

    // Status read mux
    wire [31:0] group_status = {valid_markers, refused, 2'd0, cal_acknowledged, cal_request, cal_ca, cal_in_use, paused, running,
                                members};
    wire [24:0] lane_status = {fill[9*read_lane +: 9], 6'd0, members[read_lane], overflow[read_lane], write_on[read_lane],
                               lane_cal_in_use[read_lane], cal_received[read_lane], rx_cr[read_lane], rx_c[read_lane],
                               loss_of_signal[read_lane], mf_lock[read_lane], frame_lock[read_lane]};

    always @(*) begin
        case ({read_lane_page, read_event})
            2'b00:   status_read_data = group_status;
            2'b01:   status_read_data = {29'd0, group_events};
            2'b10:   status_read_data = {7'd0, lane_status};
            default: status_read_data = {28'd0, lane_events[4*read_lane +: 4]};
        endcase
    end

endmodule
