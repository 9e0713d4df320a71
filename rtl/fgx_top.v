// Itzehoe-FGX top: eight lane partitions with their PCS and client stages,
// the group aligner, the A/B switch sequencer and the register file

module fgx_top (
    input  wire          core_clk,
    input  wire          axi_clk,
    input  wire          core_rst_n,
    input  wire          axi_aresetn,

    input  wire [1055:0] pcs_data,
    input  wire [7:0]    pcs_valid,

    output wire [1055:0] client_block,
    output wire [255:0]  client_id,
    output wire [127:0]  client_slot,
    output wire [15:0]   client_valid,

    input  wire [15:0]   s_axi_awaddr,
    input  wire          s_axi_awvalid,
    output wire          s_axi_awready,
    input  wire [31:0]   s_axi_wdata,
    input  wire [3:0]    s_axi_wstrb,
    input  wire          s_axi_wvalid,
    output wire          s_axi_wready,
    output wire [1:0]    s_axi_bresp,
    output wire          s_axi_bvalid,
    input  wire          s_axi_bready,
    input  wire [15:0]   s_axi_araddr,
    input  wire          s_axi_arvalid,
    output wire          s_axi_arready,
    output wire [31:0]   s_axi_rdata,
    output wire [1:0]    s_axi_rresp,
    output wire          s_axi_rvalid,
    input  wire          s_axi_rready,

    output wire          cal_ca,
    output wire          cal_in_use,

    input  wire          scan_en,
    input  wire          test_mode,
    input  wire [18:0]   scan_in,
    output wire [18:0]   scan_out
);

    // Reset synchronizers
    wire core_reset_n;
    wire axi_reset_n;

    fgx_reset_sync u_core_reset_sync (
        .clock       (core_clk),
        .reset_in_n  (core_rst_n),
        .test_mode   (test_mode),
        .reset_out_n (core_reset_n)
    );

    fgx_reset_sync u_axi_reset_sync (
        .clock       (axi_clk),
        .reset_in_n  (axi_aresetn),
        .test_mode   (test_mode),
        .reset_out_n (axi_reset_n)
    );

    // Lane resets, one register per lane
    reg [7:0] lane_reset_n;

    always @(posedge core_clk) begin
        lane_reset_n <= {8{core_reset_n}};
    end

    // Lane port buses
    wire [1055:0] lane_pcs_data;
    wire [7:0]    lane_pcs_valid;
    wire [1055:0] cli_block;
    wire [255:0]  cli_client;
    wire [127:0]  cli_slot;
    wire [7:0]    cli_valid;
    wire [7:0]    aln_wr;
    wire [7:0]    aln_mf;
    wire [71:0]   aln_fill;
    wire [7:0]    aln_join;
    wire [7:0]    aln_read;
    wire [7:0]    sts_frame_lock;
    wire [7:0]    sts_mf_lock;
    wire [7:0]    sts_los;
    wire [7:0]    sts_crc_err;
    wire [7:0]    sts_wr_on;
    wire [7:0]    sts_ovf;
    wire [7:0]    sts_rx_c;
    wire [7:0]    sts_rx_cr;
    wire [7:0]    sts_cal_rx;
    wire [7:0]    sts_cal_in_use;
    wire [7:0]    client_lane_valid;

    // Group control
    wire [7:0]    members;
    wire          running;
    wire          paused;
    wire [7:0]    refused;
    wire [7:0]    valid_markers;
    wire          add_refused;
    wire [9:0]    group_spacing;
    wire          cal_acknowledged;
    wire          cal_request;
    wire          c_unacked;
    wire          c_disagree;

    // Register file
    wire [7:0]  lane_enable;
    wire        lane_enable_write;
    wire [9:0]  oh_spacing;
    wire        event_clear;
    wire [2:0]  group_event_clear;
    wire [31:0] lane_event_clear;
    wire        read_lane_page;
    wire [2:0]  read_lane;
    wire        read_event;
    wire [31:0] status_read_data;

    fgx_axi_regs u_axi_regs (
        .axi_clk           (axi_clk),
        .axi_reset_n       (axi_reset_n),
        .s_axi_awaddr      (s_axi_awaddr),
        .s_axi_awvalid     (s_axi_awvalid),
        .s_axi_awready     (s_axi_awready),
        .s_axi_wdata       (s_axi_wdata),
        .s_axi_wstrb       (s_axi_wstrb),
        .s_axi_wvalid      (s_axi_wvalid),
        .s_axi_wready      (s_axi_wready),
        .s_axi_bresp       (s_axi_bresp),
        .s_axi_bvalid      (s_axi_bvalid),
        .s_axi_bready      (s_axi_bready),
        .s_axi_araddr      (s_axi_araddr),
        .s_axi_arvalid     (s_axi_arvalid),
        .s_axi_arready     (s_axi_arready),
        .s_axi_rdata       (s_axi_rdata),
        .s_axi_rresp       (s_axi_rresp),
        .s_axi_rvalid      (s_axi_rvalid),
        .s_axi_rready      (s_axi_rready),
        .lane_enable       (lane_enable),
        .lane_enable_write (lane_enable_write),
        .oh_spacing        (oh_spacing),
        .event_clear       (event_clear),
        .group_event_clear (group_event_clear),
        .lane_event_clear  (lane_event_clear),
        .read_lane_page    (read_lane_page),
        .read_lane         (read_lane),
        .read_event        (read_event),
        .status_read_data  (status_read_data)
    );

    // Core-side status and events
    wire [7:0] rx_c;
    wire [7:0] rx_cr;
    wire [7:0] cal_received;
    wire [7:0] lane_cal_in_use;
    wire [7:0] loss_of_signal;

    fgx_core_status u_core_status (
        .core_clk          (core_clk),
        .core_reset_n      (core_reset_n),
        .axi_reset_n       (axi_reset_n),
        .sts_frame_lock    (sts_frame_lock),
        .sts_mf_lock       (sts_mf_lock),
        .sts_los           (sts_los),
        .sts_crc_err       (sts_crc_err),
        .sts_wr_on         (sts_wr_on),
        .sts_ovf           (sts_ovf),
        .sts_rx_c          (sts_rx_c),
        .sts_rx_cr         (sts_rx_cr),
        .sts_cal_rx        (sts_cal_rx),
        .sts_cal_in_use    (sts_cal_in_use),
        .aln_fill          (aln_fill),
        .members           (members),
        .running           (running),
        .paused            (paused),
        .refused           (refused),
        .valid_markers     (valid_markers),
        .add_refused       (add_refused),
        .cal_in_use        (cal_in_use),
        .cal_ca            (cal_ca),
        .cal_request       (cal_request),
        .cal_acknowledged  (cal_acknowledged),
        .c_unacked         (c_unacked),
        .c_disagree        (c_disagree),
        .event_clear       (event_clear),
        .group_event_clear (group_event_clear),
        .lane_event_clear  (lane_event_clear),
        .read_lane_page    (read_lane_page),
        .read_lane         (read_lane),
        .read_event        (read_event),
        .status_read_data  (status_read_data),
        .rx_c              (rx_c),
        .rx_cr             (rx_cr),
        .cal_received      (cal_received),
        .lane_cal_in_use   (lane_cal_in_use),
        .loss_of_signal    (loss_of_signal)
    );

    // Group aligner
    wire [7:0] enabled;

    fgx_group_aligner u_group_aligner (
        .core_clk          (core_clk),
        .core_reset_n      (core_reset_n),
        .lane_enable       (lane_enable),
        .lane_enable_write (lane_enable_write),
        .oh_spacing        (oh_spacing),
        .aln_wr            (aln_wr),
        .aln_mf            (aln_mf),
        .sts_wr_on         (sts_wr_on),
        .sts_mf_lock       (sts_mf_lock),
        .sts_los           (sts_los),
        .lane_los          (loss_of_signal),
        .aln_read          (aln_read),
        .aln_join          (aln_join),
        .enabled           (enabled),
        .spacing           (group_spacing),
        .members           (members),
        .running           (running),
        .paused            (paused),
        .refused           (refused),
        .valid_markers     (valid_markers),
        .add_refused       (add_refused)
    );

    // A/B switch sequencer
    fgx_cal_sequencer u_cal_sequencer (
        .core_clk          (core_clk),
        .core_reset_n      (core_reset_n),
        .enabled           (enabled),
        .members           (members),
        .rx_c              (rx_c),
        .rx_cr             (rx_cr),
        .cal_received      (cal_received),
        .lane_cal_in_use   (lane_cal_in_use),
        .cal_ca            (cal_ca),
        .cal_acknowledged  (cal_acknowledged),
        .cal_in_use        (cal_in_use),
        .cal_request       (cal_request),
        .c_unacked         (c_unacked),
        .c_disagree        (c_disagree)
    );

    // PCS and client stages
    genvar lane;

    generate
        for (lane = 0; lane < 8; lane = lane + 1) begin : lane_stage
            fgx_pcs_stage u_pcs_stage (
                .core_clk     (core_clk),
                .core_reset_n (core_reset_n),
                .scan_en      (scan_en),
                .pcs_data     (pcs_data[132*lane +: 132]),
                .pcs_valid    (pcs_valid[lane]),
                .lane_data    (lane_pcs_data[132*lane +: 132]),
                .lane_valid   (lane_pcs_valid[lane])
            );

            fgx_client_stage u_client_stage (
                .core_clk     (core_clk),
                .core_reset_n (core_reset_n),
                .scan_en      (scan_en),
                .cli_block    (cli_block[132*lane +: 132]),
                .cli_client   (cli_client[32*lane +: 32]),
                .cli_slot     (cli_slot[16*lane +: 16]),
                .cli_valid    (cli_valid[lane]),
                .client_block (client_block[132*lane +: 132]),
                .client_id    (client_id[32*lane +: 32]),
                .client_slot  (client_slot[16*lane +: 16]),
                .client_valid (client_lane_valid[lane])
            );

            assign client_valid[2*lane +: 2] = {2{client_lane_valid[lane]}};
        end
    endgenerate

    // Lane partitions
    fgx_lane u_lane0 (
        .core_clk       (core_clk),
        .lane_rst_n     (lane_reset_n[0]),
        .pcs_data       (lane_pcs_data[132*0 +: 132]),
        .pcs_valid      (lane_pcs_valid[0]),
        .cli_block      (cli_block[132*0 +: 132]),
        .cli_client     (cli_client[32*0 +: 32]),
        .cli_slot       (cli_slot[16*0 +: 16]),
        .cli_valid      (cli_valid[0]),
        .aln_wr         (aln_wr[0]),
        .aln_mf         (aln_mf[0]),
        .aln_fill       (aln_fill[9*0 +: 9]),
        .aln_join       (aln_join[0]),
        .aln_read       (aln_read[0]),
        .cfg_lane_en    (lane_enable[0]),
        .cfg_oh_spacing (group_spacing),
        .cfg_lane_id    (3'd0),
        .cfg_cal_arm    (cal_acknowledged),
        .sts_frame_lock (sts_frame_lock[0]),
        .sts_mf_lock    (sts_mf_lock[0]),
        .sts_los        (sts_los[0]),
        .sts_crc_err    (sts_crc_err[0]),
        .sts_wr_on      (sts_wr_on[0]),
        .sts_ovf        (sts_ovf[0]),
        .sts_rx_c       (sts_rx_c[0]),
        .sts_rx_cr      (sts_rx_cr[0]),
        .sts_cal_rx     (sts_cal_rx[0]),
        .sts_cal_in_use (sts_cal_in_use[0]),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (scan_in[2*0 +: 2]),
        .scan_out       (scan_out[2*0 +: 2])
    );

    fgx_lane u_lane1 (
        .core_clk       (core_clk),
        .lane_rst_n     (lane_reset_n[1]),
        .pcs_data       (lane_pcs_data[132*1 +: 132]),
        .pcs_valid      (lane_pcs_valid[1]),
        .cli_block      (cli_block[132*1 +: 132]),
        .cli_client     (cli_client[32*1 +: 32]),
        .cli_slot       (cli_slot[16*1 +: 16]),
        .cli_valid      (cli_valid[1]),
        .aln_wr         (aln_wr[1]),
        .aln_mf         (aln_mf[1]),
        .aln_fill       (aln_fill[9*1 +: 9]),
        .aln_join       (aln_join[1]),
        .aln_read       (aln_read[1]),
        .cfg_lane_en    (lane_enable[1]),
        .cfg_oh_spacing (group_spacing),
        .cfg_lane_id    (3'd1),
        .cfg_cal_arm    (cal_acknowledged),
        .sts_frame_lock (sts_frame_lock[1]),
        .sts_mf_lock    (sts_mf_lock[1]),
        .sts_los        (sts_los[1]),
        .sts_crc_err    (sts_crc_err[1]),
        .sts_wr_on      (sts_wr_on[1]),
        .sts_ovf        (sts_ovf[1]),
        .sts_rx_c       (sts_rx_c[1]),
        .sts_rx_cr      (sts_rx_cr[1]),
        .sts_cal_rx     (sts_cal_rx[1]),
        .sts_cal_in_use (sts_cal_in_use[1]),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (scan_in[2*1 +: 2]),
        .scan_out       (scan_out[2*1 +: 2])
    );

    fgx_lane u_lane2 (
        .core_clk       (core_clk),
        .lane_rst_n     (lane_reset_n[2]),
        .pcs_data       (lane_pcs_data[132*2 +: 132]),
        .pcs_valid      (lane_pcs_valid[2]),
        .cli_block      (cli_block[132*2 +: 132]),
        .cli_client     (cli_client[32*2 +: 32]),
        .cli_slot       (cli_slot[16*2 +: 16]),
        .cli_valid      (cli_valid[2]),
        .aln_wr         (aln_wr[2]),
        .aln_mf         (aln_mf[2]),
        .aln_fill       (aln_fill[9*2 +: 9]),
        .aln_join       (aln_join[2]),
        .aln_read       (aln_read[2]),
        .cfg_lane_en    (lane_enable[2]),
        .cfg_oh_spacing (group_spacing),
        .cfg_lane_id    (3'd2),
        .cfg_cal_arm    (cal_acknowledged),
        .sts_frame_lock (sts_frame_lock[2]),
        .sts_mf_lock    (sts_mf_lock[2]),
        .sts_los        (sts_los[2]),
        .sts_crc_err    (sts_crc_err[2]),
        .sts_wr_on      (sts_wr_on[2]),
        .sts_ovf        (sts_ovf[2]),
        .sts_rx_c       (sts_rx_c[2]),
        .sts_rx_cr      (sts_rx_cr[2]),
        .sts_cal_rx     (sts_cal_rx[2]),
        .sts_cal_in_use (sts_cal_in_use[2]),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (scan_in[2*2 +: 2]),
        .scan_out       (scan_out[2*2 +: 2])
    );

    fgx_lane u_lane3 (
        .core_clk       (core_clk),
        .lane_rst_n     (lane_reset_n[3]),
        .pcs_data       (lane_pcs_data[132*3 +: 132]),
        .pcs_valid      (lane_pcs_valid[3]),
        .cli_block      (cli_block[132*3 +: 132]),
        .cli_client     (cli_client[32*3 +: 32]),
        .cli_slot       (cli_slot[16*3 +: 16]),
        .cli_valid      (cli_valid[3]),
        .aln_wr         (aln_wr[3]),
        .aln_mf         (aln_mf[3]),
        .aln_fill       (aln_fill[9*3 +: 9]),
        .aln_join       (aln_join[3]),
        .aln_read       (aln_read[3]),
        .cfg_lane_en    (lane_enable[3]),
        .cfg_oh_spacing (group_spacing),
        .cfg_lane_id    (3'd3),
        .cfg_cal_arm    (cal_acknowledged),
        .sts_frame_lock (sts_frame_lock[3]),
        .sts_mf_lock    (sts_mf_lock[3]),
        .sts_los        (sts_los[3]),
        .sts_crc_err    (sts_crc_err[3]),
        .sts_wr_on      (sts_wr_on[3]),
        .sts_ovf        (sts_ovf[3]),
        .sts_rx_c       (sts_rx_c[3]),
        .sts_rx_cr      (sts_rx_cr[3]),
        .sts_cal_rx     (sts_cal_rx[3]),
        .sts_cal_in_use (sts_cal_in_use[3]),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (scan_in[2*3 +: 2]),
        .scan_out       (scan_out[2*3 +: 2])
    );

    fgx_lane u_lane4 (
        .core_clk       (core_clk),
        .lane_rst_n     (lane_reset_n[4]),
        .pcs_data       (lane_pcs_data[132*4 +: 132]),
        .pcs_valid      (lane_pcs_valid[4]),
        .cli_block      (cli_block[132*4 +: 132]),
        .cli_client     (cli_client[32*4 +: 32]),
        .cli_slot       (cli_slot[16*4 +: 16]),
        .cli_valid      (cli_valid[4]),
        .aln_wr         (aln_wr[4]),
        .aln_mf         (aln_mf[4]),
        .aln_fill       (aln_fill[9*4 +: 9]),
        .aln_join       (aln_join[4]),
        .aln_read       (aln_read[4]),
        .cfg_lane_en    (lane_enable[4]),
        .cfg_oh_spacing (group_spacing),
        .cfg_lane_id    (3'd4),
        .cfg_cal_arm    (cal_acknowledged),
        .sts_frame_lock (sts_frame_lock[4]),
        .sts_mf_lock    (sts_mf_lock[4]),
        .sts_los        (sts_los[4]),
        .sts_crc_err    (sts_crc_err[4]),
        .sts_wr_on      (sts_wr_on[4]),
        .sts_ovf        (sts_ovf[4]),
        .sts_rx_c       (sts_rx_c[4]),
        .sts_rx_cr      (sts_rx_cr[4]),
        .sts_cal_rx     (sts_cal_rx[4]),
        .sts_cal_in_use (sts_cal_in_use[4]),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (scan_in[2*4 +: 2]),
        .scan_out       (scan_out[2*4 +: 2])
    );

    fgx_lane u_lane5 (
        .core_clk       (core_clk),
        .lane_rst_n     (lane_reset_n[5]),
        .pcs_data       (lane_pcs_data[132*5 +: 132]),
        .pcs_valid      (lane_pcs_valid[5]),
        .cli_block      (cli_block[132*5 +: 132]),
        .cli_client     (cli_client[32*5 +: 32]),
        .cli_slot       (cli_slot[16*5 +: 16]),
        .cli_valid      (cli_valid[5]),
        .aln_wr         (aln_wr[5]),
        .aln_mf         (aln_mf[5]),
        .aln_fill       (aln_fill[9*5 +: 9]),
        .aln_join       (aln_join[5]),
        .aln_read       (aln_read[5]),
        .cfg_lane_en    (lane_enable[5]),
        .cfg_oh_spacing (group_spacing),
        .cfg_lane_id    (3'd5),
        .cfg_cal_arm    (cal_acknowledged),
        .sts_frame_lock (sts_frame_lock[5]),
        .sts_mf_lock    (sts_mf_lock[5]),
        .sts_los        (sts_los[5]),
        .sts_crc_err    (sts_crc_err[5]),
        .sts_wr_on      (sts_wr_on[5]),
        .sts_ovf        (sts_ovf[5]),
        .sts_rx_c       (sts_rx_c[5]),
        .sts_rx_cr      (sts_rx_cr[5]),
        .sts_cal_rx     (sts_cal_rx[5]),
        .sts_cal_in_use (sts_cal_in_use[5]),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (scan_in[2*5 +: 2]),
        .scan_out       (scan_out[2*5 +: 2])
    );

    fgx_lane u_lane6 (
        .core_clk       (core_clk),
        .lane_rst_n     (lane_reset_n[6]),
        .pcs_data       (lane_pcs_data[132*6 +: 132]),
        .pcs_valid      (lane_pcs_valid[6]),
        .cli_block      (cli_block[132*6 +: 132]),
        .cli_client     (cli_client[32*6 +: 32]),
        .cli_slot       (cli_slot[16*6 +: 16]),
        .cli_valid      (cli_valid[6]),
        .aln_wr         (aln_wr[6]),
        .aln_mf         (aln_mf[6]),
        .aln_fill       (aln_fill[9*6 +: 9]),
        .aln_join       (aln_join[6]),
        .aln_read       (aln_read[6]),
        .cfg_lane_en    (lane_enable[6]),
        .cfg_oh_spacing (group_spacing),
        .cfg_lane_id    (3'd6),
        .cfg_cal_arm    (cal_acknowledged),
        .sts_frame_lock (sts_frame_lock[6]),
        .sts_mf_lock    (sts_mf_lock[6]),
        .sts_los        (sts_los[6]),
        .sts_crc_err    (sts_crc_err[6]),
        .sts_wr_on      (sts_wr_on[6]),
        .sts_ovf        (sts_ovf[6]),
        .sts_rx_c       (sts_rx_c[6]),
        .sts_rx_cr      (sts_rx_cr[6]),
        .sts_cal_rx     (sts_cal_rx[6]),
        .sts_cal_in_use (sts_cal_in_use[6]),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (scan_in[2*6 +: 2]),
        .scan_out       (scan_out[2*6 +: 2])
    );

    fgx_lane u_lane7 (
        .core_clk       (core_clk),
        .lane_rst_n     (lane_reset_n[7]),
        .pcs_data       (lane_pcs_data[132*7 +: 132]),
        .pcs_valid      (lane_pcs_valid[7]),
        .cli_block      (cli_block[132*7 +: 132]),
        .cli_client     (cli_client[32*7 +: 32]),
        .cli_slot       (cli_slot[16*7 +: 16]),
        .cli_valid      (cli_valid[7]),
        .aln_wr         (aln_wr[7]),
        .aln_mf         (aln_mf[7]),
        .aln_fill       (aln_fill[9*7 +: 9]),
        .aln_join       (aln_join[7]),
        .aln_read       (aln_read[7]),
        .cfg_lane_en    (lane_enable[7]),
        .cfg_oh_spacing (group_spacing),
        .cfg_lane_id    (3'd7),
        .cfg_cal_arm    (cal_acknowledged),
        .sts_frame_lock (sts_frame_lock[7]),
        .sts_mf_lock    (sts_mf_lock[7]),
        .sts_los        (sts_los[7]),
        .sts_crc_err    (sts_crc_err[7]),
        .sts_wr_on      (sts_wr_on[7]),
        .sts_ovf        (sts_ovf[7]),
        .sts_rx_c       (sts_rx_c[7]),
        .sts_rx_cr      (sts_rx_cr[7]),
        .sts_cal_rx     (sts_cal_rx[7]),
        .sts_cal_in_use (sts_cal_in_use[7]),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (scan_in[2*7 +: 2]),
        .scan_out       (scan_out[2*7 +: 2])
    );

    // Top chains are stitched by the flow
    assign scan_out[18:16] = 3'd0;

endmodule
