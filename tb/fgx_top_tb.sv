// Self-checking testbench of fgx_top, with its stream generator and models in a package ahead of it

package fgx_tb_pkg;

  localparam int LANES = 8;
  localparam int SLOTS = 20;
  localparam int FRAMES_PER_MF = 32;

  // Register map
  localparam logic [15:0] ADDR_ID           = 16'h0000;
  localparam logic [15:0] ADDR_LANE_EN      = 16'h0004;
  localparam logic [15:0] ADDR_OH_SPACING   = 16'h0008;
  localparam logic [15:0] ADDR_GROUP_STATUS = 16'h000C;
  localparam logic [15:0] ADDR_GROUP_EVENT  = 16'h0010;
  localparam logic [31:0] ID_VALUE          = 32'h4647_5801;

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  function automatic logic [15:0] addr_lane_status(int lane);
    return 16'h0100 + 16'(16 * lane);
  endfunction

  function automatic logic [15:0] addr_lane_event(int lane);
    return 16'h0104 + 16'(16 * lane);
  endfunction

  // CRC-16 0x8005, zero start, no reflection, no final inversion
  function automatic logic [15:0] crc16_step(logic [15:0] crc, logic bit_in);
    logic feedback;
    feedback = crc[15] ^ bit_in;
    crc = {crc[14:0], 1'b0};
    if (feedback)
      crc = crc ^ 16'h8005;
    return crc;
  endfunction

  function automatic logic [15:0] oh_crc(logic [63:0] payload0, logic [63:0] payload1, logic [47:0] payload2);
    logic [175:0] message;
    logic [15:0] crc;
    message = {payload0, payload1, payload2};
    crc = '0;
    for (int i = 175; i >= 0; i--)
      crc = crc16_step(crc, message[i]);
    return crc;
  endfunction

  // Known answer of this CRC over the ASCII digits 1 to 9 is 0xFEE8
  function automatic bit crc_self_test();
    logic [71:0] digits;
    logic [15:0] crc;
    digits = "123456789";
    crc = '0;
    for (int i = 71; i >= 0; i--)
      crc = crc16_step(crc, digits[i]);
    return crc == 16'hFEE8;
  endfunction

  function automatic bit majority(bit a, bit b, bit c);
    return (a & b) | (a & c) | (b & c);
  endfunction

  // One block as it was sent on a PHY lane
  typedef struct {
    logic [65:0] block;
    longint      g;
    int          cycle;
    bit          mf_start;
  } sent_t;

  // Overhead fields of one frame, frozen when the first lane sends it
  typedef struct packed {
    logic                    c;
    logic                    cr;
    logic [47:0]             phy_map;
    logic [LANES-1:0][15:0]  client_a;
    logic [LANES-1:0][15:0]  client_b;
  } frame_t;

  // Far transmitter: one overhead timeline for every PHY of the group
  class fgx_far_end;
    int          spacing;
    bit          c;
    bit          cr;
    logic [19:0] group_number;
    logic [47:0] phy_map;
    logic [15:0] cal_a [LANES][SLOTS];
    logic [15:0] cal_b [LANES][SLOTS];
    frame_t      frames [longint];
    longint      newest_frame;
    longint      change_frame;
    bit          change_c;
    bit          change_cr;

    function new(int spacing);
      this.spacing = spacing;
      c = 0;
      cr = 0;
      group_number = 20'h5A3C1;
      phy_map = 48'h0000_0000_00FF;
      newest_frame = -1;
      change_frame = -1;
      for (int lane = 0; lane < LANES; lane++)
        for (int slot = 0; slot < SLOTS; slot++) begin
          cal_a[lane][slot] = 16'hFFFF;
          cal_b[lane][slot] = 16'hFFFF;
        end
    endfunction

    function frame_t frame(longint index);
      if (!frames.exists(index)) begin
        frame_t fields;
        int slot;
        slot = int'(index % FRAMES_PER_MF);
        if (change_frame >= 0 && index >= change_frame) begin
          c = change_c;
          cr = change_cr;
          change_frame = -1;
        end
        fields.c = c;
        fields.cr = cr;
        fields.phy_map = phy_map;
        for (int lane = 0; lane < LANES; lane++) begin
          fields.client_a[lane] = (slot < SLOTS) ? cal_a[lane][slot] : 16'hDEAD;
          fields.client_b[lane] = (slot < SLOTS) ? cal_b[lane][slot] : 16'hBEEF;
        end
        frames[index] = fields;
        if (index > newest_frame)
          newest_frame = index;
      end
      return frames[index];
    endfunction

    // Client numbers of one calendar: lanes in the mask get clients, the others 0xFFFF
    function void load_calendar(bit which, logic [7:0] lanes, int base);
      for (int lane = 0; lane < LANES; lane++)
        for (int slot = 0; slot < SLOTS; slot++) begin
          logic [15:0] client;
          client = lanes[lane] ? 16'(base + lane * 5 + (slot * 7) % 5) : 16'hFFFF;
          if (which)
            cal_b[lane][slot] = client;
          else
            cal_a[lane][slot] = client;
        end
    endfunction
  endclass

  // One PHY lane as the PCS delivers it
  class fgx_lane_stream;
    int            lane;
    int            spacing;
    fgx_far_end    far;
    longint        g_next;
    longint        n_next;
    bit            on;
    int            valid_on;
    int            valid_period;
    int            valid_phase;
    int            pause_words;
    int            pause_run;
    int            pause_limit;
    bit [2:0]      c_copy_flip [longint];
    bit            omf_flip [longint];
    logic [65:0]   block_flip [longint];
    sent_t         sent [$];
    longint        sent_base;

    function new(int lane, int spacing, fgx_far_end far);
      this.lane = lane;
      this.spacing = spacing;
      this.far = far;
      g_next = 0;
      n_next = 0;
      on = 0;
      valid_on = 1;
      valid_period = 1;
      valid_phase = 0;
      pause_words = 0;
      pause_run = 0;
      pause_limit = 20;
      sent_base = 0;
    endfunction

    function logic [63:0] oh_fields(longint frame_index, int block);
      frame_t fields;
      bit [2:0] flip;
      bit omf;
      logic [63:0] payload0;
      logic [63:0] payload1;
      logic [47:0] low;
      fields = far.frame(frame_index);
      flip = c_copy_flip.exists(frame_index) ? c_copy_flip[frame_index] : 3'b000;
      omf = (frame_index % FRAMES_PER_MF) >= 16;
      if (omf_flip.exists(frame_index))
        omf = !omf;
      payload0 = {28'h0, 4'h5, far.group_number, 1'b0, 1'b0, omf, fields.c ^ flip[0], 8'h4B};
      payload1 = {fields.phy_map, 7'h0, fields.c ^ flip[1], 8'(lane + 1)};
      low = {fields.client_b[lane], fields.client_a[lane], 5'h0, 1'b0, fields.cr, fields.c ^ flip[2], 8'h00};
      case (block)
        0: return payload0;
        1: return payload1;
        default: return {oh_crc(payload0, payload1, low), low};
      endcase
    endfunction

    // Management blocks 4 to 6 look like blocks 0 to 2 with the other C and CR and other clients, and
    // block 6 ends in a CRC-16 over all three, so that they form a good codeword. The management channel is
    // not interpreted, so none of it may take effect.
    function logic [63:0] decoy_fields(longint frame_index, int block);
      frame_t fields;
      logic [63:0] payload0;
      logic [63:0] payload1;
      logic [47:0] high;
      logic [15:0] crc;
      fields = far.frame(frame_index);
      payload0 = {28'h0, 4'h5, far.group_number, 3'b000, !fields.c, 8'h00};
      payload1 = {fields.phy_map, 7'h0, !fields.c, 8'(lane + 1)};
      if (block == 0)
        return payload0;
      if (block == 1)
        return payload1;

      // The free top field is stepped until the CRC's bits 9 and 8 read as the other CR and C
      for (int free = 0; free < 256; free++) begin
        high = {16'(free), ~fields.client_b[lane], ~fields.client_a[lane]};
        crc = oh_crc(payload0, payload1, high);
        if (crc[9:8] == {!fields.cr, !fields.c})
          break;
      end
      return {high, crc};
    endfunction

    function logic [65:0] block_at(longint g, longint n, output bit mf_start);
      longint frame_length;
      longint frame_index;
      longint offset;
      logic [65:0] block;
      int oh;
      frame_length = 8 * spacing;
      frame_index = g / frame_length;
      offset = g % frame_length;
      mf_start = 0;

      // Data, with about one block in seven a control block (sync header 10, block type 0x1E)
      if (offset % spacing != 0) begin
        if ((n * 5 + g) % 7 == 3)
          return {2'b10, 4'h9, 1'b0, 3'(lane), n[31:0], g[15:0], 8'h1E};
        return {2'b01, 4'h9, 1'b0, 3'(lane), n[31:0], g[23:0]};
      end

      oh = int'(offset / spacing);
      if (oh <= 2)
        block = {(oh == 0) ? 2'b10 : 2'b01, oh_fields(frame_index, oh)};
      else if (oh <= 6)
        block = {2'b01, decoy_fields(frame_index, oh - 4)};
      else
        block = {2'b01, 4'h6, 1'b0, 3'(lane), n[31:0], g[23:0]};
      mf_start = (oh == 0) && (frame_index % FRAMES_PER_MF == 0);
      if (block_flip.exists(frame_index * 8 + oh))
        block = block ^ block_flip[frame_index * 8 + oh];
      return block;
    endfunction

    // Next word at the PCS port: silence loses blocks, a pause only delays them
    function void next_word(int cycle, output logic [131:0] data, output bit valid);
      valid = 0;
      data = {2'b01, 64'hA5C3_0F96_5A3C_F069 ^ 64'(cycle), 2'b10, 28'h0, 4'h5, 20'hFFFFF, 4'h0, 8'h4B};
      if (valid_period > 1 && ((cycle + valid_phase) % valid_period) >= valid_on)
        return;
      if (!on) begin
        g_next += 2;
        return;
      end
      if (pause_words > 0 && pause_run < pause_limit) begin
        pause_words--;
        pause_run++;
        return;
      end
      pause_run = 0;
      for (int half = 0; half < 2; half++) begin
        sent_t entry;
        entry.block = block_at(g_next, n_next, entry.mf_start);
        entry.g = g_next;
        entry.cycle = cycle;
        sent.push_back(entry);
        data[66*half +: 66] = entry.block;
        g_next++;
        n_next++;
      end
      valid = 1;
    endfunction

    function bit has(longint n);
      return n >= sent_base && n < sent_base + sent.size();
    endfunction

    function sent_t at(longint n);
      int index;
      index = int'(n - sent_base);
      return sent[index];
    endfunction

    function void trim(longint keep_from);
      while (sent.size() > 0 && sent_base < keep_from) begin
        sent.delete(0);
        sent_base++;
      end
    endfunction

    // Latest position of a delivered pair in the sent history, or -1
    function longint find_pair(logic [65:0] block0, logic [65:0] block1);
      for (int i = sent.size() - 2; i >= 0; i--)
        if (sent[i].block == block0 && sent[i+1].block == block1)
          return sent_base + i;
      return -1;
    endfunction

    // Cycle in which the word holding far-end block g was at the PCS port, or -1 when it is not in the history
    function int cycle_of(longint g);
      for (int i = sent.size() - 1; i >= 0; i--)
        if (sent[i].g == g)
          return sent[i].cycle;
      return -1;
    endfunction

    // Far-end block that a data, control or management block of this lane carries in its payload, or -1. A
    // control block carries the low 16 bits only, which are completed from the block expected in its place.
    function longint carried_g(logic [65:0] block, longint expected_g);
      if (block[59:56] != {1'b0, 3'(lane)})
        return -1;
      if (block[65:64] == 2'b01 && (block[63:60] == 4'h9 || block[63:60] == 4'h6))
        return longint'(block[23:0]);
      if (block[65:64] == 2'b10 && block[63:60] == 4'h9 && block[7:0] == 8'h1E)
        return {expected_g[63:16], block[23:8]};
      return -1;
    endfunction

    // Frame index of the next frame start this lane will send
    function longint next_frame();
      return (g_next + 8 * spacing - 1) / (8 * spacing);
    endfunction
  endclass

  // Read side of one lane's slot tagger, driven by the blocks the lane delivers
  class fgx_tagger_model;
    int             lane;
    int             spacing;
    int             position;
    int             oh_block;
    int             frame;
    bit             just_joined;
    bit             in_use;
    logic [15:0]    cal [2][SLOTS];
    bit [SLOTS-1:0] written [2];
    bit             voted_c;
    bit             rx_cr;
    bit             have_frame;
    logic [63:0]    oh_payload [3];
    int             crc_errors;
    int             fresh_slot;
    logic [15:0]    fresh_old;
    int             fresh_age;

    function new(int lane, int spacing);
      this.lane = lane;
      this.spacing = spacing;
      position = 0;
      oh_block = 0;
      frame = 0;
      in_use = 0;
      voted_c = 0;
      rx_cr = 0;
      have_frame = 0;
      written[0] = '0;
      written[1] = '0;
      crc_errors = 0;
      fresh_slot = -1;
    endfunction

    // A join starts at a multiframe start with the write side's last vote of C and its CR
    function void start(bit vote, bit cr);
      position = 0;
      oh_block = 0;
      frame = FRAMES_PER_MF - 1;
      just_joined = 1;
      in_use = vote;
      voted_c = vote;
      rx_cr = cr;
      have_frame = 0;
      written[0] = '0;
      written[1] = '0;
      fresh_slot = -1;
      for (int slot = 0; slot < SLOTS; slot++) begin
        cal[0][slot] = 16'hFFFF;
        cal[1][slot] = 16'hFFFF;
      end
    endfunction

    function bit at_mf_start();
      return position == 0 && oh_block == 0 && frame == FRAMES_PER_MF - 1;
    endfunction

    function bit cal_rx();
      return &written[!in_use];
    endfunction

    // Expected tags of the next block. A data block that follows a calendar write to its slot within eight
    // blocks may carry the old client too (alternative), since the write's latency is not fixed.
    function void step(logic [65:0] block, bit arm, output logic [7:0] slot, output logic [15:0] client,
                       output logic [15:0] alternative, output bit switched);
      switched = 0;
      fresh_age++;
      if (position == 0) begin
        slot = 8'hFF;
        client = 16'hFFFF;
        alternative = 16'hFFFF;
        if (oh_block == 0) begin
          frame = (frame + 1) % FRAMES_PER_MF;
          if (frame == 0 && !just_joined && voted_c != in_use) begin
            written[in_use] = '0;
            in_use = voted_c;
            switched = 1;
          end
          just_joined = 0;
        end
        if (oh_block <= 2)
          oh_payload[oh_block] = block[63:0];
        if (oh_block == 2)
          frame_done(arm);
        oh_block = (oh_block + 1) % 8;
      end else begin
        int index;
        index = (position - 1) % SLOTS;
        slot = 8'(lane * SLOTS + index);
        client = cal[in_use][index];
        alternative = (index == fresh_slot && fresh_age <= 8) ? fresh_old : client;
      end
      position = (position + 1) % spacing;
    endfunction

    function void frame_done(bit arm);
      logic [15:0] field [2];
      if (oh_crc(oh_payload[0], oh_payload[1], oh_payload[2][47:0]) != oh_payload[2][63:48]) begin
        crc_errors++;
        return;
      end
      voted_c = majority(oh_payload[0][8], oh_payload[1][8], oh_payload[2][8]);
      if (oh_payload[2][9] != rx_cr)
        written[!in_use] = '0;
      rx_cr = oh_payload[2][9];
      have_frame = 1;
      if (frame >= SLOTS)
        return;
      field[0] = oh_payload[2][31:16];
      field[1] = oh_payload[2][47:32];
      fresh_slot = frame;
      fresh_old = cal[in_use][frame];
      fresh_age = 0;
      if (!written[in_use][frame]) begin
        cal[in_use][frame] = field[in_use];
        written[in_use][frame] = 1;
      end
      if (!arm) begin
        cal[!in_use][frame] = field[!in_use];
        written[!in_use][frame] = 1;
      end
    endfunction
  endclass

  // {CR, voted C} of one frame's three overhead blocks, or -1 when its CRC fails
  function automatic int frame_vote(logic [63:0] payload0, logic [63:0] payload1, logic [63:0] payload2);
    if (oh_crc(payload0, payload1, payload2[47:0]) != payload2[63:48])
      return -1;
    return int'({payload2[9], majority(payload0[8], payload1[8], payload2[8])});
  endfunction

endpackage

module fgx_top_tb;
  import fgx_tb_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // Design ports
  logic          core_clk = 1'b0;
  logic          axi_clk = 1'b0;
  logic          core_rst_n = 1'b0;
  logic          axi_aresetn = 1'b0;
  logic [1055:0] pcs_data = '0;
  logic [7:0]    pcs_valid = '0;
  wire  [1055:0] client_block;
  wire  [255:0]  client_id;
  wire  [127:0]  client_slot;
  wire  [15:0]   client_valid;
  logic [15:0]   s_axi_awaddr = '0;
  logic          s_axi_awvalid = 1'b0;
  wire           s_axi_awready;
  logic [31:0]   s_axi_wdata = '0;
  logic [3:0]    s_axi_wstrb = '0;
  logic          s_axi_wvalid = 1'b0;
  wire           s_axi_wready;
  wire  [1:0]    s_axi_bresp;
  wire           s_axi_bvalid;
  logic          s_axi_bready = 1'b0;
  logic [15:0]   s_axi_araddr = '0;
  logic          s_axi_arvalid = 1'b0;
  wire           s_axi_arready;
  wire  [31:0]   s_axi_rdata;
  wire  [1:0]    s_axi_rresp;
  wire           s_axi_rvalid;
  logic          s_axi_rready = 1'b0;
  wire           cal_ca;
  wire           cal_in_use;
  logic          scan_en = 1'b0;
  logic          test_mode = 1'b0;
  logic [18:0]   scan_in = '0;
  wire  [18:0]   scan_out;

  fgx_top dut (
    .core_clk      (core_clk),
    .axi_clk       (axi_clk),
    .core_rst_n    (core_rst_n),
    .axi_aresetn   (axi_aresetn),
    .pcs_data      (pcs_data),
    .pcs_valid     (pcs_valid),
    .client_block  (client_block),
    .client_id     (client_id),
    .client_slot   (client_slot),
    .client_valid  (client_valid),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .cal_ca        (cal_ca),
    .cal_in_use    (cal_in_use),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Lane ports, which flow/bench.mk binds in for the latency check (+lane_ports). The sign-off's runs see
  // only the top's ports, so there these stay undriven and unread.
  wire [7:0] lane_wr;
  wire [7:0] lane_mf;
  wire [7:0] lane_read;
  wire [7:0] lane_join;
  wire [7:0] lane_cli_valid;

  // Run settings
  string test_name = "workload";
  real   period_ns = 0.909;
  real   drive_ns = 0.454;
  int    depth = 320;
  int    spacing_n = 1;
  int    spacing = 21;
  int    watchdog_cycles = 60000;

  // Time base: both counters move before the clock edges they count
  int    core_edges = 0;
  int    axi_edges = 0;
  event  cycle_done;

  initial begin : clocks
    real high_ns;
    real low_ns;
    int  period_ps;
    bit  axi_rise;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ns = (period_ps / 2) / 1000.0;
    low_ns = (period_ps - period_ps / 2) / 1000.0;

    // Inputs change at the falling edge, which the simulator evaluates anyway. A drive time of their own
    // would cost every cycle a third evaluation of the design, about a quarter of the run time.
    drive_ns = high_ns;
    axi_rise = 1'b1;
    #1;
    forever begin
      core_edges++;
      if (axi_rise)
        axi_edges++;
      core_clk = 1'b1;
      axi_clk = axi_rise;
      axi_rise = !axi_rise;
      #(high_ns);
      core_clk = 1'b0;
      #(low_ns);
    end
  end

  // Failures and notes. The group-start runs name themselves in every failure.
  int    failures = 0;
  string run_prefix = "";

  function automatic void fail(string reason);
    failures++;
    if (failures <= 60)
      $display("BENCH FAIL cycle %0d: %s%s", core_edges, run_prefix, reason);
  endfunction

  function automatic void note(string text);
    $display("note cycle %0d: %s", core_edges, text);
  endfunction

  // Stream, tagger and far-end models
  fgx_far_end      far;
  fgx_lane_stream  stream [LANES];
  fgx_tagger_model tagger [LANES];

  // Scoreboard state
  bit     judge = 0;
  bit     member [LANES];
  bit     join_fault [LANES];
  longint next_n [LANES];
  bit     slipped [LANES];
  string  leave_cause [LANES];
  longint stop_near_g [LANES];
  int     joins [LANES];
  int     join_boundary [LANES];
  int     join_cycle [LANES];
  int     leaves [LANES];
  int     leave_cycle [LANES];
  longint last_delivered_g [LANES];
  int     data_errors [LANES];
  int     tag_errors [LANES];
  int     delivered_cycle [LANES][$];
  longint join_g [LANES];
  longint join_group_g [LANES];
  string  first_tag_error [LANES];
  bit     check_tags = 1;
  bit     tags_exact = 0;
  int     late_tags [LANES];
  int     late_tags_join [LANES];
  longint learned_blocks = 0;
  bit     watch_unwritten = 0;
  int     unwritten_reads = 0;
  int     align_errors = 0;
  int     overflow_unread = -1;
  int     status_change_cycle [LANES];
  int     group_start_cycle = -1;
  int     group_start_arrival = 0;
  int     last_skew [LANES];
  logic [7:0] last_streams = '0;

  int     boundary_count = 0;
  int     boundary_cycle = 0;
  int     boundary_gap = 0;
  int     reads_since_boundary = 0;
  int     last_output_cycle = -100;

  // Latency sum at the top's ports, from the latest lane's entry to its data
  bit     measure_latency = 1;
  int     latency_sum_max = -1000;
  int     latency_samples = 0;
  int     latency_base = 7;
  longint read_g = 0;
  int     read_g_cycle = 0;

  // Latencies at the lane ports. For each lane we keep the report cycles of the entries the aligner can read
  // next and the cycles of the reads still in the lane, and we keep the releases whose data has not yet
  // reached the top's ports.
  typedef struct {
    int release_cycle;
    int lane;
    int marker_cycles;
    int data_cycles;
  } release_t;

  bit          lane_ports = 0;
  int          report_probe_delay = 0;
  int          data_probe_delay = 0;
  logic [15:0] report_history [8];
  logic [7:0]  data_history [8];
  int          entry_report [LANES][$];
  bit          entry_from_marker [LANES];
  bit          port_member [LANES];
  int          read_issued [LANES][$];
  int          last_read_cycle = -100;
  release_t    releases [$];
  int          marker_to_release_max = -1;
  int          release_to_data_max = -1;
  int          marker_samples = 0;
  int          data_samples = 0;
  int          latency_errors = 0;

  // Group start at the lane ports. Expected lanes must join with the group's first read, excluded lanes
  // must never join, and the start must come within 6 cycles of the report that allows it: the marker of
  // the last waited lane, or the entry at which the earliest valid marker reaches the depth less 9.
  bit          start_watch = 0;
  logic [7:0]  start_expected = '0;
  logic [7:0]  start_waited = '0;
  logic [7:0]  start_excluded = '0;
  int          start_probe_delay = 0;
  logic [15:0] start_history [1024];
  bit          start_member [LANES];
  int          marker_count [LANES];
  int          marker_cycle [LANES];
  int          first_read_cycle = -1;
  logic [7:0]  first_joins = '0;
  int          start_bound_cycle = -1;
  string       start_bound_cause = "";
  bit          start_bound_failed = 0;

  // Group start at the top's ports
  int          first_block_cycle [LANES];
  longint      first_block_g [LANES];
  int          group_first_cycle = -1;
  longint      group_first_g = -1;
  bit          start_judged = 0;
  longint      start_blocks = 0;

  // Bad-input knobs of the group-start runs
  int          lose_word_lane = -1;
  int          lose_word_cycle = -1;
  int          refused_entries = -1;

  // Throughput window
  bit     count_throughput = 0;
  longint throughput_cycles = 0;
  longint group_blocks = 0;
  longint lane_blocks [LANES];

  // Register model
  logic [7:0] lane_en_model = '0;
  int     lane_en_change_cycle = 0;
  bit     unacked_must = 0;
  bit     unacked_may = 0;
  bit     disagree_must = 0;
  bit     disagree_may = 0;
  bit     refused_must = 0;
  bit     refused_may = 0;
  int     disagree_run = 0;
  int     switches_seen = 0;

  // Reset bookkeeping
  bit     core_in_reset = 1;
  int     core_reset_fall = 0;
  int     core_reset_rise = -1000;
  bit     core_cleared = 0;
  int     axi_reset_fall = 0;
  int     axi_reset_rise = -1;
  int     axi_reset_count = 0;
  int     sequencer_blind_until = 0;

  // Calendar port histories for windowed checks
  localparam int HISTORY = 64;
  localparam int PORT_LEAD = 8;
  localparam int PORT_LAG = 24;
  bit [1:0] ca_model_hist [HISTORY];
  bit [1:0] use_model_hist [HISTORY];
  bit       ca_port_hist [HISTORY];
  bit       use_port_hist [HISTORY];
  bit       ack_model = 0;
  bit       ca_model_value = 0;
  int       unacked_run = 0;
  int       history_start = 1 << 30;
  int       ca_mismatch_run = 0;
  int       use_mismatch_run = 0;

  function automatic logic [7:0] member_mask();
    logic [7:0] mask;
    for (int i = 0; i < LANES; i++)
      mask[i] = member[i];
    return mask;
  endfunction

  function automatic int words_per_mf();
    return 128 * spacing;
  endfunction

  // Cycle loop: sample at the rising edge, drive at the falling edge
  initial begin : cycle_loop
    logic [1055:0] words;
    logic [7:0]    valids;
    @(posedge core_clk);
    forever begin
      @(posedge core_clk);
      if (core_edges > watchdog_cycles) begin
        fail($sformatf("watchdog: test %s did not finish within %0d cycles", test_name, watchdog_cycles));
        finish_run();
      end
      watch_lane_ports();
      monitor_outputs();
      -> cycle_done;
      #(drive_ns);
      for (int i = 0; i < LANES; i++) begin
        logic [131:0] word;
        bit valid;
        if (stream[i] == null) begin
          word = '0;
          valid = 0;
        end else begin
          stream[i].next_word(core_edges, word, valid);
          if (i == lose_word_lane && core_edges == lose_word_cycle)
            valid = 0;
          if (!member[i])
            stream[i].trim(stream[i].n_next - 8 * depth);
        end
        words[132*i +: 132] = word;
        valids[i] = valid;
      end
      pcs_data = words;
      pcs_valid = valids;
    end
  end

  task automatic wait_cycles(int count);
    repeat (count) @(cycle_done);
  endtask

  // Lane port monitor. A start takes every lane, so one late read can fail on all eight at once, and the
  // print limit leaves room for the sum check that follows it.
  function automatic void latency_error(string reason);
    latency_errors++;
    if (latency_errors <= 2 * LANES)
      fail(reason);
  endfunction

  function automatic void forget_lane_ports();
    for (int i = 0; i < LANES; i++) begin
      entry_report[i].delete();
      entry_from_marker[i] = 0;
      port_member[i] = 0;
      read_issued[i].delete();
    end
    releases.delete();
    last_read_cycle = -100;
  endfunction

  function automatic void watch_lane_ports();
    int         cycle;
    logic [7:0] written;
    logic [7:0] marked;
    logic [7:0] data_valid;
    int         newest;
    int         trigger;
    bit         leaving;

    cycle = core_edges - 1;
    report_history[cycle % 8] = {lane_mf, lane_wr};
    data_history[cycle % 8] = lane_cli_valid;
    if (!lane_ports)
      return;

    // A core reset drops the reads in the lanes' pipelines
    if (!judge || core_in_reset || cycle < core_reset_rise + 8) begin
      forget_lane_ports();
      return;
    end

    // The check cases see the reports or the data a cycle late
    {marked, written} = report_history[(cycle - report_probe_delay) % 8];
    data_valid = data_history[(cycle - data_probe_delay) % 8];

    if (start_watch)
      watch_group_start(cycle, written, marked);

    // Reports: every entry of a member, and those of any other lane from its latest multiframe start on
    for (int i = 0; i < LANES; i++)
      if (written[i]) begin
        if (marked[i] && !port_member[i]) begin
          entry_report[i].delete();
          entry_from_marker[i] = 1;
        end
        if (port_member[i] || entry_from_marker[i])
          entry_report[i].push_back(cycle);
      end

    // Reads, joins and leaves
    newest = -1;
    trigger = -1;
    leaving = 0;
    for (int i = 0; i < LANES; i++)
      if (lane_read[i]) begin
        int reported;
        if (lane_join[i]) begin
          if (!entry_from_marker[i])
            latency_error($sformatf("lane %0d joined in cycle %0d with no multiframe start reported at its port",
                                    i, cycle));
          port_member[i] = 1;
          entry_from_marker[i] = 0;
        end else if (!port_member[i])
          latency_error($sformatf("lane %0d was read in cycle %0d without a join", i, cycle));
        reported = cycle;
        if (entry_report[i].size() > 0)
          reported = entry_report[i].pop_front();
        else
          latency_error($sformatf("lane %0d was read in cycle %0d with no entry reported at its port", i, cycle));
        if (reported > newest) begin
          newest = reported;
          trigger = i;
        end
        read_issued[i].push_back(cycle);
      end else if (lane_join[i]) begin
        port_member[i] = 0;
        entry_from_marker[i] = 0;
        entry_report[i].delete();
        leaving = 1;
      end

    // Release to data, for every read
    for (int i = 0; i < LANES; i++) begin
      if (data_valid[i]) begin
        if (read_issued[i].size() == 0)
          latency_error($sformatf("lane %0d: cli_valid in cycle %0d without a read", i, cycle));
        else begin
          int issued;
          int cycles;
          issued = read_issued[i].pop_front();
          cycles = cycle - issued;
          data_samples++;
          if (cycles > release_to_data_max)
            release_to_data_max = cycles;
          if (cycles > 5)
            latency_error($sformatf("lane %0d: release to data %0d cycles from the read in cycle %0d, bound 5",
                                    i, cycles, issued));
          foreach (releases[k])
            if (releases[k].lane == i && releases[k].release_cycle == issued)
              releases[k].data_cycles = cycles;
        end
      end
      if (read_issued[i].size() > 0 && cycle - read_issued[i][0] > 32) begin
        latency_error($sformatf("lane %0d: the read in cycle %0d gave no cli_valid within 32 cycles",
                                i, read_issued[i][0]));
        void'(read_issued[i].pop_front());
      end
    end

    // Marker to release: the first read after a cycle without one waited for the newest entry it reads. A
    // lane that leaves in that cycle may have held the read instead, with its write side stopped.
    if (lane_read != '0) begin
      if (cycle - last_read_cycle > 1) begin
        release_t started;
        started.release_cycle = cycle;
        started.lane = trigger;
        started.marker_cycles = cycle - newest;
        started.data_cycles = -1;
        releases.push_back(started);
        if (measure_latency && !leaving) begin
          marker_samples++;
          if (started.marker_cycles > marker_to_release_max)
            marker_to_release_max = started.marker_cycles;
          if (started.marker_cycles > 6)
            latency_error($sformatf("marker to release %0d cycles, from lane %0d's report in cycle %0d to the read in cycle %0d, bound 6",
                                    started.marker_cycles, trigger, newest, cycle));
        end
      end
      last_read_cycle = cycle;
    end
  endfunction

  // Group start at the lane ports. Markers are counted as the aligner counts them, from the latest aln_mf
  // of a lane outside the group. The check case sees every read and join start_probe_delay cycles late
  // (below 1024).
  function automatic void watch_group_start(int cycle, logic [7:0] written, logic [7:0] marked);
    logic [7:0] read;
    logic [7:0] joined;
    bit         all_marked;
    int         last_lane;
    int         newest;

    start_history[cycle % 1024] = {lane_join, lane_read};
    {joined, read} = (cycle >= start_probe_delay) ? start_history[(cycle - start_probe_delay) % 1024] : '0;

    for (int i = 0; i < LANES; i++)
      if (written[i] && !start_member[i]) begin
        if (marked[i]) begin
          marker_count[i] = 1;
          marker_cycle[i] = cycle;
        end else if (marker_count[i] > 0)
          marker_count[i]++;
        if (marker_count[i] == depth - 9 && first_read_cycle < 0 && start_bound_cycle < 0) begin
          start_bound_cycle = cycle + 6;
          start_bound_cause = $sformatf("lane %0d's marker of cycle %0d reached %0d entries in cycle %0d",
                                        i, marker_cycle[i], depth - 9, cycle);
        end
      end

    // Every waited lane holds a valid marker
    all_marked = 1;
    last_lane = -1;
    for (int i = 0; i < LANES; i++)
      if (start_waited[i]) begin
        if (marker_count[i] == 0 || marker_count[i] >= depth - 8)
          all_marked = 0;
        else if (last_lane < 0 || marker_cycle[i] > marker_cycle[last_lane])
          last_lane = i;
      end
    if (all_marked && last_lane >= 0 && first_read_cycle < 0 && start_bound_cycle < 0) begin
      start_bound_cycle = marker_cycle[last_lane] + 6;
      start_bound_cause = $sformatf("the marker of lane %0d, the last of lanes %b, in cycle %0d",
                                    last_lane, start_waited, marker_cycle[last_lane]);
    end

    if (first_read_cycle < 0 && start_bound_cycle >= 0 && cycle > start_bound_cycle && !start_bound_failed) begin
      fail($sformatf("no read by cycle %0d, 6 cycles after %s", start_bound_cycle, start_bound_cause));
      start_bound_failed = 1;
    end

    // The first read and its joins
    if (first_read_cycle < 0 && read != '0) begin
      first_read_cycle = cycle;
      first_joins = read & joined;
      newest = -1;
      for (int i = 0; i < LANES; i++)
        if (first_joins[i] && (newest < 0 || marker_cycle[i] > marker_cycle[newest]))
          newest = i;
      note($sformatf("group start: first read in cycle %0d, lanes %b joined, newest marker from lane %0d in cycle %0d",
                     cycle, first_joins, newest, (newest < 0) ? -1 : marker_cycle[newest]));
      note($sformatf("group start: markers at the lane ports in cycles %0d %0d %0d %0d %0d %0d %0d %0d (lanes 0 to 7)",
                     marker_cycle[0], marker_cycle[1], marker_cycle[2], marker_cycle[3],
                     marker_cycle[4], marker_cycle[5], marker_cycle[6], marker_cycle[7]));
      for (int i = 0; i < LANES; i++) begin
        if (start_expected[i] && !first_joins[i])
          fail($sformatf("lane %0d did not join with the group's first read in cycle %0d, lanes %b joined, %s",
                         i, cycle, first_joins, (marker_cycle[i] < 0) ? "its marker not yet reported" :
                         $sformatf("its marker reported in cycle %0d", marker_cycle[i])));
        if (start_excluded[i] && first_joins[i])
          fail($sformatf("lane %0d joined with the group's first read in cycle %0d, expected to stay out", i, cycle));
      end
    end else if (first_read_cycle >= 0)
      for (int i = 0; i < LANES; i++)
        if (read[i] && joined[i] && !start_member[i] && start_expected[i])
          note($sformatf("lane %0d joined in cycle %0d, %0d cycles after the group's first read",
                         i, cycle, cycle - first_read_cycle));

    for (int i = 0; i < LANES; i++)
      if (joined[i])
        start_member[i] = read[i];
  endfunction

  // Each resumption at the top's ports carries the release that started it at the lane ports
  function automatic void check_release_sum(int out_cycle, int sum);
    release_t started;
    if (releases.size() == 0) begin
      if (!core_in_reset && out_cycle >= core_reset_rise + 16)
        latency_error($sformatf("data resumed at the top's ports in cycle %0d with no release at the lane ports",
                                out_cycle));
      return;
    end
    started = releases.pop_front();
    if (started.data_cycles < 0)
      latency_error($sformatf("the release in cycle %0d has no data at lane %0d's port", started.release_cycle,
                              started.lane));
    else if (sum >= 0 && sum != started.marker_cycles + started.data_cycles)
      latency_error($sformatf("marker to data is %0d cycles at the top's ports, %0d + %0d at the lane ports (release in cycle %0d)",
                              sum, started.marker_cycles, started.data_cycles, started.release_cycle));
  endfunction

  // Output monitor
  function automatic bit core_quiet();
    if (core_in_reset)
      return core_edges >= core_reset_fall + 10;
    return core_edges <= core_reset_rise + 4;
  endfunction

  function automatic void monitor_outputs();
    int             out_cycle;
    bit [LANES-1:0] delivering;
    bit             running;
    bit             at_boundary;
    int             reference;
    longint         group_g;
    int             latest_arrival;
    bit             switched;

    out_cycle = core_edges - 1;
    ca_port_hist[out_cycle % HISTORY] = cal_ca;
    use_port_hist[out_cycle % HISTORY] = cal_in_use;
    if (!judge) begin
      ca_model_hist[out_cycle % HISTORY] = 2'd2;
      use_model_hist[out_cycle % HISTORY] = 2'd2;
      return;
    end

    if (core_quiet()) begin
      if (client_valid != '0)
        fail($sformatf("client_valid %h while the core is in reset", client_valid));
      if (cal_ca != 1'b0 || cal_in_use != 1'b0)
        fail("cal_ca or cal_in_use set while the core is in reset");
      if (!core_cleared) begin
        for (int i = 0; i < LANES; i++)
          member[i] = 0;
        core_cleared = 1;
        ack_model = 0;
        ca_model_value = 0;
      end
      update_sequencer_model(out_cycle, 0);
      return;
    end

    for (int i = 0; i < LANES; i++) begin
      if (client_valid[2*i] != client_valid[2*i+1])
        fail($sformatf("lane %0d: client_valid %b, both blocks of a word must be valid together",
                       i, client_valid[2*i +: 2]));
      delivering[i] = client_valid[2*i] | client_valid[2*i+1];
    end

    if (count_throughput) begin
      throughput_cycles++;
      group_blocks += $countones(client_valid);
      for (int i = 0; i < LANES; i++)
        lane_blocks[i] += $countones(client_valid[2*i +: 2]);
    end

    if (delivering == '0) begin
      group_emptied(out_cycle);
      update_sequencer_model(out_cycle, 0);
      return;
    end

    reference = -1;
    for (int i = LANES - 1; i >= 0; i--)
      if (member[i] && delivering[i])
        reference = i;
    running = reference >= 0;
    at_boundary = running ? tagger[reference].at_mf_start() : 1'b1;

    if (at_boundary) begin
      boundary_count = running ? boundary_count + 1 : 0;
      boundary_gap = out_cycle - last_output_cycle - 1;
      boundary_cycle = out_cycle;
      reads_since_boundary = 0;
    end
    reads_since_boundary++;

    for (int i = 0; i < LANES; i++)
      if (member[i] && !delivering[i])
        lane_left(i, at_boundary, out_cycle);
    for (int i = 0; i < LANES; i++)
      if (!member[i] && delivering[i])
        lane_joined(i, running, at_boundary, out_cycle);

    group_g = -1;
    latest_arrival = -1;
    switched = 0;
    for (int i = 0; i < LANES; i++)
      if (member[i] && delivering[i])
        check_lane_pair(i, out_cycle, group_g, latest_arrival, switched);

    // The sum of the two latencies at the top's ports: from the latest lane's entry at pcs_data to its data at
    // client_block, less the register stages outside the two (PCS stage 1, lane write side 4, client stage 1)
    if (out_cycle - last_output_cycle > 1) begin
      int sum;
      sum = (latest_arrival >= 0) ? out_cycle - latest_arrival - 6 : -1;
      if (lane_ports)
        check_release_sum(out_cycle, sum);
      if (measure_latency && latest_arrival >= 0) begin
        latency_samples++;
        if (latency_samples == 1)
          latency_base = sum;
        if (sum > latency_sum_max)
          latency_sum_max = sum;
        if (sum > 11)
          fail($sformatf("marker-to-release plus release-to-data is %0d cycles, bound 11", sum));
      end
    end
    last_output_cycle = out_cycle;

    update_sequencer_model(out_cycle, switched);
  endfunction

  function automatic void check_lane_pair(int lane, int out_cycle, inout longint group_g,
                                          inout int latest_arrival, inout bit switched);
    logic [65:0] block0;
    logic [65:0] block1;
    sent_t       first;
    sent_t       second;
    logic [7:0]  slot [2];
    logic [15:0] client [2];
    logic [15:0] alternative [2];
    bit          changed [2];
    longint      found;

    block0 = client_block[132*lane +: 66];
    block1 = client_block[132*lane + 66 +: 66];
    if (!stream[lane].has(next_n[lane] + 1)) begin
      fail($sformatf("lane %0d delivered block %0d, which was never sent", lane, next_n[lane]));
      member[lane] = 0;
      return;
    end
    first = stream[lane].at(next_n[lane]);
    second = stream[lane].at(next_n[lane] + 1);
    // A lane that leaves for a cause can start the next group in the very next cycle
    if ((block0 != first.block || block1 != second.block) && leave_cause[lane] != "") begin
      found = stream[lane].find_pair(block0, block1);
      if (found >= 0 && stream[lane].at(found).mf_start) begin
        lane_left(lane, 1, out_cycle);
        lane_joined(lane, 0, 1, out_cycle);
        boundary_count = 0;
        first = stream[lane].at(found);
        second = stream[lane].at(found + 1);
      end
    end
    if (block0 != first.block || block1 != second.block) begin
      data_errors[lane]++;
      if (data_errors[lane] <= 4)
        fail($sformatf("lane %0d: delivered %h %h, expected blocks %0d and %0d of its stream: %h %h",
                       lane, block0, block1, next_n[lane], next_n[lane] + 1, first.block, second.block));
      if (watch_unwritten)
        report_unwritten(lane, out_cycle, block0, block1, first.g);
      found = stream[lane].find_pair(block0, block1);
      if (found < 0) begin
        member[lane] = 0;
        join_fault[lane] = 1;
        return;
      end
      next_n[lane] = found;
      first = stream[lane].at(found);
      second = stream[lane].at(found + 1);
    end

    if (!slipped[lane]) begin
      read_g = first.g;
      read_g_cycle = out_cycle;
      if (group_g < 0)
        group_g = first.g;
      else if (first.g != group_g) begin
        align_errors++;
        if (align_errors <= 4)
          fail($sformatf("lane %0d delivers transmitter block %0d while the group delivers %0d",
                         lane, first.g, group_g));
      end
    end
    if (second.cycle > latest_arrival)
      latest_arrival = second.cycle;
    if (watch_unwritten && out_cycle - second.cycle < 13)
      report_early_read(lane, out_cycle, first, second);

    begin
      bit [3:0] previous;
      previous = {tagger[lane].voted_c, tagger[lane].rx_cr, tagger[lane].cal_rx(), tagger[lane].in_use};
      tagger[lane].step(block0, ack_model, slot[0], client[0], alternative[0], changed[0]);
      tagger[lane].step(block1, ack_model, slot[1], client[1], alternative[1], changed[1]);
      if (previous != {tagger[lane].voted_c, tagger[lane].rx_cr, tagger[lane].cal_rx(), tagger[lane].in_use})
        status_change_cycle[lane] = out_cycle;
    end
    if (changed[0] || changed[1])
      switched = 1;
    if (check_tags)
      for (int half = 0; half < 2; half++) begin
        int j;
        j = 2 * lane + half;
        if (client_slot[8*j +: 8] != slot[half] ||
            (client_id[16*j +: 16] != client[half] && client_id[16*j +: 16] != alternative[half])) begin
          tag_errors[lane]++;
          if (first_tag_error[lane] == "")
            first_tag_error[lane] = $sformatf("far-end block %0d left in cycle %0d with slot %0d client %h, expected slot %0d client %h",
                                              half ? second.g : first.g, out_cycle, client_slot[8*j +: 8],
                                              client_id[16*j +: 16], slot[half], client[half]);
          if (tag_errors[lane] <= 4)
            fail($sformatf("client lane %0d: slot %0d client %h, expected slot %0d client %h",
                           j, client_slot[8*j +: 8], client_id[16*j +: 16], slot[half], client[half]));
        end else if (tags_exact)
          check_learned_tag(j, out_cycle, (half == 0) ? first.g : second.g, client_id[16*j +: 16], client[half],
                            alternative[half]);
      end

    if (start_watch)
      start_blocks += 2;
    next_n[lane] += 2;
    last_delivered_g[lane] = second.g;
    delivered_cycle[lane].push_back(out_cycle);
    if (delivered_cycle[lane].size() > 2 * depth)
      void'(delivered_cycle[lane].pop_front());
    stream[lane].trim(next_n[lane]);
  endfunction

  // Far-end block that the other members deliver in this cycle, or -1 when none does
  function automatic longint group_block(int lane);
    for (int i = 0; i < LANES; i++)
      if (i != lane && member[i] && client_valid[2*i] && !slipped[i] && stream[i].has(next_n[i]))
        return stream[i].at(next_n[i]).g;
    return -1;
  endfunction

  // A block of slot f that follows block 2 of frame f, read with a good CRC, carries the client learned from it
  function automatic void check_learned_tag(int j, int out_cycle, longint g, logic [15:0] seen, logic [15:0] learned,
                                            logic [15:0] previous);
    longint frame_start;
    int     lane;
    if (learned == previous)
      return;
    learned_blocks++;
    if (seen == learned)
      return;
    lane = j / 2;
    if (late_tags_join[lane] != joins[lane]) begin
      late_tags_join[lane] = joins[lane];
      late_tags[lane] = 0;
    end
    late_tags[lane]++;
    frame_start = g / (8 * spacing) * (8 * spacing);
    if (late_tags[lane] <= 2)
      fail($sformatf("client lane %0d: far-end block %0d (slot %0d) left in cycle %0d with client %h, %0d blocks after block 2 of frame %0d was read with a good CRC: every block of slot %0d after it carries the learned client %h",
                     j, g, client_slot[8*j +: 8], out_cycle, seen, g - frame_start - 2 * spacing,
                     g / (8 * spacing) % FRAMES_PER_MF, (g - frame_start - 2 * spacing - 1) % SLOTS, learned));
  endfunction

  // A read never reaches an entry that was not written: no block leaves before the 13 cycles of the write
  // side, the credit loop and the read side, and no block comes from an earlier run of the write side
  function automatic void report_early_read(int lane, int out_cycle, sent_t first, sent_t second);
    unwritten_reads++;
    if (unwritten_reads <= 8)
      fail($sformatf("lane %0d: far-end blocks %0d and %0d left client_block in cycle %0d, %0d cycles after the word that completes their entry was at pcs_data in cycle %0d, where the write side, the credit loop and the read side take 13: the entry was read before it was written",
                     lane, first.g, second.g, out_cycle, out_cycle - second.cycle, second.cycle));
  endfunction

  function automatic void report_unwritten(int lane, int out_cycle, logic [65:0] block0, logic [65:0] block1,
                                           longint expected_g);
    longint carried;
    carried = stream[lane].carried_g(block0, expected_g);
    if (carried < 0 && stream[lane].carried_g(block1, expected_g + 1) >= 0)
      carried = stream[lane].carried_g(block1, expected_g + 1) - 1;
    unwritten_reads++;
    if (unwritten_reads <= 8)
      fail($sformatf("lane %0d: delivered far-end block %0d in cycle %0d where block %0d is next, so it read an entry that was not written in this run of its write side",
                     lane, carried, out_cycle, expected_g));
  endfunction

  // {CR, C} as the write side voted them on the last good frame before the joined multiframe start
  function automatic bit [1:0] join_vote(int lane, longint found, logic [65:0] mf_block);
    longint      first_g;
    logic [63:0] payload [3];
    bit [2:0]    have;
    int          vote;
    first_g = stream[lane].at(found).g;
    for (int k = 1; k <= 4; k++) begin
      have = '0;
      for (longint n = found - 1; n >= stream[lane].sent_base && n >= found - 8 * spacing * k - 8; n--) begin
        sent_t entry;
        entry = stream[lane].at(n);
        for (int b = 0; b < 3; b++)
          if (entry.g == first_g - k * 8 * spacing + b * spacing) begin
            payload[b] = entry.block[63:0];
            have[b] = 1'b1;
          end
      end
      if (have == 3'b111) begin
        vote = frame_vote(payload[0], payload[1], payload[2]);
        if (vote >= 0)
          return vote[1:0];
      end
    end
    return {mf_block[8], mf_block[8]};
  endfunction

  function automatic void lane_joined(int lane, bit running, bit at_boundary, int out_cycle);
    logic [65:0] block0;
    logic [65:0] block1;
    longint      found;
    sent_t       start;

    block0 = client_block[132*lane +: 66];
    block1 = client_block[132*lane + 66 +: 66];
    found = stream[lane].find_pair(block0, block1);
    if (found < 0) begin
      if (!join_fault[lane])
        fail($sformatf("lane %0d started delivering %h %h, which is not a pair of its stream", lane, block0, block1));
      join_fault[lane] = 1;
      return;
    end
    join_fault[lane] = 0;
    start = stream[lane].at(found);
    join_g[lane] = start.g;
    join_group_g[lane] = group_block(lane);
    first_tag_error[lane] = "";
    if (!start.mf_start)
      fail($sformatf("lane %0d joined at transmitter block %0d, not a multiframe start", lane, start.g));
    if (running && !at_boundary)
      fail($sformatf("lane %0d joined away from a group multiframe boundary", lane));
    if (!lane_en_model[lane] && core_edges > lane_en_change_cycle + 40)
      fail($sformatf("lane %0d joined while disabled", lane));
    if (start.cycle < core_reset_rise + 4 * spacing - 2)
      fail($sformatf("lane %0d joined on a multiframe start sent in cycle %0d, too early after the core reset ended in cycle %0d",
                     lane, start.cycle, core_reset_rise));
    if (!running) begin
      if (member_mask() == 0 || out_cycle != group_start_cycle) begin
        group_start_cycle = out_cycle;
        group_start_arrival = start.cycle;
      end else if (start.cycle < group_start_arrival)
        group_start_arrival = start.cycle;
    end
    if (start_watch && first_block_cycle[lane] < 0) begin
      first_block_cycle[lane] = out_cycle;
      first_block_g[lane] = start.g;
      if (start_excluded[lane])
        fail($sformatf("lane %0d joined the group in cycle %0d, expected to stay out", lane, out_cycle));
      else if (start_judged && start_expected[lane])
        fail($sformatf("lane %0d delivered its first block, transmitter block %0d, in cycle %0d, so its %0d blocks from the group's first block %0d on were lost",
                       lane, start.g, out_cycle, start.g - group_first_g, group_first_g));
    end
    member[lane] = 1;
    next_n[lane] = found;
    slipped[lane] = 0;
    leave_cause[lane] = "";
    joins[lane]++;
    join_cycle[lane] = out_cycle;
    join_boundary[lane] = boundary_count;
    begin
      bit [1:0] vote;
      vote = join_vote(lane, found, block0);
      tagger[lane].start(vote[0], vote[1]);
    end
    delivered_cycle[lane].delete();
  endfunction

  // A group whose last members leave together shows no other lane going on. After 64 idle cycles a member
  // that lost its signal has left once everything it sent is out; the others have left if no enabled lane
  // outside the group could be holding a pause.
  function automatic void group_emptied(int out_cycle);
    int reference;
    bit waiting;
    if (out_cycle - last_output_cycle < 64)
      return;
    reference = -1;
    for (int i = 0; i < LANES; i++)
      if (member[i])
        reference = i;
    if (reference < 0)
      return;
    waiting = 0;
    for (int i = 0; i < LANES; i++)
      if (lane_en_model[i] && !member[i])
        waiting = 1;
    for (int i = 0; i < LANES; i++)
      if (member[i]) begin
        if (leave_cause[i] == "los") begin
          if (stream[i].n_next - next_n[i] <= 1)
            lane_left(i, 0, out_cycle);
        end else if (leave_cause[i] != "" && !waiting && out_cycle - last_output_cycle == 64)
          lane_left(i, tagger[reference].at_mf_start(), out_cycle);
      end
  endfunction

  function automatic void lane_left(int lane, bit at_boundary, int out_cycle);
    case (leave_cause[lane])
      "": fail($sformatf("lane %0d left the group without a cause", lane));
      "disable": begin
        if (!at_boundary)
          fail($sformatf("disabled lane %0d left away from a group multiframe boundary", lane));
        else if (!slipped[lane] && stream[lane].has(next_n[lane]) && !stream[lane].at(next_n[lane]).mf_start)
          fail($sformatf("disabled lane %0d left before its multiframe boundary block", lane));
      end
      "los":
        if (stream[lane].n_next - next_n[lane] > 1)
          fail($sformatf("lane %0d lost its signal and left with %0d sent blocks undelivered",
                         lane, stream[lane].n_next - next_n[lane]));
      "overflow": begin
        sent_t dropped;
        overflow_unread = -1;
        if (stream[lane].has(next_n[lane])) begin
          dropped = stream[lane].at(next_n[lane]);
          overflow_unread = 0;
          foreach (delivered_cycle[lane][k])
            if (delivered_cycle[lane][k] > dropped.cycle + 8)
              overflow_unread++;
        end
      end
      "lock":
        if (last_delivered_g[lane] < stop_near_g[lane] - 8 || last_delivered_g[lane] > stop_near_g[lane] + 24)
          fail($sformatf("lane %0d lost lock and left after transmitter block %0d, expected near %0d",
                         lane, last_delivered_g[lane], stop_near_g[lane]));
      default: ;
    endcase
    member[lane] = 0;
    leaves[lane]++;
    leave_cycle[lane] = out_cycle;
  endfunction

  // Sequencer model: cal_ca, cal_in_use and the group events
  function automatic void update_sequencer_model(int out_cycle, bit switched);
    int       lowest;
    bit       unknown;
    bit       cr_agree;
    bit       pending;
    bit       all_members;
    bit       all_received;
    bit       use_value;
    bit       disagree;
    bit       announced;

    unknown = core_edges < sequencer_blind_until || core_edges < lane_en_change_cycle + 24;
    lowest = -1;
    for (int i = LANES - 1; i >= 0; i--)
      if (member[i])
        lowest = i;
    cr_agree = 1;
    all_received = 1;
    disagree = 0;
    for (int i = 0; i < LANES; i++)
      if (member[i]) begin
        if (tagger[i].rx_cr != tagger[lowest].rx_cr)
          cr_agree = 0;
        if (tagger[i].in_use != tagger[lowest].in_use)
          disagree = 1;
        if (!tagger[i].cal_rx())
          all_received = 0;
      end
    all_members = 1;
    for (int i = 0; i < LANES; i++)
      if (lane_en_model[i] && !member[i])
        all_members = 0;

    use_value = (lowest >= 0) ? tagger[lowest].in_use : 1'b0;
    pending = (lowest >= 0) && cr_agree && (tagger[lowest].rx_cr != use_value);
    ack_model = pending && all_members && all_received;
    if (lowest >= 0)
      ca_model_value = ack_model ? tagger[lowest].rx_cr : tagger[lowest].voted_c;
    ca_model_hist[out_cycle % HISTORY] = unknown ? 2'd2 : {1'b0, ca_model_value};
    use_model_hist[out_cycle % HISTORY] = {1'b0, use_value};

    // C_UNACKED: a member's voted C announces a switch that no acknowledged request covers
    announced = 0;
    for (int i = 0; i < LANES; i++)
      if (member[i] && tagger[i].voted_c != tagger[i].in_use &&
          !(ack_model && tagger[lowest].rx_cr == tagger[i].voted_c))
        announced = 1;
    unacked_run = announced ? unacked_run + 1 : 0;
    if (unacked_run >= 1)
      unacked_may = 1;
    if (unacked_run >= 12)
      unacked_must = 1;
    if (switched)
      switches_seen++;
    disagree_run = disagree ? disagree_run + 1 : 0;
    if (disagree_run >= 1)
      disagree_may = 1;
    if (disagree_run >= 8)
      disagree_must = 1;

    check_calendar_ports(out_cycle);
  endfunction

  // A port may lead the model by PORT_LEAD cycles and lag it by PORT_LAG cycles
  function automatic void check_calendar_ports(int out_cycle);
    int  probe;
    bit  ca_ok;
    bit  use_ok;
    probe = out_cycle - PORT_LEAD;
    if (probe - PORT_LAG < history_start)
      return;
    ca_ok = 0;
    use_ok = 0;
    for (int k = probe - PORT_LAG; k <= out_cycle; k++) begin
      if (ca_model_hist[k % HISTORY] == 2'd2 || ca_model_hist[k % HISTORY][0] == ca_port_hist[probe % HISTORY])
        ca_ok = 1;
      if (use_model_hist[k % HISTORY] == 2'd2 || use_model_hist[k % HISTORY][0] == use_port_hist[probe % HISTORY])
        use_ok = 1;
    end
    ca_mismatch_run = ca_ok ? 0 : ca_mismatch_run + 1;
    use_mismatch_run = use_ok ? 0 : use_mismatch_run + 1;
    if (ca_mismatch_run == 1)
      fail($sformatf("cal_ca was %0d in cycle %0d, the sequencer rules give %0d around it (0 A, 1 B, 2 either)",
                     ca_port_hist[probe % HISTORY], probe, ca_model_hist[out_cycle % HISTORY]));
    if (use_mismatch_run == 1)
      fail($sformatf("cal_in_use was %0d in cycle %0d, the lowest member uses calendar %0d",
                     use_port_hist[probe % HISTORY], probe, use_model_hist[out_cycle % HISTORY]));
  endfunction

  // AXI4-Lite master
  int axi_timeout = 64;
  int write_accept_edge;
  int read_accept_edge;
  int axi_first_accept_edge = 0;

  task automatic axi_write(input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strb,
                           input int order, output logic [1:0] resp);
    bit aw_done;
    bit w_done;
    int waited;
    int resets;
    resets = axi_reset_count;
    resp = 2'b11;
    @(posedge axi_clk);
    #(drive_ns);
    s_axi_bready = 1'b1;
    if (order != 2) begin
      s_axi_awaddr = addr;
      s_axi_awvalid = 1'b1;
    end
    if (order != 1) begin
      s_axi_wdata = data;
      s_axi_wstrb = strb;
      s_axi_wvalid = 1'b1;
    end
    aw_done = 0;
    w_done = 0;
    waited = 0;
    while (!(aw_done && w_done)) begin
      @(posedge axi_clk);
      if (s_axi_awvalid && s_axi_awready)
        aw_done = 1;
      if (s_axi_wvalid && s_axi_wready)
        w_done = 1;
      write_accept_edge = axi_edges;
      #(drive_ns);
      if (axi_reset_count != resets) begin
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        return;
      end
      if (aw_done)
        s_axi_awvalid = 1'b0;
      if (w_done)
        s_axi_wvalid = 1'b0;
      if (order == 1 && aw_done && !w_done && !s_axi_wvalid) begin
        s_axi_wdata = data;
        s_axi_wstrb = strb;
        s_axi_wvalid = 1'b1;
      end
      if (order == 2 && w_done && !aw_done && !s_axi_awvalid) begin
        s_axi_awaddr = addr;
        s_axi_awvalid = 1'b1;
      end
      if (++waited > axi_timeout) begin
        fail($sformatf("AXI write to %h was not accepted", addr));
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        return;
      end
    end
    waited = 0;
    do begin
      @(posedge axi_clk);
      if (axi_reset_count != resets)
        return;
      if (++waited > axi_timeout) begin
        fail($sformatf("AXI write to %h got no response", addr));
        return;
      end
    end while (!s_axi_bvalid);
    resp = s_axi_bresp;
  endtask

  task automatic axi_read(input logic [15:0] addr, output logic [31:0] data, output logic [1:0] resp);
    int waited;
    int resets;
    resets = axi_reset_count;
    resp = 2'b11;
    data = '0;
    @(posedge axi_clk);
    #(drive_ns);
    s_axi_araddr = addr;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b1;
    waited = 0;
    do begin
      @(posedge axi_clk);
      read_accept_edge = axi_edges;
      if (axi_reset_count != resets) begin
        #(drive_ns);
        s_axi_arvalid = 1'b0;
        return;
      end
      if (++waited > axi_timeout) begin
        fail($sformatf("AXI read of %h was not accepted", addr));
        #(drive_ns);
        s_axi_arvalid = 1'b0;
        return;
      end
    end while (!(s_axi_arvalid && s_axi_arready));
    #(drive_ns);
    s_axi_arvalid = 1'b0;
    @(posedge axi_clk);
    if (axi_reset_count != resets)
      return;
    if (!s_axi_rvalid) begin
      fail($sformatf("AXI read of %h: RVALID not in the cycle after the AR handshake", addr));
      waited = 0;
      do begin
        @(posedge axi_clk);
        if (++waited > axi_timeout) begin
          fail($sformatf("AXI read of %h got no data", addr));
          return;
        end
      end while (!s_axi_rvalid);
    end
    data = s_axi_rdata;
    resp = s_axi_rresp;
  endtask

  task automatic write_reg(input logic [15:0] addr, input logic [31:0] data);
    logic [1:0] resp;
    axi_write(addr, data, 4'hF, 0, resp);
    if (resp != RESP_OKAY)
      fail($sformatf("write of %h to %h: response %b, expected OKAY", data, addr, resp));
  endtask

  // The slave writes the register one axi_clk cycle after the edge at which it has taken both AW and W
  // (AXI4-Lite transfers), two core edges on. An axi_clk edge a is core edge 2a - 1.
  localparam int REGISTER_WRITE_DELAY = 2;
  int register_write_lead = -1;

  function automatic int register_write_edge();
    return 2 * write_accept_edge - 1 + REGISTER_WRITE_DELAY;
  endfunction

  // Writes so that the register write falls on the target core edge, or on the next axi_clk edge when the
  // target is not one, and returns the edge it fell on. A target below 0 writes at once, and the first
  // write learns the lead from its first axi_clk edge.
  task automatic write_reg_on_edge(input logic [15:0] addr, input logic [31:0] data, input int target,
                                   output int written);
    int first_edge;
    @(cycle_done);
    if (target >= 0) begin
      if (register_write_lead < 0)
        fail("bench: a timed register write before the lead was learned");
      if (core_edges > target - register_write_lead - 1)
        fail($sformatf("bench: the register write for edge %0d is issued too late", target));
      while (core_edges < target - register_write_lead - 1)
        @(cycle_done);
    end
    first_edge = core_edges + 1 + core_edges % 2;
    write_reg(addr, data);
    written = register_write_edge();
    if (register_write_lead < 0)
      register_write_lead = written - first_edge;
    else if (written != first_edge + register_write_lead)
      fail($sformatf("bench: register write on edge %0d, %0d edges after the first AXI edge %0d, expected %0d",
                     written, written - first_edge, first_edge, register_write_lead));
  endtask

  // Reads so that the AR handshake falls on the target core edge, or on the next axi_clk edge, and returns the
  // edge it fell on. The read returns the register as it stood in the cycle before that edge.
  int register_read_lead = -1;

  task automatic read_reg_on_edge(input logic [15:0] addr, input int target, output logic [31:0] data,
                                  output int taken);
    int first_edge;
    @(cycle_done);
    if (target >= 0 && register_read_lead >= 0) begin
      if (core_edges > target - register_read_lead - 1)
        fail($sformatf("bench: the register read for edge %0d is issued too late", target));
      while (core_edges < target - register_read_lead - 1)
        @(cycle_done);
    end
    first_edge = core_edges + 1 + core_edges % 2;
    read_reg(addr, data);
    taken = 2 * read_accept_edge - 1;
    if (register_read_lead < 0)
      register_read_lead = taken - first_edge;
    else if (taken != first_edge + register_read_lead)
      fail($sformatf("bench: register read taken on edge %0d, %0d edges after the first AXI edge %0d, expected %0d",
                     taken, taken - first_edge, first_edge, register_read_lead));
  endtask

  task automatic read_reg(input logic [15:0] addr, output logic [31:0] data);
    logic [1:0] resp;
    axi_read(addr, data, resp);
    if (resp != RESP_OKAY)
      fail($sformatf("read of %h: response %b, expected OKAY", addr, resp));
  endtask

  task automatic expect_reg(input logic [15:0] addr, input logic [31:0] expected, input logic [31:0] mask,
                            input string what);
    logic [31:0] data;
    read_reg(addr, data);
    if ((data & mask) != (expected & mask))
      fail($sformatf("%s: register %h reads %h, expected %h under mask %h", what, addr, data, expected, mask));
  endtask

  task automatic set_lane_en(input logic [7:0] lanes);
    write_reg(ADDR_LANE_EN, {24'h0, lanes});
    lane_en_model = lanes;
    lane_en_change_cycle = core_edges;
  endtask

  // Blocks a member has been sent and not yet delivered. The fill lies below half of it by the words in the
  // write path (4 cycles) and the reads in the read path (6 cycles), so by 10 entries at most.
  function automatic int unread_blocks(int lane);
    return member[lane] ? int'(stream[lane].n_next - next_n[lane]) : 0;
  endfunction

  function automatic int max_of(int a, int b);
    return (a > b) ? a : b;
  endfunction

  function automatic int min_of(int a, int b);
    return (a < b) ? a : b;
  endfunction

  // Reads LANE_STATUS and compares it with the read-side model where the model was steady around the read
  task automatic check_lane_status(input int lane, input bit expect_member, input bit expect_write);
    logic [31:0] data;
    bit          snapshot_c;
    bit          snapshot_cr;
    bit          snapshot_use;
    bit          snapshot_rx;
    bit          steady;
    int          unread_before;
    int          unread_after;
    unread_before = unread_blocks(lane) / 2;
    read_reg(addr_lane_status(lane), data);
    unread_after = unread_blocks(lane) / 2;
    steady = core_edges - status_change_cycle[lane] > 24;
    snapshot_c = tagger[lane].voted_c;
    snapshot_cr = tagger[lane].rx_cr;
    snapshot_use = tagger[lane].in_use;
    snapshot_rx = tagger[lane].cal_rx();
    repeat (24) begin
      @(cycle_done);
      if (tagger[lane].voted_c != snapshot_c || tagger[lane].rx_cr != snapshot_cr ||
          tagger[lane].in_use != snapshot_use || tagger[lane].cal_rx() != snapshot_rx)
        steady = 0;
    end
    if (data[1:0] != 2'b11 || data[2] != 1'b0)
      fail($sformatf("LANE_STATUS[%0d] = %h: expected frame and multiframe lock without loss of signal", lane, data));
    if (data[9] != expect_member)
      fail($sformatf("LANE_STATUS[%0d] = %h: member bit should be %0d", lane, data, expect_member));
    if (data[7] != expect_write)
      fail($sformatf("LANE_STATUS[%0d] = %h: write-on bit should be %0d", lane, data, expect_write));
    if (data[8])
      fail($sformatf("LANE_STATUS[%0d] = %h: overflow", lane, data));
    if (data[24:16] > depth || (!expect_member && data[24:16] != 0))
      fail($sformatf("LANE_STATUS[%0d] = %h: fill %0d out of range", lane, data, data[24:16]));
    if (expect_member && (int'(data[24:16]) > max_of(unread_before, unread_after) ||
                          int'(data[24:16]) < min_of(unread_before, unread_after) - 10))
      fail($sformatf("LANE_STATUS[%0d] = %h: fill %0d, while %0d to %0d entries were sent and not delivered",
                     lane, data, data[24:16], unread_before, unread_after));
    if (expect_member && steady &&
        (data[3] != snapshot_c || data[4] != snapshot_cr || data[5] != snapshot_rx || data[6] != snapshot_use))
      fail($sformatf("LANE_STATUS[%0d] = %h: C %0d CR %0d received %0d in use %0d expected from the overhead read",
                     lane, data, snapshot_c, snapshot_cr, snapshot_rx, snapshot_use));
  endtask

  // A lane that is not a member stops writing once its LANE_EN bit has been 0 at its input for two cycles
  task automatic check_write_stopped(input logic [7:0] lanes, input string what);
    logic [31:0] data;
    for (int i = 0; i < LANES; i++)
      if (lanes[i]) begin
        read_reg(addr_lane_status(i), data);
        if (data[9] || data[7])
          fail($sformatf("%s: LANE_STATUS[%0d] = %h reads member %0d and write on %0d with the lane's LANE_EN bit 0: a lane that is not a member stops writing on a disable",
                         what, i, data, data[9], data[7]));
      end
  endtask

  task automatic check_group_status(input logic [7:0] refused);
    logic [31:0] data;
    logic [7:0]  members;
    bit          use_value;
    bit          cr_value;
    bit          cr_agree;
    bit          first;
    members = member_mask();
    use_value = 0;
    cr_value = 0;
    cr_agree = 1;
    first = 1;
    for (int i = 0; i < LANES; i++)
      if (member[i]) begin
        if (first) begin
          use_value = tagger[i].in_use;
          cr_value = tagger[i].rx_cr;
          first = 0;
        end else if (tagger[i].rx_cr != cr_value)
          cr_agree = 0;
      end
    read_reg(ADDR_GROUP_STATUS, data);
    if (data[7:0] != members || data[8] != (members != 0) || data[9] || data[10] != use_value ||
        data[11] != cal_ca || (cr_agree && data[12] != cr_value) || data[13] != ack_model || data[23:16] != refused)
      fail($sformatf("GROUP_STATUS = %h, expected members %b running %0d calendar %0d CR %0d acknowledged %0d refused %b",
                     data, members, members != 0, use_value, cr_value, ack_model, refused));
  endtask

  // Reads GROUP_EVENT against the events the model saw, then clears it
  task automatic check_group_events(input string what);
    logic [31:0] data;
    read_reg(ADDR_GROUP_EVENT, data);
    if (unacked_must && !data[0])
      fail($sformatf("%s: C_UNACKED clear after a calendar change without cal_ca", what));
    if (!unacked_must && !unacked_may && data[0])
      fail($sformatf("%s: C_UNACKED set, but every calendar change was acknowledged", what));
    if (disagree_must && !data[1])
      fail($sformatf("%s: C_DISAGREE clear after the members disagreed on the calendar", what));
    if (!disagree_must && !disagree_may && data[1])
      fail($sformatf("%s: C_DISAGREE set, but the members always agreed", what));
    if (refused_must && !data[2])
      fail($sformatf("%s: ADD_REFUSED clear after a refused add", what));
    if (!refused_must && !refused_may && data[2])
      fail($sformatf("%s: ADD_REFUSED set without a refused add", what));
    if (data[31:3] != 0)
      fail($sformatf("%s: GROUP_EVENT = %h has unlisted bits set", what, data));
    write_reg(ADDR_GROUP_EVENT, 32'h7);
    unacked_must = 0;
    unacked_may = 0;
    disagree_must = 0;
    disagree_may = 0;
    refused_must = 0;
    refused_may = 0;
    expect_reg(ADDR_GROUP_EVENT, 32'h0, 32'hFFFF_FFFF, {what, ": GROUP_EVENT after W1C"});
  endtask

  // Resets
  task automatic core_reset_pulse(input int cycles);
    @(cycle_done);
    #(drive_ns / 2);
    core_rst_n = 1'b0;
    core_in_reset = 1;
    core_reset_fall = core_edges;
    core_cleared = 0;
    sequencer_blind_until = core_edges + 1000000;
    for (int i = 0; i < LANES; i++)
      if (member[i])
        leave_cause[i] = "any";
    repeat (cycles) @(cycle_done);
    #(drive_ns / 2);
    core_rst_n = 1'b1;
    core_in_reset = 0;
    core_reset_rise = core_edges;
    sequencer_blind_until = core_edges + 16;
    for (int i = 0; i < LANES; i++)
      tagger[i] = new(i, spacing);
  endtask

  task automatic axi_reset_pulse(input int axi_cycles, input bit late_in_cycle);
    @(posedge axi_clk);
    if (late_in_cycle)
      #(2.0 * period_ns - 0.05);
    else
      #(drive_ns / 2);
    axi_aresetn = 1'b0;
    axi_reset_fall = late_in_cycle ? axi_edges : axi_edges;
    axi_reset_rise = -1;
    axi_reset_count++;
    lane_en_model = '0;
    lane_en_change_cycle = core_edges;
    repeat (axi_cycles) @(posedge axi_clk);
    #(drive_ns / 2);
    axi_aresetn = 1'b1;
    axi_reset_rise = axi_edges;
    lane_en_change_cycle = core_edges;
  endtask

  function automatic bit axi_blocked(int edge_index);
    if (edge_index < axi_reset_fall + 5)
      return 0;
    return axi_reset_rise < 0 || edge_index <= axi_reset_rise + 3;
  endfunction

  // No AXI transfer while the register file is in reset
  always @(posedge axi_clk) begin
    if (axi_blocked(axi_edges)) begin
      if ((s_axi_awvalid && s_axi_awready) || (s_axi_wvalid && s_axi_wready) || (s_axi_arvalid && s_axi_arready))
        fail("an AXI address or data transfer was accepted during the AXI reset");
      if (s_axi_bvalid || s_axi_rvalid)
        fail("an AXI response was offered during the AXI reset");
    end
    if (axi_first_accept_edge < 0 && ((s_axi_awvalid && s_axi_awready) || (s_axi_arvalid && s_axi_arready)))
      axi_first_accept_edge = axi_edges;
  end

  // Responses: only for an accepted request, and held with their payload until taken
  bit         axi_reset_seen = 0;
  int         reads_open = 0;
  int         addresses_open = 0;
  int         data_open = 0;
  int         writes_open = 0;
  bit         read_held = 0;
  bit         write_held = 0;
  logic [33:0] read_held_value;
  logic [1:0]  write_held_value;

  always @(posedge axi_clk) begin
    if (!axi_aresetn) begin
      axi_reset_seen = 1;
      reads_open = 0;
      addresses_open = 0;
      data_open = 0;
      writes_open = 0;
      read_held = 0;
      write_held = 0;
    end else if (axi_reset_seen) begin
      if (s_axi_rvalid && reads_open == 0)
        fail("RVALID without an accepted read");
      if (s_axi_bvalid && writes_open == 0)
        fail("BVALID without an accepted write");
      if (read_held && (!s_axi_rvalid || {s_axi_rresp, s_axi_rdata} != read_held_value))
        fail($sformatf("read response changed from %h to %h (RVALID %0d) while RREADY was low",
                       read_held_value, {s_axi_rresp, s_axi_rdata}, s_axi_rvalid));
      if (write_held && (!s_axi_bvalid || s_axi_bresp != write_held_value))
        fail("write response changed while BREADY was low");
      read_held = s_axi_rvalid && !s_axi_rready;
      read_held_value = {s_axi_rresp, s_axi_rdata};
      write_held = s_axi_bvalid && !s_axi_bready;
      write_held_value = s_axi_bresp;
      if (s_axi_rvalid && s_axi_rready && reads_open > 0)
        reads_open--;
      if (s_axi_bvalid && s_axi_bready && writes_open > 0)
        writes_open--;
      if (s_axi_arvalid && s_axi_arready)
        reads_open++;
      if (s_axi_awvalid && s_axi_awready)
        addresses_open++;
      if (s_axi_wvalid && s_axi_wready)
        data_open++;
      if (addresses_open > 0 && data_open > 0) begin
        addresses_open--;
        data_open--;
        writes_open++;
      end
    end
  end

  // Offers a read in the first cycle after the AXI reset ends and checks when it is taken
  task automatic axi_access_after_reset(input logic [15:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] data;
    logic [1:0]  resp;
    wait (axi_reset_rise >= 0);
    axi_first_accept_edge = -1;
    axi_read(addr, data, resp);
    if (axi_first_accept_edge < axi_reset_rise + 4 || axi_first_accept_edge > axi_reset_rise + 6)
      fail($sformatf("%s: first AXI transfer accepted at edge %0d, reset released after edge %0d",
                     what, axi_first_accept_edge, axi_reset_rise));
    else
      note($sformatf("%s: first AXI transfer taken %0d axi_clk edges after the reset rose",
                     what, axi_first_accept_edge - axi_reset_rise));
    if (resp != RESP_OKAY || data != expected)
      fail($sformatf("%s: first read after the reset returned %h response %b, expected %h", what, data, resp, expected));
  endtask

  // Set-up
  task automatic build_bench(input int n);
    spacing_n = n;
    spacing = 20 * n + 1;
    far = new(spacing);
    for (int i = 0; i < LANES; i++) begin
      stream[i] = new(i, spacing, far);
      tagger[i] = new(i, spacing);
      member[i] = 0;
      join_fault[i] = 0;
      status_change_cycle[i] = 0;
      next_n[i] = 0;
      slipped[i] = 0;
      leave_cause[i] = "";
      stop_near_g[i] = 0;
      joins[i] = 0;
      join_boundary[i] = 0;
      join_cycle[i] = 0;
      leaves[i] = 0;
      leave_cycle[i] = 0;
      last_delivered_g[i] = 0;
      data_errors[i] = 0;
      tag_errors[i] = 0;
      lane_blocks[i] = 0;
      delivered_cycle[i].delete();
      join_g[i] = -1;
      join_group_g[i] = -1;
      first_tag_error[i] = "";
    end
  endtask

  // Transmitter position five frames before a multiframe start, so that leading lanes lock before it.
  // A restart moves on to frames the far end has not built yet, so that its timeline never runs backwards.
  function automatic longint start_g(int frame_offset = -5);
    longint mf;
    mf = (far.newest_frame < 0) ? 1 : far.newest_frame / FRAMES_PER_MF + 3;
    return (mf * FRAMES_PER_MF + frame_offset) * 8 * spacing;
  endfunction

  // Skews are in blocks, larger is later; odd skews put the multiframe start in block 1
  task automatic start_streams(input int skew [LANES], input logic [7:0] lanes, input int frame_offset = -5);
    longint first_g;
    last_skew = skew;
    last_streams = lanes;
    first_g = start_g(frame_offset);
    for (int i = 0; i < LANES; i++) begin
      stream[i].g_next = first_g - skew[i];
      stream[i].on = lanes[i];
    end
  endtask

  // Both resets from time zero, spacing written, streams on at the core reset release
  task automatic bring_up(input int skew [LANES], input logic [7:0] streams, input logic [7:0] lanes);
    wait_cycles(12);
    judge = 1;
    history_start = core_edges + 8;
    wait_cycles(30);
    @(posedge axi_clk);
    #(drive_ns / 2);
    axi_aresetn = 1'b1;
    axi_reset_rise = axi_edges;
    repeat (5) @(posedge axi_clk);
    write_reg(ADDR_OH_SPACING, spacing_n);
    expect_reg(ADDR_OH_SPACING, spacing_n, 32'hFFFF_FFFF, "OH_SPACING after set-up");
    @(cycle_done);
    #(drive_ns / 2);
    core_rst_n = 1'b1;
    core_in_reset = 0;
    core_reset_rise = core_edges;
    sequencer_blind_until = core_edges + 16;
    start_streams(skew, streams);

    // The core takes OH_SPACING only while no lane is enabled, so it must be out of reset first
    wait_cycles(16);
    set_lane_en(lanes);
  endtask

  task automatic dump_status();
    logic [31:0] data;
    read_reg(ADDR_GROUP_STATUS, data);
    note($sformatf("GROUP_STATUS %h", data));
    read_reg(ADDR_LANE_EN, data);
    note($sformatf("LANE_EN %h", data));
    read_reg(ADDR_OH_SPACING, data);
    note($sformatf("OH_SPACING %h", data));
    for (int i = 0; i < LANES; i++)
      if (lane_en_model[i] || member[i]) begin
        read_reg(addr_lane_status(i), data);
        note($sformatf("LANE_STATUS[%0d] %h", i, data));
      end
  endtask

  // Lanes just enabled must reach frame lock within the given number of frames. If they do not, a core reset
  // lets the run go on, since the core then takes OH_SPACING as well.
  task automatic check_locked(input int lane, input int frames, input string what);
    logic [31:0] data;
    wait_cycles(frames * 4 * spacing);
    read_reg(addr_lane_status(lane), data);
    if (!data[0]) begin
      fail($sformatf("%s: lane %0d has no frame lock %0d cycles after it was enabled with OH_SPACING %0d written while no lane was enabled",
                     what, lane, frames * 4 * spacing, spacing_n));
      core_reset_pulse(16);
      start_streams(last_skew, last_streams);
      wait_cycles(6 * 4 * spacing);
    end
  endtask

  // Waits for the group start while watching the write-on bits. An enabled lane whose write side runs must
  // be in the start, unless a member's marker was about to expire.
  task automatic check_group_start(input logic [7:0] lanes, input int timeout);
    logic [31:0] data;
    int          writing_since [LANES];
    int          start;
    logic [7:0]  first_members;
    for (int i = 0; i < LANES; i++)
      writing_since[i] = -1;
    start = core_edges;
    while (member_mask() == 0 && core_edges - start < timeout) begin
      for (int i = 0; i < LANES; i++)
        if (lanes[i] && writing_since[i] < 0) begin
          read_reg(addr_lane_status(i), data);
          if (data[7])
            writing_since[i] = core_edges;
        end
      @(cycle_done);
    end
    wait_cycles(4);
    first_members = member_mask();
    for (int i = 0; i < LANES; i++)
      if (lanes[i] && !first_members[i] && writing_since[i] >= 0 && writing_since[i] < group_start_cycle - 30 &&
          group_start_cycle - group_start_arrival < depth - 20)
        fail($sformatf("the group started in cycle %0d with lanes %b, %0d cycles after its multiframe start, while lane %0d wrote since cycle %0d",
                       group_start_cycle, first_members, group_start_cycle - group_start_arrival, i, writing_since[i]));
  endtask

  task automatic wait_members(input logic [7:0] lanes, input int timeout, input string what);
    int start;
    start = core_edges;
    while (member_mask() != lanes) begin
      if (core_edges - start > timeout) begin
        fail($sformatf("%s: members %b, expected %b", what, member_mask(), lanes));
        dump_status();
        return;
      end
      @(cycle_done);
    end
  endtask

  task automatic wait_boundary(input int index);
    int start;
    start = core_edges;
    while (boundary_count < index) begin
      if (core_edges - start > 3 * words_per_mf()) begin
        fail($sformatf("group boundary %0d never came", index));
        return;
      end
      @(cycle_done);
    end
  endtask

  task automatic wait_cal_ca(input bit value, input int timeout, input string what);
    int start;
    start = core_edges;
    while (cal_ca != value) begin
      if (core_edges - start > timeout) begin
        fail($sformatf("%s: cal_ca stayed %0d", what, !value));
        return;
      end
      @(cycle_done);
    end
  endtask

  task automatic wait_calendar(input int lane, input bit value, input int timeout, input string what);
    int start;
    start = core_edges;
    while (tagger[lane].in_use != value) begin
      if (core_edges - start > timeout) begin
        fail($sformatf("%s: lane %0d never switched to calendar %0d", what, lane, value));
        return;
      end
      @(cycle_done);
    end
  endtask

  // Waits until the group read point is the given number of reads before its next boundary
  task automatic wait_reads_before_boundary(input int reads);
    int start;
    start = core_edges;
    while (reads_since_boundary != words_per_mf() - reads) begin
      if (core_edges - start > 3 * words_per_mf()) begin
        fail("the group stopped reading");
        return;
      end
      @(cycle_done);
    end
  endtask

  // Delays a lane by whole words without a gap long enough for loss of signal
  task automatic delay_lane(input int lane, input int words);
    stream[lane].pause_words += words;
  endtask

  // Entries by which a lane trails the group's read point. A lane level with it sends, when a pair leaves at
  // client_block, the pair's block plus two blocks for each cycle of the measured latency and of the two
  // cycles between that send and the next drive.
  function automatic longint level_g();
    return read_g + 2 * (core_edges - 1 - read_g_cycle) + 2 * (8 + latency_base);
  endfunction

  function automatic int lane_lag(input int lane);
    return int'((level_g() - stream[lane].g_next) / 2);
  endfunction

  task automatic set_lag(input int lane, input int lag);
    int delay;
    delay = lag - lane_lag(lane);
    if (delay < 0)
      fail($sformatf("lane %0d already trails the group by %0d entries, more than %0d", lane, lane_lag(lane), lag));
    else
      delay_lane(lane, delay);
  endtask

  // Frame index of the next frame start any lane will send
  function automatic longint frame_ahead(input int frames);
    return far.newest_frame + frames;
  endfunction

  task automatic check_join(input int lane, input int mark, input int first_boundary, input int last_boundary,
                            input string what);
    int start;
    start = core_edges;
    while (joins[lane] == mark) begin
      if (boundary_count > last_boundary && core_edges - boundary_cycle > 600) begin
        fail($sformatf("%s: lane %0d did not join by group boundary %0d", what, lane, last_boundary));
        return;
      end
      if (core_edges - start > 4 * words_per_mf()) begin
        fail($sformatf("%s: lane %0d never joined", what, lane));
        return;
      end
      @(cycle_done);
    end
    if (join_boundary[lane] < first_boundary || join_boundary[lane] > last_boundary)
      fail($sformatf("%s: lane %0d joined at group boundary %0d, expected %0d to %0d",
                     what, lane, join_boundary[lane], first_boundary, last_boundary));
    else
      note($sformatf("%s: lane %0d joined at group boundary %0d after a gap of %0d cycles",
                     what, lane, join_boundary[lane], boundary_gap));
  endtask

  // Figures and verdict
  task automatic finish_run();
    $display("FIGURE cycles %0d", core_edges);
    if (test_name == "workload" && throughput_cycles > 0) begin
      real lane_min;
      lane_min = 1.0e9;
      for (int i = 0; i < LANES; i++)
        if (real'(lane_blocks[i]) / throughput_cycles < lane_min)
          lane_min = real'(lane_blocks[i]) / throughput_cycles;
      $display("FIGURE group_blocks_per_cycle %.3f", real'(group_blocks) / throughput_cycles);
      $display("FIGURE lane_blocks_per_cycle %.3f", lane_min);
    end
    // Without the lane ports each figure is the sum less the other part's designed value (release to data 5,
    // marker to release 2), so a slower design raises both
    if (lane_ports) begin
      if (marker_samples > 0)
        $display("FIGURE marker_to_release_cycles %0d", marker_to_release_max);
      if (data_samples > 0)
        $display("FIGURE release_to_data_cycles %0d", release_to_data_max);
      note($sformatf("lane ports: %0d releases measured, %0d reads; port sum %0d over %0d samples",
                     marker_samples, data_samples, latency_sum_max, latency_samples));
    end else if (latency_samples > 0) begin
      $display("FIGURE marker_to_release_cycles %0d", latency_sum_max - 5);
      $display("FIGURE release_to_data_cycles %0d", latency_sum_max - 2);
    end
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d checks failed in test %s", failures, test_name);
    $finish;
  endtask

  // Group read point, as a multiframe index of the transmitter
  function automatic longint read_mf();
    for (int i = 0; i < LANES; i++)
      if (member[i] && !slipped[i])
        return last_delivered_g[i] / (8 * spacing * FRAMES_PER_MF);
    return -1;
  endfunction

  function automatic longint first_g_of_frame(longint frame_index);
    return frame_index * 8 * spacing;
  endfunction

  task automatic wait_sent(input int lane, input longint g);
    int start;
    start = core_edges;
    while (stream[lane].g_next <= g && core_edges - start < 4 * words_per_mf())
      @(cycle_done);
  endtask

  task automatic clear_lane_events(input int lane);
    write_reg(addr_lane_event(lane), 32'hF);
  endtask

  // Waits for lanes to join. Before each boundary we read their write-on bit: a lane whose write side runs
  // by then must join at that boundary, after a pause if it is late.
  task automatic check_joins(input logic [7:0] lanes, input int marks [LANES], input int boundaries, input string what);
    logic [7:0]  waiting;
    logic [7:0]  ready;
    logic [31:0] data;
    int          target;
    waiting = lanes;
    for (int round = 0; round < boundaries && waiting != 0; round++) begin
      wait_reads_before_boundary(120);
      ready = '0;
      for (int i = 0; i < LANES; i++)
        if (waiting[i] && joins[i] == marks[i]) begin
          read_reg(addr_lane_status(i), data);
          ready[i] = data[7];
        end
      target = boundary_count + 1;
      wait_boundary(target);
      wait_cycles(8);
      for (int i = 0; i < LANES; i++)
        if (waiting[i]) begin
          if (joins[i] != marks[i]) begin
            note($sformatf("%s: lane %0d joined at group boundary %0d after a gap of %0d cycles",
                           what, i, join_boundary[i], boundary_gap));
            waiting[i] = 0;
          end else if (ready[i])
            fail($sformatf("%s: lane %0d wrote before group boundary %0d but did not join there", what, i, target));
        end
    end
    for (int i = 0; i < LANES; i++)
      if (waiting[i])
        fail($sformatf("%s: lane %0d did not join within %0d boundaries", what, i, boundaries));
  endtask

  // Far-end position of a block, as frame of its multiframe and block of its frame
  function automatic string far_position(longint g);
    return $sformatf("far-end block %0d (frame %0d, block %0d)", g, (g / (8 * spacing)) % FRAMES_PER_MF, g % (8 * spacing));
  endfunction

  // A join must start the lane at a multiframe start of its far end, on the block that the other members
  // deliver in the same cycle
  function automatic void judge_join(int lane, string what);
    if (join_g[lane] % (8 * spacing * FRAMES_PER_MF) != 0)
      fail($sformatf("%s: lane %0d joined in cycle %0d at %s, not at a multiframe start", what, lane,
                     join_cycle[lane], far_position(join_g[lane])));
    if (join_group_g[lane] >= 0 && join_group_g[lane] != join_g[lane])
      fail($sformatf("%s: lane %0d delivered %s in cycle %0d while the other members delivered far-end block %0d, so the lanes are not aligned",
                     what, lane, far_position(join_g[lane]), join_cycle[lane], join_group_g[lane]));
    else if (join_g[lane] % (8 * spacing * FRAMES_PER_MF) == 0)
      note($sformatf("%s: lane %0d joined in cycle %0d at %s", what, lane, join_cycle[lane], far_position(join_g[lane])));
  endfunction

  // Waits for each lane's next join after its mark, within the timeout, and judges it. A lane takes
  // multiframe lock at a frame 0 up to a multiframe after frame lock, has its first multiframe start a
  // multiframe later, and may pass that one and start at the next, so the timeout is generous.
  task automatic check_joins_aligned(input logic [7:0] lanes, input int marks [LANES], input int timeout,
                                     input string what);
    logic [7:0] waiting;
    int         start;
    waiting = lanes;
    start = core_edges;
    while (waiting != 0 && core_edges - start <= timeout) begin
      @(cycle_done);
      for (int i = 0; i < LANES; i++)
        if (waiting[i] && joins[i] != marks[i]) begin
          judge_join(i, what);
          waiting[i] = 0;
        end
    end
    for (int i = 0; i < LANES; i++)
      if (waiting[i])
        fail($sformatf("%s: lane %0d did not join within %0d cycles", what, i, timeout));
  endtask

  // Eight lanes at full rate, skews across the tolerated range, half of them starting in block 1; traffic
  // runs to the end for the power figures
  task automatic run_workload();
    int skew [LANES];
    int rank [LANES];
    int span;
    watchdog_cycles = 12000;
    build_bench(1);
    rank = '{2, 5, 0, 7, 3, 6, 1, 4};
    span = 2 * (depth - 48);
    for (int i = 0; i < LANES; i++) begin
      skew[i] = rank[i] * span / 7;
      if (skew[i] % 2 != rank[i] % 2)
        skew[i] = skew[i] - 1;
    end
    far.load_calendar(0, 8'hFF, 16'h0100);

    // One C copy of the frame ahead of each of the first two multiframe starts disagrees, so that every lane
    // joins on calendar A
    for (int i = 0; i < LANES; i++)
      for (int mf = 2; mf <= 3; mf++)
        stream[i].c_copy_flip[mf * FRAMES_PER_MF - 1] = 3'(1 << ((i + 1) % 3));
    bring_up(skew, 8'hFF, 8'hFF);
    check_group_start(8'hFF, 3 * words_per_mf());
    wait_members(8'hFF, 3 * words_per_mf(), "group start");
    wait_cycles(64);
    count_throughput = 1;
    wait_cycles(1200);
    for (int i = 0; i < LANES; i++)
      check_lane_status(i, 1, 1);
    check_group_status(8'h00);
    check_group_events("workload");
    wait_cycles(100);
  endtask

  // About 71% valid with per-lane phase
  task automatic run_valid_gaps();
    int skew [LANES];
    int rank [LANES];
    watchdog_cycles = 12000;
    build_bench(1);
    rank = '{6, 1, 4, 3, 0, 7, 2, 5};
    for (int i = 0; i < LANES; i++) begin
      skew[i] = rank[i] * 300 / 7;
      if (skew[i] % 2 != rank[i] % 2)
        skew[i] = skew[i] - 1;
      stream[i].valid_on = 5;
      stream[i].valid_period = 7;
      stream[i].valid_phase = (3 * i) % 7;
    end
    far.load_calendar(0, 8'hFF, 16'h0200);
    bring_up(skew, 8'hFF, 8'hFF);
    wait_members(8'hFF, 3 * words_per_mf() * 7 / 5, "group start with gaps");
    wait_cycles(1200);
    for (int i = 0; i < LANES; i++)
      check_lane_status(i, 1, 1);
    check_group_status(8'h00);
    check_group_events("valid gaps");
  endtask

  // CRC errors, lost markers, a slip, OMF errors with good and bad CRCs, loss of multiframe lock and loss of
  // signal on members
  task automatic run_faults();
    int     skew [LANES];
    longint frame_index;
    longint slip_frame;
    int     mark;
    watchdog_cycles = 24000;
    build_bench(1);
    skew = '{4, 9, 0, 14, 7, 30, 0, 0};
    bring_up(skew, 8'h3F, 8'h3F);
    wait_members(8'h3F, 2 * words_per_mf() + 1000, "group start");
    wait_cycles(50);

    // Two CRC errors on lane 2: counted, and the lane stays in the group. The second flips the OMF bit, and
    // one OMF mismatch in a frame with a bad CRC must keep multiframe lock.
    frame_index = frame_ahead(2);
    stream[2].block_flip[frame_index * 8 + 1] = 66'(1) << 20;
    stream[2].block_flip[(frame_index + 3) * 8] = 66'(1) << 9;

    // Lane 1 misses one marker, then two in a row, and keeps frame lock
    stream[1].block_flip[(frame_index + 1) * 8] = 66'(1);
    stream[1].block_flip[(frame_index + 4) * 8] = 66'(1);
    stream[1].block_flip[(frame_index + 5) * 8] = 66'(1);
    wait_sent(2, first_g_of_frame(frame_index + 7));
    wait_cycles(100);
    expect_reg(addr_lane_event(2), 32'h1, 32'hF, "lane 2 after two CRC errors");
    for (int i = 0; i < 6; i++)
      if (i != 1 && i != 2)
        expect_reg(addr_lane_event(i), 32'h0, 32'hF, $sformatf("lane %0d without faults", i));
    write_reg(addr_lane_event(2), 32'h0);
    expect_reg(addr_lane_event(2), 32'h1, 32'hF, "lane 2 after writing 0 to its CRC event");
    write_reg(addr_lane_event(2), 32'h1);
    expect_reg(addr_lane_event(2), 32'h0, 32'hF, "lane 2 after clearing its CRC event");
    if (!member[1])
      fail("lane 1 left the group after two missed markers in a row");
    if (!member[2])
      fail("lane 2 left the group after one OMF mismatch in a frame with a bad CRC");

    // A member whose write side stops can hold the reads until its credits are spent, and then the release
    // waits for its leave rather than for an entry. No latency is taken until the faulty lanes are out.
    measure_latency = 0;

    // Lane 1 misses three markers in a row while pcs_valid stays high: buffered blocks out, then it leaves
    frame_index = stream[1].next_frame() + 1;
    stream[1].block_flip[frame_index * 8] = 66'(1);
    stream[1].block_flip[(frame_index + 1) * 8] = 66'(1);
    stream[1].block_flip[(frame_index + 2) * 8] = 66'(1);
    leave_cause[1] = "lock";
    stop_near_g[1] = first_g_of_frame(frame_index + 2);

    // Lane 3 slips by one block and loses frame lock after three misses
    stream[3].g_next += 1;
    slipped[3] = 1;
    slip_frame = stream[3].next_frame();
    leave_cause[3] = "lock";
    stop_near_g[3] = first_g_of_frame(slip_frame + 2);

    // Lane 4 sees a wrong OMF in frames 20 and 21, both with a bad CRC, and loses multiframe lock at the
    // second frame start. Lane 2 leads lane 4, so the frame is taken from lane 2's stream.
    frame_index = stream[2].next_frame();
    while (frame_index % FRAMES_PER_MF != 20)
      frame_index++;
    stream[4].block_flip[frame_index * 8] = 66'(1) << 9;
    stream[4].block_flip[(frame_index + 1) * 8] = 66'(1) << 9;
    leave_cause[4] = "lock";
    stop_near_g[4] = first_g_of_frame(frame_index + 1);

    // Lane 2 sees a wrong OMF in frame 20 with a good CRC and loses multiframe lock at that frame's CRC check
    stream[2].omf_flip[frame_index] = 1;
    leave_cause[2] = "lock";
    stop_near_g[2] = first_g_of_frame(frame_index) + 2 * spacing;

    // Lane 5, the latest, goes silent: loss of signal, it leaves after its credits are spent
    wait_cycles(300);
    stream[5].on = 0;
    leave_cause[5] = "los";
    wait_cycles(200);
    expect_reg(addr_lane_status(5), 32'h4, 32'h4, "lane 5 loss of signal");
    stream[5].on = 1;

    wait_members(8'h01, 3 * words_per_mf(), "faulty lanes out of the group");
    measure_latency = 1;

    // Lane 6 comes up disabled, 90 entries behind lane 5, the latest lane, and takes its locks while the
    // others relock
    stream[6].g_next = stream[5].g_next - 180;
    stream[6].on = 1;
    check_lane_status(0, 1, 1);
    expect_reg(addr_lane_event(1), 32'h4, 32'h4, "lane 1 lock lost");
    expect_reg(addr_lane_event(2), 32'h4, 32'h4, "lane 2 lock lost");
    expect_reg(addr_lane_event(3), 32'h4, 32'h4, "lane 3 lock lost");
    expect_reg(addr_lane_event(4), 32'h4, 32'h4, "lane 4 lock lost");
    expect_reg(addr_lane_event(5), 32'h8, 32'h8, "lane 5 loss of signal");
    for (int i = 0; i < 6; i++)
      clear_lane_events(i);

    // Every lane rejoins through a new join. Lane 6 is enabled at once, ahead of its multiframe start 100
    // entries after that boundary, because enabled later it would wait a multiframe for the next one.
    wait_members(8'h3F, 3 * words_per_mf(), "lanes back after the faults");
    set_lag(6, 100);
    mark = joins[6];
    set_lane_en(8'h7F);
    wait_cycles(300);
    for (int i = 0; i < 6; i++)
      check_lane_status(i, 1, 1);
    expect_reg(addr_lane_event(0), 32'h0, 32'hF, "lane 0 events at the end");
    check_group_status(8'h00);

    // Lane 6 trails the read point by 100 and loses its signal while the group waits for its marker. The
    // pause ends with its refusal, not with a marker, so the run takes no latency from here on.
    measure_latency = 0;
    wait_group_paused(4);
    stream[6].on = 0;
    wait_cycles(300);
    if (joins[6] != mark)
      fail("lane 6 joined although its signal was lost");
    refused_must = 1;
    check_group_status(8'h40);
    for (int i = 0; i < 6; i++)
      expect_reg(addr_lane_event(i), 32'h0, 32'h2, $sformatf("no overflow on lane %0d while waiting for lane 6", i));
    check_group_events("late lane lost its signal");
    set_lane_en(8'h3F);
    wait_cycles(40);
    check_group_status(8'h00);
  endtask

  // Skew at the derived tolerance (the depth less 45 entries): a removed lane at the limit goes silent before
  // its boundary, then the latest member goes silent. A buffer filled exactly is no overflow while nothing
  // is written. Beyond the tolerance the earliest lane overflows, and
  // beyond the markers' reach a lane is left out of the group start and refused.
  task automatic run_skew_limit();
    int          skew [LANES];
    logic [31:0] data;
    int          tolerance;
    int          unread;
    int          start;
    int          mark;
    watchdog_cycles = 16000;
    build_bench(1);
    tolerance = depth - 45;

    // Lanes 1 and 4 lead lane 3 by the tolerance, lane 6 sits between them
    skew = '{0, 0, 0, 2 * tolerance, 0, 0, tolerance + 1, 0};
    bring_up(skew, 8'h5A, 8'h5A);
    wait_members(8'h5A, 3 * words_per_mf(), "group start at the skew tolerance");
    wait_cycles(200);
    read_reg(addr_lane_status(4), data);
    note($sformatf("lane 4 fill %0d at a skew of %0d entries", data[24:16], tolerance));
    if (data[8] || data[24:16] < tolerance || data[24:16] > tolerance + 8)
      fail($sformatf("LANE_STATUS[4] = %h at a skew of %0d entries", data, tolerance));

    // Lane 1 is removed and goes silent 100 reads before its boundary: the others lose nothing
    leave_cause[1] = "disable";
    set_lane_en(8'h58);
    wait_reads_before_boundary(100);
    stream[1].on = 0;
    wait_members(8'h58, 600, "lane 1 removed at the skew limit");

    // Lane 3, the latest, loses its signal; the stall leaves lane 4 short of overflow. The reads wait for
    // its leave, not for an entry, so no latency is taken meanwhile.
    wait_cycles(100);
    measure_latency = 0;
    leave_cause[3] = "los";
    stream[3].on = 0;
    wait_members(8'h50, 600, "lane 3 leaves after losing its signal");
    measure_latency = 1;
    wait_cycles(100);
    expect_reg(addr_lane_event(4), 32'h0, 32'h2, "no overflow on lane 4 at the tolerance");
    expect_reg(addr_lane_event(6), 32'h0, 32'h2, "no overflow on lane 6 at the tolerance");
    expect_reg(addr_lane_event(3), 32'h8, 32'h8, "loss of signal on lane 3");

    // The far end requests calendar B from here on, which is not acknowledged while lane 3 is enabled and not
    // a member
    far.cr = 1;

    // Lane 4's buffer filled exactly, with nothing to write or read for a while, is no overflow. Lane 6 falls
    // behind until lane 4 leads by the depth less 16 entries. Then lane 6 stops for 28 words, lane 4 sends
    // 16 more and stops too, and it starts again only after lane 6, so its next write comes after the reads.
    stream[4].pause_limit = 28;
    stream[6].pause_limit = 28;
    @(cycle_done);
    delay_lane(6, depth - 16 - int'((stream[4].g_next - stream[6].g_next) / 2));
    while (stream[6].pause_words > 0)
      @(cycle_done);
    wait_cycles(100);
    @(cycle_done);
    if ((stream[4].g_next - stream[6].g_next) / 2 != depth - 16)
      fail($sformatf("bench: lane 4 leads lane 6 by %0d entries", (stream[4].g_next - stream[6].g_next) / 2));
    stream[6].pause_words = 28;
    wait_cycles(16);
    stream[4].pause_words = 24;
    wait_cycles(100);
    stream[4].pause_limit = 20;
    stream[6].pause_limit = 20;
    expect_reg(addr_lane_event(4), 32'h0, 32'h2, "no overflow on lane 4 with a full buffer at rest");
    expect_reg(addr_lane_status(4), 32'h0, 32'h100, "no overflow on lane 4 with a full buffer at rest");

    // Beyond it: lane 6, now the latest, falls further behind in short gaps until lane 4 overflows. Lane 4
    // still delivers its buffered entries, a full buffer of them after its first dropped word.
    read_reg(addr_lane_status(6), data);
    unread = data[24:16];
    read_reg(addr_lane_status(4), data);
    leave_cause[4] = "overflow";
    delay_lane(6, unread + depth - int'(data[24:16]) + 24);
    start = core_edges;
    mark = leaves[4];
    while (leaves[4] == mark && core_edges - start < 3000)
      @(cycle_done);
    if (leaves[4] == mark)
      fail("lane 4 never left after its buffer overflowed");
    else begin
      unread = overflow_unread;
      note($sformatf("lane 4 delivered %0d entries after its first dropped word", unread));
      if (unread < depth - 2 || unread > depth + 2)
        fail($sformatf("lane 4 delivered %0d entries after its first dropped word, expected the depth %0d", unread, depth));
    end
    expect_reg(addr_lane_event(4), 32'h2, 32'h2, "overflow event on lane 4");
    expect_reg(addr_lane_event(6), 32'h0, 32'h2, "no overflow on lane 6");

    // Lane 6 alone is the lowest member, and its CR is the members' CR
    wait_members(8'h40, 600, "lane 6 alone after lane 4 left");
    start = core_edges;
    while (!tagger[6].rx_cr && core_edges - start < 4 * 8 * spacing)
      @(cycle_done);
    if (!tagger[6].rx_cr)
      fail("bench: lane 6 delivered no frame with CR set");
    wait_cycles(24);
    check_group_status(8'h00);

    // Beyond the markers' reach: lane 0 leads lane 6 by half the depth and lane 3 by the depth less 4. The
    // start waits for lanes 3 and 6, which have signal, until lane 0's marker would expire, so lanes 0 and 6
    // start together. Lane 3 is refused at the next boundary read. Neither the start nor the refusal waits
    // for an entry, so the run takes no latency from here on.
    set_lane_en(8'h00);
    core_reset_pulse(16);
    skew = '{0, 0, 0, 2 * (depth - 4), 0, 0, depth - 3, 0};
    start_streams(skew, 8'h49);
    wait_cycles(16);
    measure_latency = 0;
    arm_group_start(8'h41, 8'h49, 8'h08);
    set_lane_en(8'h49);
    await_group_start(words_per_mf() + 1000);
    wait_members(8'h41, 600, "group start of lanes 0 and 6 without the lane beyond reach");
    wait_boundary(boundary_count + 1);
    wait_cycles(200);
    if (member[3])
      fail("lane 3 joined from beyond the markers' reach");
    refused_must = 1;
    check_group_status(8'h08);
    for (int i = 0; i < LANES; i++)
      expect_reg(addr_lane_event(i), 32'h0, 32'h2, $sformatf("no overflow on lane %0d beyond reach", i));
    check_group_events("lane beyond reach refused");
    set_lane_en(8'h49);
    expect_reg(ADDR_GROUP_STATUS, 32'h0, 32'h00FF_0000, "a LANE_EN write clears the refusals");
  endtask

  // Calendar handshake with CA held back by a CRC error, a lone C copy outvoted, and C changed without a
  // request in frame 31, which one lane misses, so that the members disagree for a multiframe
  task automatic run_calendar();
    int     skew [LANES];
    longint mf;
    watchdog_cycles = 18000;
    build_bench(1);
    skew = '{2, 7, 0, 5, 0, 0, 0, 0};
    far.load_calendar(1, 8'h0F, 16'h0300);
    far.load_calendar(0, 8'h0F, 16'h0400);
    bring_up(skew, 8'h0F, 8'h0F);
    check_group_start(8'h0F, 3 * words_per_mf());
    wait_members(8'h0F, 3 * words_per_mf(), "group start");

    // Request B; lane 1 misses slot 7 in this multiframe, so CA comes only after frame 7 of the next one
    mf = read_mf() + 1;
    far.cr = 1;
    stream[1].block_flip[((mf - 1) * FRAMES_PER_MF + 7) * 8 + 2] = 66'(1) << 40;

    // One C copy of each of frames 29 to 31 disagrees under a good CRC: the vote keeps calendar A
    for (int i = 0; i < 4; i++) begin
      stream[i].c_copy_flip[(mf - 1) * FRAMES_PER_MF + 29] = 3'b001;
      stream[i].c_copy_flip[(mf - 1) * FRAMES_PER_MF + 30] = 3'b100;
      stream[i].c_copy_flip[(mf - 1) * FRAMES_PER_MF + 31] = 3'b010;
    end
    while (read_mf() < mf || (read_mf() == mf && tagger[0].frame < 7)) begin
      if (cal_ca)
        fail("cal_ca before lane 1 received slot 7 of calendar B after the request");
      @(cycle_done);
    end
    if (tagger[0].in_use != 0)
      fail("bench model switched on a single C copy");
    wait_cal_ca(1, words_per_mf(), "calendar B request");
    far.c = 1;
    wait_calendar(0, 1, 2 * words_per_mf(), "acknowledged switch to B");
    wait_cycles(100);
    check_group_events("acknowledged switch");

    // C and CR go back to A in frame 31 only, and lane 2 loses that frame to a CRC error
    mf = read_mf();
    far.change_frame = mf * FRAMES_PER_MF + 31;
    far.change_c = 0;
    far.change_cr = 0;
    stream[2].block_flip[(mf * FRAMES_PER_MF + 31) * 8 + 2] = 66'(1) << 40;
    wait_calendar(0, 0, 2 * words_per_mf(), "switch to A without lane 2");
    wait_cycles(100);
    if (tagger[2].in_use != 1)
      fail("bench model: lane 2 should still use calendar B");
    check_group_status(8'h00);
    wait_calendar(2, 0, 2 * words_per_mf(), "lane 2 catches up");
    wait_cycles(100);
    check_group_events("C changed without a request, members disagreed for one multiframe");
    for (int i = 0; i < 4; i++)
      check_lane_status(i, 1, 1);
  endtask

  // Each reset alone in mid-traffic, both together, at their minimum lengths
  task automatic run_resets();
    int          skew [LANES];
    logic [31:0] data;
    longint      next_mf_g;
    int          cycles_to_mf;
    watchdog_cycles = 21000;
    build_bench(1);
    skew = '{3, 0, 8, 5, 11, 0, 0, 0};
    bring_up(skew, 8'h1F, 8'h00);

    // AXI reset in each cycle of a register write, then an access in the first cycle after it
    for (int offset = 0; offset < 6; offset++) begin
      fork
        begin
          logic [1:0] resp;
          axi_write(ADDR_LANE_EN, 32'h1F, 4'hF, 0, resp);
        end
        begin
          repeat (offset) @(posedge axi_clk);
          axi_reset_pulse(16, 0);
        end
      join
      axi_access_after_reset(ADDR_LANE_EN, 32'h0, $sformatf("AXI reset %0d cycles into a write", offset));
      expect_reg(ADDR_OH_SPACING, 32'd1023, 32'hFFFF_FFFF, "OH_SPACING after the AXI reset");
      write_reg(ADDR_OH_SPACING, spacing_n);
    end

    // The last OH_SPACING write restarted the search after the streams had passed frame 31, which would hold
    // multiframe lock off for a multiframe, so the streams start again five frames ahead of a multiframe start
    start_streams(skew, 8'h1F);
    set_lane_en(8'h1F);
    check_locked(1, 6, "after the AXI resets");
    wait_members(8'h1F, 3 * words_per_mf(), "group start");
    wait_cycles(300);

    // Core reset alone; a multiframe start arrives 20 cycles after it ends and must be ignored
    next_mf_g = (stream[1].g_next / (256 * spacing) + 1) * 256 * spacing;
    cycles_to_mf = int'((next_mf_g - stream[1].g_next) / 2);
    if (cycles_to_mf < 60) begin
      wait_cycles(cycles_to_mf + 10);
      next_mf_g += 256 * spacing;
      cycles_to_mf = int'((next_mf_g - stream[1].g_next) / 2);
    end
    wait_cycles(cycles_to_mf - 38);
    fork
      core_reset_pulse(16);
      begin
        wait_cycles(5);
        expect_reg(addr_lane_status(0), 32'h0, 32'hFFFF_FFFF, "LANE_STATUS[0] during the core reset");
      end
    join
    expect_reg(ADDR_LANE_EN, 32'h1F, 32'hFFFF_FFFF, "first access after the core reset");
    wait_members(8'h1F, 3 * words_per_mf(), "rejoin after the core reset");
    wait_cycles(200);
    check_lane_status(1, 1, 1);

    // AXI reset alone in mid-traffic, falling just before an axi_clk edge with a read in flight.
    // The core sees every lane disabled, so the members leave at the next group boundary.
    wait_reads_before_boundary(300);
    for (int i = 0; i < LANES; i++)
      if (member[i])
        leave_cause[i] = "disable";
    fork
      begin
        logic [1:0] resp;
        axi_read(addr_lane_status(0), data, resp);
      end
      axi_reset_pulse(16, 1);
    join
    axi_access_after_reset(ADDR_LANE_EN, 32'h0, "AXI reset alone");
    expect_reg(ADDR_OH_SPACING, 32'd1023, 32'hFFFF_FFFF, "OH_SPACING after the AXI reset");
    expect_reg(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after the AXI reset");
    write_reg(ADDR_OH_SPACING, spacing_n);
    wait_members(8'h00, words_per_mf() + 600, "members leave after the AXI reset");
    wait_cycles(100);
    for (int i = 0; i < 5; i++)
      expect_reg(addr_lane_status(i), 32'h0, 32'h280, $sformatf("LANE_STATUS[%0d] write side after the disabled lane left", i));

    // Both resets together
    fork
      core_reset_pulse(16);
      axi_reset_pulse(16, 0);
    join
    axi_access_after_reset(ADDR_OH_SPACING, 32'd1023, "both resets");
    expect_reg(ADDR_GROUP_STATUS, 32'h0, 32'hFFFF_FFFF, "GROUP_STATUS after both resets");
    expect_reg(ADDR_GROUP_EVENT, 32'h0, 32'hFFFF_FFFF, "GROUP_EVENT after both resets");
    expect_reg(ADDR_LANE_EN, 32'h0, 32'hFFFF_FFFF, "LANE_EN after both resets");
    for (int i = 0; i < 4; i++)
      expect_reg(addr_lane_event(i), 32'h0, 32'hFFFF_FFFF, $sformatf("LANE_EVENT[%0d] after both resets", i));
    wait_cycles(100);
  endtask

  // Held responses under BREADY and RREADY low
  task automatic axi_backpressure();
    logic [1:0]  resp;
    logic [31:0] data;
    int          waited;
    @(posedge axi_clk);
    #(drive_ns);
    s_axi_bready = 1'b0;
    s_axi_awaddr = ADDR_LANE_EN;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = 32'h33;
    s_axi_wstrb = 4'hF;
    s_axi_wvalid = 1'b1;
    waited = 0;
    while (s_axi_awvalid || s_axi_wvalid) begin
      bit aw_taken;
      bit w_taken;
      @(posedge axi_clk);
      aw_taken = s_axi_awvalid && s_axi_awready;
      w_taken = s_axi_wvalid && s_axi_wready;
      #(drive_ns);
      if (aw_taken)
        s_axi_awvalid = 1'b0;
      if (w_taken)
        s_axi_wvalid = 1'b0;
      if (++waited > axi_timeout) begin
        fail("held write not accepted");
        return;
      end
    end
    waited = 0;
    do begin
      @(posedge axi_clk);
      if (++waited > axi_timeout) begin
        fail("held write got no response");
        return;
      end
    end while (!s_axi_bvalid);
    resp = s_axi_bresp;
    repeat (3) begin
      @(posedge axi_clk);
      if (!s_axi_bvalid || s_axi_bresp != resp)
        fail("BVALID or BRESP changed while BREADY was low");
    end
    #(drive_ns);
    s_axi_bready = 1'b1;
    @(posedge axi_clk);
    #(drive_ns);

    s_axi_rready = 1'b0;
    s_axi_araddr = ADDR_LANE_EN;
    s_axi_arvalid = 1'b1;
    waited = 0;
    do begin
      @(posedge axi_clk);
      if (++waited > axi_timeout) begin
        fail("held read not accepted");
        return;
      end
    end while (!s_axi_arready);
    #(drive_ns);
    // ARADDR is free once AR is taken, and RDATA must keep the value sampled at the handshake
    s_axi_arvalid = 1'b0;
    s_axi_araddr = ADDR_ID;
    @(posedge axi_clk);
    data = s_axi_rdata;
    if (!s_axi_rvalid || data != 32'h33)
      fail($sformatf("held read: RVALID %0d data %h, expected 00000033", s_axi_rvalid, data));
    repeat (3) begin
      @(posedge axi_clk);
      if (!s_axi_rvalid || s_axi_rdata != data)
        fail("RVALID or RDATA changed while RREADY was low");
    end
    #(drive_ns);
    s_axi_rready = 1'b1;
    @(posedge axi_clk);
  endtask

  // A change of OH_SPACING with no lane enabled restarts the search of every lane
  task automatic restart_search();
    write_reg(ADDR_OH_SPACING, spacing_n + 1);
    write_reg(ADDR_OH_SPACING, spacing_n);
  endtask

  // Every register, strobes, W1C, unmapped addresses, channel order and a read and write meeting
  task automatic run_axi();
    int          skew [LANES];
    logic [31:0] data;
    logic [1:0]  resp;
    logic [15:0] unmapped [10];
    longint      frame_index;
    watchdog_cycles = 12000;
    build_bench(2);
    skew = '{0, 3, 6, 9, 12, 15, 18, 21};
    wait_cycles(12);
    judge = 1;
    history_start = core_edges + 8;
    wait_cycles(30);
    @(posedge axi_clk);
    #(drive_ns / 2);
    axi_aresetn = 1'b1;
    axi_reset_rise = axi_edges;
    repeat (5) @(posedge axi_clk);
    @(cycle_done);
    #(drive_ns / 2);
    core_rst_n = 1'b1;
    core_in_reset = 0;
    core_reset_rise = core_edges;
    sequencer_blind_until = core_edges + 16;
    start_streams(skew, 8'hFF);

    // Reset values
    expect_reg(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
    expect_reg(ADDR_LANE_EN, 32'h0, 32'hFFFF_FFFF, "LANE_EN reset value");
    expect_reg(ADDR_OH_SPACING, 32'd1023, 32'hFFFF_FFFF, "OH_SPACING reset value");
    expect_reg(ADDR_GROUP_STATUS, 32'h0, 32'hFFFF_FFFF, "GROUP_STATUS reset value");
    expect_reg(ADDR_GROUP_EVENT, 32'h0, 32'hFFFF_FFFF, "GROUP_EVENT reset value");
    for (int i = 0; i < LANES; i++) begin
      expect_reg(addr_lane_status(i), 32'h0, 32'hFFFF_FFFF, $sformatf("LANE_STATUS[%0d] reset value", i));
      expect_reg(addr_lane_event(i), 32'h0, 32'hFFFF_FFFF, $sformatf("LANE_EVENT[%0d] reset value", i));
    end

    // Read-only registers ignore writes
    axi_write(ADDR_ID, 32'h0, 4'hF, 0, resp);
    if (resp != RESP_OKAY)
      fail("write to ID not OKAY");
    expect_reg(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after a write");
    axi_write(ADDR_GROUP_STATUS, 32'hFFFF_FFFF, 4'hF, 0, resp);
    axi_write(addr_lane_status(3), 32'hFFFF_FFFF, 4'hF, 0, resp);
    expect_reg(ADDR_GROUP_STATUS, 32'h0, 32'hFFFF_FFFF, "GROUP_STATUS after a write");
    expect_reg(addr_lane_status(3), 32'h0, 32'hFFFF_FFFF, "LANE_STATUS[3] after a write");

    // LANE_EN: unlisted bits, byte strobes, AW before W and W before AW
    write_reg(ADDR_LANE_EN, 32'hFFFF_FF5A);
    expect_reg(ADDR_LANE_EN, 32'h5A, 32'hFFFF_FFFF, "LANE_EN unlisted bits");
    axi_write(ADDR_LANE_EN, 32'h0000_00A5, 4'b1110, 0, resp);
    expect_reg(ADDR_LANE_EN, 32'h5A, 32'hFFFF_FFFF, "LANE_EN with byte 0 not strobed");
    axi_write(ADDR_LANE_EN, 32'h0000_00A5, 4'b0001, 1, resp);
    if (resp != RESP_OKAY)
      fail("LANE_EN write with AW first not OKAY");
    expect_reg(ADDR_LANE_EN, 32'hA5, 32'hFFFF_FFFF, "LANE_EN written with AW first");
    axi_write(ADDR_LANE_EN, 32'h0000_003C, 4'hF, 2, resp);
    if (resp != RESP_OKAY)
      fail("LANE_EN write with W first not OKAY");
    expect_reg(ADDR_LANE_EN, 32'h3C, 32'hFFFF_FFFF, "LANE_EN written with W first");
    write_reg(ADDR_LANE_EN, 32'h0);

    // OH_SPACING: zero stores one, byte strobes
    write_reg(ADDR_OH_SPACING, 32'h0);
    expect_reg(ADDR_OH_SPACING, 32'h1, 32'hFFFF_FFFF, "OH_SPACING after writing 0");
    axi_write(ADDR_OH_SPACING, 32'h0000_0302, 4'b0001, 0, resp);
    expect_reg(ADDR_OH_SPACING, 32'h2, 32'hFFFF_FFFF, "OH_SPACING low byte");
    axi_write(ADDR_OH_SPACING, 32'h0000_0302, 4'b0010, 0, resp);
    expect_reg(ADDR_OH_SPACING, 32'h302, 32'hFFFF_FFFF, "OH_SPACING high bits");
    write_reg(ADDR_OH_SPACING, 32'hFFFF_FFFF);
    expect_reg(ADDR_OH_SPACING, 32'h3FF, 32'hFFFF_FFFF, "OH_SPACING unlisted bits");
    write_reg(ADDR_OH_SPACING, spacing_n);

    // Unmapped addresses
    unmapped = '{16'h0014, 16'h0018, 16'h00FC, 16'h0108, 16'h010C, 16'h0180, 16'h0184, 16'h0200, 16'h4000, 16'hFFFC};
    foreach (unmapped[k]) begin
      axi_read(unmapped[k], data, resp);
      if (resp != RESP_SLVERR || data != 0)
        fail($sformatf("read of unmapped %h: data %h response %b, expected 0 and SLVERR", unmapped[k], data, resp));
      axi_write(unmapped[k], 32'hFFFF_FFFF, 4'hF, k % 3, resp);
      if (resp != RESP_SLVERR)
        fail($sformatf("write to unmapped %h: response %b, expected SLVERR", unmapped[k], resp));
    end
    expect_reg(ADDR_LANE_EN, 32'h0, 32'hFFFF_FFFF, "LANE_EN after unmapped writes");
    expect_reg(ADDR_OH_SPACING, spacing_n, 32'hFFFF_FFFF, "OH_SPACING after unmapped writes");

    // A read and a write of LANE_EN completing in the same cycle return the old value
    fork
      axi_write(ADDR_LANE_EN, 32'h11, 4'hF, 0, resp);
      axi_read(ADDR_LANE_EN, data, resp);
    join
    if (read_accept_edge <= write_accept_edge && data != 32'h0)
      fail($sformatf("read meeting a write returned %h, expected the old value 0", data));
    if (read_accept_edge >= write_accept_edge + 2 && data != 32'h11)
      fail($sformatf("read after a write returned %h, expected 11", data));
    note($sformatf("read accepted at edge %0d, write at edge %0d, read returned %h",
                   read_accept_edge, write_accept_edge, data));
    expect_reg(ADDR_LANE_EN, 32'h11, 32'hFFFF_FFFF, "LANE_EN after the meeting write");
    axi_backpressure();
    write_reg(ADDR_LANE_EN, 32'h0);

    // A search that starts in frame 3 of a multiframe, with the marker in block 1 on half of the lanes, gives
    // frame lock within three frames but no multiframe lock before frame 0 of the next multiframe
    start_streams(skew, 8'hFF, 3);
    restart_search();
    set_lane_en(8'hFF);
    check_locked(0, 3, "N = 2 written with the core running");
    for (int i = 0; i < LANES; i++)
      expect_reg(addr_lane_status(i), 32'h1, 32'h7, $sformatf("LANE_STATUS[%0d] in frame lock at N = 2 before a multiframe start", i));

    // Events, with every lane locked: CRC errors on lane 1, loss of signal on lane 2. The streams start four
    // frames ahead of a multiframe start, which leaves the search a frame to spare before frame 31.
    set_lane_en(8'h00);
    start_streams(skew, 8'hFF, -4);
    restart_search();
    set_lane_en(8'hFF);
    wait_cycles(6 * 4 * spacing);
    for (int i = 0; i < LANES; i++)
      expect_reg(addr_lane_status(i), 32'h3, 32'h7, $sformatf("LANE_STATUS[%0d] locked at N = 2", i));
    for (int i = 0; i < LANES; i++)
      clear_lane_events(i);
    frame_index = frame_ahead(2);
    stream[1].block_flip[frame_index * 8 + 1] = 66'(1) << 30;
    wait_sent(1, first_g_of_frame(frame_index + 1));
    wait_cycles(40);
    expect_reg(addr_lane_event(1), 32'h1, 32'hF, "LANE_EVENT[1] after a CRC error");
    expect_reg(addr_lane_event(0), 32'h0, 32'hF, "LANE_EVENT[0] without errors");
    write_reg(addr_lane_event(1), 32'hE);
    expect_reg(addr_lane_event(1), 32'h1, 32'hF, "LANE_EVENT[1] after writing ones to other bits");
    write_reg(addr_lane_event(1), 32'h1);
    expect_reg(addr_lane_event(1), 32'h0, 32'hF, "LANE_EVENT[1] after W1C");

    // Clears while CRC errors keep coming leave the bit set
    frame_index = frame_ahead(1);
    for (int f = 0; f < 6; f++)
      stream[1].block_flip[(frame_index + f) * 8 + 1] = 66'(1) << 31;
    for (int k = 0; k < 8; k++) begin
      write_reg(addr_lane_event(1), 32'h1);
      wait_cycles(30);
    end
    wait_sent(1, first_g_of_frame(frame_index + 6));
    wait_cycles(40);
    expect_reg(addr_lane_event(1), 32'h1, 32'h1, "LANE_EVENT[1] after clears during errors");

    // The lanes took multiframe lock at frame 0 and start writing at the next frame 0, a multiframe later
    wait_members(8'hFF, words_per_mf() + 600, "group start at N = 2");

    // Lane 2 is a member. The reads wait for its leave and not for an entry, so no latency is taken until it
    // is out.
    measure_latency = 0;
    leave_cause[2] = "los";
    stream[2].on = 0;
    wait_cycles(60);
    wait_members(8'hFB, 200, "lane 2 leaves on loss of signal");
    measure_latency = 1;
    expect_reg(addr_lane_status(2), 32'h4, 32'h4, "LANE_STATUS[2] loss of signal");
    stream[2].on = 1;
    wait_cycles(20);
    expect_reg(addr_lane_status(2), 32'h0, 32'h4, "LANE_STATUS[2] signal back");
    expect_reg(addr_lane_event(2), 32'h8, 32'h8, "LANE_EVENT[2] loss of signal");
    write_reg(addr_lane_event(2), 32'h8);
    expect_reg(addr_lane_event(2), 32'h0, 32'h8, "LANE_EVENT[2] after W1C");
    set_lane_en(8'h00);
  endtask

  // Waits, within the pause before a boundary, until the group has stopped reading
  task automatic wait_group_paused(input int idle_cycles);
    int start;
    start = core_edges;
    while (!(reads_since_boundary == words_per_mf() && core_edges - 1 - last_output_cycle >= idle_cycles)) begin
      if (core_edges - start > 4 * words_per_mf()) begin
        fail("the group never paused before a boundary");
        return;
      end
      @(cycle_done);
    end
  endtask

  task automatic check_pause(input int lane, input int lag, input string what);
    if (boundary_gap > lag + 8)
      fail($sformatf("%s: the group paused %0d cycles for lane %0d, which lags by %0d entries",
                     what, boundary_gap, lane, lag));
  endtask

  // PHY add and remove under full traffic (E2). Lane 0 is the group; lanes 1 to 5 are added 3, 5, 6, 2 and 1
  // cycles before the boundary read, lanes 6 and 7 10 and 200 entries late. Lane 2 is the PHY that the
  // calendar switches add and remove; LANE_EN is written only while no request is pending.
  task automatic run_phy_add_remove();
    int skew [LANES];
    int mark [LANES];
    watchdog_cycles = 34000;
    build_bench(1);
    skew = '{11, 9, 5, 4, 14, 12, 32, 412};
    far.load_calendar(0, 8'h01, 16'h0500);
    bring_up(skew, 8'hFF, 8'h01);
    wait_members(8'h01, 3 * words_per_mf(), "group start");
    wait_cycles(50);

    // Every added lane joins at the first boundary at which its write side runs
    for (int i = 0; i < LANES; i++)
      mark[i] = joins[i];
    set_lane_en(8'hFF);
    check_joins(8'hFE, mark, 5, "add");
    for (int i = 1; i < LANES; i++)
      if (join_boundary[i] == join_boundary[7] && boundary_gap > 208)
        fail($sformatf("the group paused %0d cycles for lanes at most 200 entries late", boundary_gap));

    // Lane 2 is a member, so the far end asks for calendar B, which gives it slots
    wait_cycles(20);
    far.load_calendar(1, 8'hFF, 16'h0600);
    far.cr = 1;
    wait_cal_ca(1, 2 * words_per_mf(), "E2 add request");
    far.c = 1;

    // The far end asks for calendar A without lane 2 from the first frame that it sends on B. A request a few
    // frames later misses the first entries of that multiframe and waits a multiframe longer for its CA.
    // After the switch the far end reloads B without lane 2 too.
    wait_frame_built((far.newest_frame / FRAMES_PER_MF + 1) * FRAMES_PER_MF);
    far.load_calendar(0, 8'hFB, 16'h0700);
    far.cr = 0;
    wait_calendar(0, 1, 2 * words_per_mf(), "E2 add switch");
    wait_cal_ca(0, 2 * words_per_mf(), "E2 remove request");
    far.c = 0;
    far.load_calendar(1, 8'hFB, 16'h0600);
    wait_calendar(0, 0, 2 * words_per_mf(), "E2 remove switch");

    // Neither calendar gives lane 2 slots once B has been received again, so it is removed
    wait_cycles(21 * 4 * spacing + 100);
    leave_cause[2] = "disable";
    set_lane_en(8'hFB);
    wait_members(8'hFB, words_per_mf() + 600, "lane 2 removed (E2)");
    wait_cycles(100);
    for (int i = 0; i < LANES; i++)
      expect_reg(addr_lane_event(i), 32'h0, 32'h2, $sformatf("no overflow on lane %0d", i));
    check_lane_status(7, 1, 1);
    check_group_status(8'h00);
    check_group_events("end of adds and removes");
  endtask

  // Waits until the earliest lane is about to send the given frame
  task automatic wait_frame_built(input longint frame_index);
    int start;
    start = core_edges;
    while (far.newest_frame < frame_index - 1 && core_edges - start < 4 * words_per_mf())
      @(cycle_done);
  endtask

  // Counterexamples of the protocol models: a group start on calendar B without C_UNACKED and without a
  // dead lane, a late lane joining at the boundary whose frame 0 changes C, and a pause for an expired lane
  // while the only member loses its signal
  task automatic run_protocol();
    int          skew [LANES];
    int          mark [LANES];
    logic [31:0] data;
    watchdog_cycles = 30000;
    build_bench(1);

    // Calendar B from reset and never a request; lane 3 is enabled but has no signal
    skew = '{4, 9, 9 + 2 * 20, 0, 0, 0, 0, 0};
    far.load_calendar(1, 8'h07, 16'h0800);
    far.load_calendar(0, 8'h07, 16'h0900);
    far.c = 1;
    far.cr = 1;
    bring_up(skew, 8'h07, 8'h0B);
    wait_members(8'h03, 3 * words_per_mf(), "group start on calendar B without the dead lane 3");
    mark[2] = joins[2];
    set_lane_en(8'h07);
    wait_cycles(300);
    check_group_events("group started on calendar B");

    // Lane 2 trails by 20 entries. Once its write side runs, the far end changes C (and CR) in frame 0 of the
    // next multiframe; lane 2 joins at that boundary with the calendar voted before it and switches with
    // the others one multiframe later.
    data = '0;
    while (!data[7]) begin
      wait_reads_before_boundary(120);
      read_reg(addr_lane_status(2), data);
      if (core_edges > watchdog_cycles - 3 * words_per_mf()) begin
        fail("lane 2 never started writing");
        break;
      end
    end
    far.change_frame = (read_mf() + 1) * FRAMES_PER_MF;
    far.change_c = 0;
    far.change_cr = 0;
    wait_boundary(boundary_count + 1);
    wait_cycles(20);
    if (joins[2] == mark[2])
      fail("lane 2 wrote before the boundary but did not join there");
    else if (tagger[2].in_use != 1)
      fail("bench model: lane 2 should join on calendar B");
    wait_calendar(2, 0, 2 * words_per_mf(), "lane 2 switches with the group");
    if (tagger[0].in_use != 0)
      fail("bench model: lane 0 should have switched with lane 2");
    wait_cycles(100);
    check_group_events("join while C changes in frame 0");

    // Lane 1 alone; lane 0 comes in with an expired marker and the group pauses for it; lane 1 then loses its
    // signal. Lane 0 is refused after reporting the depth less 8 entries without a marker, lane 1 drains and
    // leaves, and the two lanes never deliver different multiframes in one cycle.
    set_lane_en(8'h00);
    core_reset_pulse(16);
    skew = '{0, 2 * (depth - 6), 0, 0, 0, 0, 0, 0};
    start_streams(skew, 8'h03);
    far.change_frame = -1;
    wait_cycles(16);
    set_lane_en(8'h02);
    wait_members(8'h02, 3 * words_per_mf(), "group of lane 1");

    // The pause for lane 0 ends with its refusal, not with a marker
    measure_latency = 0;
    set_lane_en(8'h03);
    wait_group_paused(2);
    leave_cause[1] = "los";
    stream[1].on = 0;
    refused_must = 1;
    wait_cycles(depth + 300);
    if (member[1])
      fail("lane 1 did not drain and leave after losing its signal");
    check_group_status(8'h01);
    check_group_events("pause while the only member lost its signal");
  endtask

  // Lock after a loss of signal of whole frames. Lane 2's words return 5,208 blocks on (a multiframe less
  // one frame) and lane 5's 5,544 blocks on (a multiframe and one frame), so that every frame start falls
  // where it fell before. Both drain and leave, and each may rejoin only at the group's multiframe start.
  task automatic run_lock_los_rejoin();
    int skew [LANES];
    int marks [LANES];
    watchdog_cycles = 30000;
    build_bench(1);
    skew = '{4, 9, 0, 14, 7, 2, 0, 30};
    far.load_calendar(0, 8'hFF, 16'h0E00);
    bring_up(skew, 8'hFF, 8'hFF);
    wait_members(8'hFF, 3 * words_per_mf(), "group start");

    // Silence in mid-multiframe. The reads wait for the leaves and not for entries, and a rejoin may come
    // after a pause, so the run takes no latency.
    wait_reads_before_boundary(words_per_mf() / 2);
    measure_latency = 0;
    for (int i = 0; i < LANES; i++)
      marks[i] = joins[i];
    leave_cause[2] = "los";
    stream[2].on = 0;
    wait_cycles(200);
    leave_cause[5] = "los";
    stream[5].on = 0;
    wait_cycles(2604 - 200);
    stream[2].on = 1;
    note($sformatf("lane 2's words return at %s", far_position(stream[2].g_next)));
    wait_cycles(2772 - 2604 + 200);
    stream[5].on = 1;
    note($sformatf("lane 5's words return at %s", far_position(stream[5].g_next)));
    if (member[2] || member[5])
      fail("lanes 2 and 5 did not drain and leave after losing their signal");

    check_joins_aligned(8'h24, marks, 4 * words_per_mf(), "rejoin after loss of signal");
    wait_cycles(words_per_mf() + 300);
    for (int i = 0; i < LANES; i++)
      check_lane_status(i, 1, 1);
    check_group_status(8'h00);
  endtask

  // PCS slips of exactly one frame with pcs_valid high on lanes 4 to 7, the latest, so that every marker still
  // falls where it is expected and the count is a frame off. Lanes 4 and 6 slip in the first half of a
  // multiframe and see OMF 1 in the frame they count as frame 15, lanes 5 and 7 slip in the second half and
  // see OMF 0 in the frame they count as frame 31. That good frame drops multiframe lock at once: the write
  // side stops, the lane drains and leaves with frame lock kept, and it rejoins aligned at a later
  // multiframe start.
  task automatic run_lock_frame_slip();
    int          skew [LANES];
    int          marks [LANES];
    int          leave_marks [LANES];
    int          slip_lane [4];
    int          slip_frame [4];
    longint      mf;
    longint      frame_index;
    longint      drop_frame;
    logic [7:0]  waiting;
    int          start;
    logic [31:0] data;
    watchdog_cycles = 30000;
    build_bench(1);
    skew = '{4, 9, 0, 14, 30, 41, 52, 63};
    far.load_calendar(0, 8'hFF, 16'h1500);
    bring_up(skew, 8'hFF, 8'hFF);
    wait_members(8'hFF, 3 * words_per_mf(), "group start");
    wait_cycles(50);

    // Each lane slips halfway through its frame, after block 2, so that no frame's CRC spans the slip. The
    // group's reads wait for the leaves and not for entries, so the run takes no latency from here on.
    measure_latency = 0;
    for (int i = 0; i < LANES; i++) begin
      marks[i] = joins[i];
      leave_marks[i] = leaves[i];
    end
    slip_lane = '{4, 6, 5, 7};
    slip_frame = '{4, 9, 20, 25};
    mf = stream[7].next_frame() / FRAMES_PER_MF + 1;
    foreach (slip_lane[k]) begin
      int lane;
      lane = slip_lane[k];
      frame_index = mf * FRAMES_PER_MF + slip_frame[k];
      drop_frame = (slip_frame[k] < 15) ? mf * FRAMES_PER_MF + 16 : (mf + 1) * FRAMES_PER_MF;
      wait_sent(lane, first_g_of_frame(frame_index) + 4 * spacing);
      stream[lane].g_next += 8 * spacing;
      slipped[lane] = 1;
      leave_cause[lane] = "lock";
      stop_near_g[lane] = first_g_of_frame(drop_frame) + 2 * spacing;
      note($sformatf("lane %0d slips by one frame at %s and sees a wrong OMF first at %s", lane,
                     far_position(stream[lane].g_next - 8 * spacing), far_position(first_g_of_frame(drop_frame))));
    end

    // Out with frame lock and no write side, before any of them can restart
    waiting = 8'hF0;
    start = core_edges;
    while (waiting != 0 && core_edges - start < 2 * words_per_mf()) begin
      @(cycle_done);
      for (int i = 4; i < LANES; i++)
        if (leaves[i] != leave_marks[i])
          waiting[i] = 0;
    end
    for (int i = 4; i < LANES; i++)
      if (waiting[i])
        fail($sformatf("lane %0d is still a member %0d cycles after its one-frame slip: a good frame whose OMF differs from the count, first at %s, drops multiframe lock, and the lane must drain and leave",
                       i, core_edges - start, far_position(stop_near_g[i] - 2 * spacing)));
    if (waiting == 0)
      for (int i = 4; i < LANES; i++) begin
        read_reg(addr_lane_status(i), data);
        if (data[0] != 1'b1 || data[2] || data[7] || data[9])
          fail($sformatf("LANE_STATUS[%0d] = %h after lane %0d left: expected frame lock without loss of signal, write on 0 and member 0",
                         i, data, i));
        expect_reg(addr_lane_event(i), 32'h4, 32'h4, $sformatf("lane %0d lock lost after a one-frame slip", i));
      end

    check_joins_aligned(8'hF0, marks, 5 * words_per_mf(), "rejoin after a one-frame slip");
    wait_cycles(300);
    for (int i = 0; i < LANES; i++)
      check_lane_status(i, 1, 1);
    for (int i = 0; i < 4; i++)
      expect_reg(addr_lane_event(i), 32'h0, 32'h4, $sformatf("lane %0d lock kept", i));
    check_group_status(8'h00);
  endtask

  // One OMF bit error on lanes 1 to 7 before multiframe lock, in frame 11 from 0 to 1 (A) or in frame 31 from 1
  // to 0 (B), each failing the frame's CRC. The lanes start in frame 2 and get frame lock in frame 3. Whenever
  // the lanes start, each must start at a multiframe start, aligned with the others. Lane 0 has no error and
  // is the earliest, so that the others can still join if they start a multiframe after a group that started
  // on its expiring marker.
  task automatic run_lock_omf_error(input bit in_frame_31);
    int          skew [LANES];
    int          marks [LANES];
    longint      error_frame;
    string       taken;
    logic [31:0] data;
    watchdog_cycles = 24000;
    build_bench(1);
    skew = '{0, 7, 15, 10, 13, 9, 12, 17};
    far.load_calendar(0, 8'hFF, 16'h0F00);

    // Lanes 1 to 7 may start a multiframe after lane 0, with the group started on an expiring marker, so the
    // run takes no latency
    measure_latency = 0;
    bring_up(skew, 8'h00, 8'hFF);
    wait_cycles(100);
    start_streams(skew, 8'hFF, 2);
    error_frame = (stream[2].next_frame() / FRAMES_PER_MF) * FRAMES_PER_MF + (in_frame_31 ? 31 : 11);
    for (int i = 1; i < LANES; i++)
      stream[i].block_flip[error_frame * 8] = 66'(1) << 9;
    note($sformatf("OMF bit of lanes 1 to 7 flipped at %s", far_position(first_g_of_frame(error_frame))));
    for (int i = 0; i < LANES; i++)
      marks[i] = joins[i];

    check_joins_aligned(8'hFF, marks, 4 * words_per_mf(), "start after an OMF bit error");
    wait_members(8'hFF, words_per_mf() + 600, "eight lanes after an OMF bit error");
    wait_cycles(words_per_mf() / 2);
    for (int i = 0; i < LANES; i++)
      check_lane_status(i, 1, 1);

    // Multiframe lock taken at the bad frame or at the frame after it is lost a few frames later, since the
    // count is off. Every lane kept frame lock from frame 3 on, so none may have lost a lock.
    if (in_frame_31)
      taken = "at";
    else
      taken = "after";
    for (int i = 0; i < LANES; i++) begin
      read_reg(addr_lane_event(i), data);
      if (data[0] != (i != 0))
        fail($sformatf("LANE_EVENT[%0d] = %h: CRC error bit %0d, expected %0d", i, data, data[0], i != 0));
      if (data[2])
        fail($sformatf("LANE_EVENT[%0d] = %h: lock lost, so lane %0d took multiframe lock %s frame %0d, whose OMF bit error failed its CRC, while it must come from two good frames in a row, OMF 1 then OMF 0",
                       i, data, i, taken, error_frame % FRAMES_PER_MF));
    end
  endtask

  // Lane 5 leaves and is enabled again, keeping its locks. Just after its frame-31 marker its PCS slips by 52
  // blocks with pcs_valid high, so that a data block with bit 9 at 0 sits where the locator expects the
  // frame-0 marker. Lane 5 may join only at a real multiframe start.
  task automatic run_lock_missing_marker();
    int          skew [LANES];
    int          marks [LANES];
    longint      mf;
    longint      marker_g;
    longint      expected_g;
    longint      expected_n;
    logic [65:0] block;
    bit          mf_start;
    watchdog_cycles = 30000;
    build_bench(1);
    skew = '{4, 9, 0, 0, 0, 7, 0, 0};
    far.load_calendar(0, 8'h27, 16'h1000);
    bring_up(skew, 8'h27, 8'h27);
    wait_members(8'h27, 3 * words_per_mf(), "group start");
    wait_cycles(50);
    leave_cause[5] = "disable";
    set_lane_en(8'h07);
    wait_members(8'h07, words_per_mf() + 600, "lane 5 removed");

    // Bit 9 of the block 52 blocks past a multiframe start comes from its far-end position, and it is 0 in
    // multiframes 0 and 1 of every four, whatever the block's type. The enable therefore waits until lane 5
    // has passed the multiframe start ahead of such a multiframe.
    mf = stream[5].g_next / (256 * spacing) + 1;
    while (mf % 4 >= 2)
      mf++;
    wait_sent(5, (mf - 1) * 256 * spacing + 8);
    measure_latency = 0;
    for (int i = 0; i < LANES; i++)
      marks[i] = joins[i];
    set_lane_en(8'h27);

    // Slip after the word with the frame-31 marker
    marker_g = first_g_of_frame(mf * FRAMES_PER_MF - 1);
    wait_sent(5, marker_g);
    expected_n = stream[5].n_next - (stream[5].g_next - marker_g) + 8 * spacing;
    expected_g = marker_g + 8 * spacing + 52;
    stream[5].g_next += 52;
    block = stream[5].block_at(expected_g, expected_n, mf_start);
    note($sformatf("lane 5 slips by 52 blocks after its frame-31 marker at %s; %s sits where frame 0 starts: %h",
                   far_position(marker_g), far_position(expected_g), block));
    if (block[9] || (block[65:64] == 2'b10 && block[7:0] == 8'h4B))
      fail($sformatf("bench: the block at the expected frame start is %h, not a data block with bit 9 at 0", block));

    check_joins_aligned(8'h20, marks, 4 * words_per_mf(), "join after a missing multiframe marker");
    wait_cycles(words_per_mf() / 2);
    for (int i = 0; i < 3; i++)
      check_lane_status(i, 1, 1);
    check_lane_status(5, 1, 1);
  endtask

  // The far end is on calendar B with C = CR = 1 in every frame, and every lane's words start in frame 31, so
  // that frame 31's marker is each lane's search candidate and the frame-0 marker gives frame lock. Whenever
  // the lanes start, each must use calendar B, the C of the last good frame before its joined multiframe
  // start.
  task automatic run_lock_calendar_at_start();
    int          skew [LANES];
    int          marks [LANES];
    logic [31:0] data;
    watchdog_cycles = 24000;
    build_bench(1);
    skew = '{20, 37, 54, 71, 88, 105, 122, 139};
    far.load_calendar(1, 8'hFF, 16'h1E00);
    far.load_calendar(0, 8'hFF, 16'h0900);
    far.c = 1;
    far.cr = 1;

    // The lanes may start a multiframe later and not all together, so the run takes no latency
    measure_latency = 0;
    bring_up(skew, 8'h00, 8'hFF);
    wait_cycles(100);
    start_streams(skew, 8'hFF, -1);
    for (int i = 0; i < LANES; i++)
      marks[i] = joins[i];

    check_joins_aligned(8'hFF, marks, 4 * words_per_mf(), "start of lanes locked at a multiframe start");
    wait_cycles(40);
    if (cal_in_use != 1'b1)
      fail("cal_in_use is 0 (calendar A) after the group started, while the far end sends C = 1 in every frame");
    for (int i = 0; i < LANES; i++) begin
      read_reg(addr_lane_status(i), data);
      if (!data[6])
        fail($sformatf("LANE_STATUS[%0d] = %h: lane %0d joined in cycle %0d at %s with calendar A in use, while the far end sends C = 1 in every frame, so a join must take calendar B",
                       i, data, i, join_cycle[i], far_position(join_g[i])));
    end

    // Tags of the first multiframe after the joins
    wait_cycles(words_per_mf());
    for (int i = 0; i < LANES; i++)
      if (first_tag_error[i] != "")
        fail($sformatf("lane %0d, which joined in cycle %0d at %s: %s, the far end's calendar B",
                       i, join_cycle[i], far_position(join_g[i]), first_tag_error[i]));
    for (int i = 0; i < LANES; i++)
      check_lane_status(i, 1, 1);
    check_group_status(8'h00);
    check_group_events("calendar B taken at the start");
  endtask

  // Lanes 0 to 3 run within 20 words of each other, and the group empties on a disable. Halfway through its
  // frame 18, lane 3's PCS sends the last 168 blocks again (repeat) or skips 168 blocks (skip) with pcs_valid
  // high, so that every marker falls where it is expected and the block count is a frame ahead or behind. All
  // four lanes are enabled again at once. Lane 3's counted frame 0 then arrives with the others' multiframe
  // start, at the far end's frame 31 or frame 1, and by its OMF neither is a multiframe start. After a skip
  // the real frame 0 has a bad CRC, since a good frame there would drop multiframe lock by its OMF alone.
  // Lane 3 must join in step at a multiframe start that its OMF confirms, or be refused, which we answer
  // with a restart of the group.
  task automatic run_lock_frame_moved(input bit skip);
    int          skew [LANES];
    int          marks [LANES];
    longint      move_frame;
    longint      next_mf;
    longint      drop_frame;
    int          start;
    bit          in_step;
    bit          refused;
    logic [31:0] data;
    string       what;
    watchdog_cycles = 30000;
    build_bench(1);
    skew = '{4, 10, 0, 31, 0, 0, 0, 0};
    far.load_calendar(0, 8'h0F, skip ? 16'h1900 : 16'h1800);
    bring_up(skew, 8'h0F, 8'h0F);
    wait_members(8'h0F, 3 * words_per_mf(), "group start");
    wait_cycles(300);

    // Group empties at its next boundary
    for (int i = 0; i < 4; i++)
      leave_cause[i] = "disable";
    set_lane_en(8'h00);
    wait_members(8'h00, words_per_mf() + 600, "group emptied");
    wait_cycles(20);
    check_write_stopped(8'h0F, "group emptied");
    for (int i = 0; i < 4; i++)
      clear_lane_events(i);

    // Lane 3 moves by one frame after block 2 of frame 18
    move_frame = stream[3].next_frame();
    while (move_frame % FRAMES_PER_MF != 18)
      move_frame++;
    next_mf = (move_frame / FRAMES_PER_MF + 1) * FRAMES_PER_MF;
    wait_sent(3, first_g_of_frame(move_frame) + 4 * spacing);
    if (skip) begin
      stream[3].g_next += 8 * spacing;
      stream[3].block_flip[next_mf * 8 + 2] = 66'(1) << 48;
      drop_frame = next_mf + 16;
      what = "start after a skipped frame";
    end else begin
      stream[3].g_next -= 8 * spacing;
      drop_frame = next_mf - 1;
      what = "start after a repeated frame";
    end
    note($sformatf("lane 3 goes on at %s, so it counts %s as frame 0%s", far_position(stream[3].g_next),
                   far_position(first_g_of_frame(skip ? next_mf + 1 : next_mf - 1)),
                   skip ? $sformatf(", after %s with a bad CRC", far_position(first_g_of_frame(next_mf))) : ""));

    // Lanes 0 to 2 may start on an expiring marker, so the run takes no latency
    measure_latency = 0;
    for (int i = 0; i < LANES; i++)
      marks[i] = joins[i];
    set_lane_en(8'h0F);
    check_joins_aligned(8'h07, marks, 2 * words_per_mf(), what);

    // Lane 3 in step within four multiframes, or refused
    start = core_edges;
    in_step = 0;
    refused = 0;
    while (!in_step && !refused && core_edges - start < 4 * words_per_mf()) begin
      if (joins[3] != marks[3]) begin
        marks[3] = joins[3];
        in_step = join_g[3] % (256 * spacing) == 0 && (join_group_g[3] < 0 || join_group_g[3] == join_g[3]);
        judge_join(3, what);
        if (!in_step) begin
          leave_cause[3] = "lock";
          stop_near_g[3] = first_g_of_frame(drop_frame) + 2 * spacing;
        end
      end
      read_reg(ADDR_GROUP_STATUS, data);
      refused = data[19];
    end
    if (refused) begin
      note($sformatf("GROUP_STATUS %h: lane 3 refused, so the group restarts with all four lanes", data));
      refused_must = 1;
      for (int i = 0; i < 3; i++)
        leave_cause[i] = "disable";
      set_lane_en(8'h00);
      wait_members(8'h00, words_per_mf() + 600, "group emptied after lane 3 was refused");
      for (int i = 0; i < LANES; i++)
        marks[i] = joins[i];
      set_lane_en(8'h0F);
      check_joins_aligned(8'h0F, marks, 3 * words_per_mf(), {what, " and a restart"});
    end else if (!in_step)
      fail($sformatf("%s: lane 3 did not join in step within %0d cycles of the enable", what, 4 * words_per_mf()));

    wait_members(8'h0F, words_per_mf() + 600, "four lanes in step");
    wait_cycles(300);
    for (int i = 0; i < 4; i++)
      check_lane_status(i, 1, 1);
    for (int i = 0; i < 3; i++)
      expect_reg(addr_lane_event(i), 32'h0, 32'h5, $sformatf("lane %0d without CRC error or lost lock", i));
    if (skip)
      expect_reg(addr_lane_event(3), 32'h5, 32'h5, "lane 3 after its bad frame 0 and a frame 16 against its count");
    else
      expect_reg(addr_lane_event(3), 32'h4, 32'h5, "lane 3 after a frame 31 against its count");
    check_group_status(8'h00);
    check_group_events(what);
  endtask

  // Group start: eight lanes at full rate, spread over the skew tolerance, must start together. Lane 2 is
  // first and lane 1 at the tolerance (the depth less 45 entries), and lanes 0, 4, 5 and 6 have their
  // multiframe start in block 1.
  task automatic group_start_skews(output int skew [LANES]);
    int rank [LANES];
    int half [LANES];
    rank = '{3, 7, 0, 5, 1, 6, 4, 2};
    half = '{1, 0, 0, 0, 1, 1, 1, 0};
    for (int i = 0; i < LANES; i++)
      skew[i] = 2 * (rank[i] * (depth - 45) / 7) + half[i];
  endtask

  // Waits until the lane is the given number of cycles before its next multiframe start at the PCS port
  task automatic wait_mf_lead(input int lane, input int lead);
    longint mf_g;
    int     cycles;
    mf_g = (stream[lane].g_next / (256 * spacing) + 1) * 256 * spacing;
    cycles = int'((mf_g - stream[lane].g_next) / 2);
    if (cycles < lead + 10)
      cycles += 128 * spacing;
    wait_cycles(cycles - lead);
  endtask

  task automatic arm_group_start(input logic [7:0] expected, input logic [7:0] waited, input logic [7:0] excluded);
    start_expected = expected;
    start_waited = waited;
    start_excluded = excluded;
    for (int k = 0; k < 1024; k++)
      start_history[k] = '0;
    for (int i = 0; i < LANES; i++) begin
      start_member[i] = 0;
      marker_count[i] = 0;
      marker_cycle[i] = -1;
      first_block_cycle[i] = -1;
      first_block_g[i] = -1;
    end
    first_read_cycle = -1;
    first_joins = '0;
    start_bound_cycle = -1;
    start_bound_failed = 0;
    group_first_cycle = -1;
    start_judged = 0;
    start_blocks = 0;
    start_watch = 1;
  endtask

  function automatic bit group_started();
    if (lane_ports)
      return first_read_cycle >= 0;
    for (int i = 0; i < LANES; i++)
      if (first_block_cycle[i] >= 0)
        return 1;
    return 0;
  endfunction

  // Waits for the first read, or without the lane ports for the first block, then judges the first blocks
  // at the top's ports: every expected lane delivers the same multiframe start in the same cycle
  task automatic await_group_start(input int timeout);
    int start;
    start = core_edges;
    while (!group_started() && core_edges - start < timeout)
      @(cycle_done);
    if (!group_started()) begin
      fail($sformatf("the group did not start within %0d cycles", timeout));
      return;
    end
    wait_cycles(24);
    for (int i = 0; i < LANES; i++)
      if (first_block_cycle[i] >= 0 && (group_first_cycle < 0 || first_block_cycle[i] < group_first_cycle)) begin
        group_first_cycle = first_block_cycle[i];
        group_first_g = first_block_g[i];
      end
    if (group_first_cycle < 0)
      fail($sformatf("no block at the top's ports within 24 cycles of the first read in cycle %0d", first_read_cycle));
    else
      for (int i = 0; i < LANES; i++)
        if (start_expected[i]) begin
          if (first_block_cycle[i] < 0)
            fail($sformatf("lane %0d delivered nothing in cycle %0d, in which the group delivered its first block, transmitter block %0d",
                           i, group_first_cycle, group_first_g));
          else if (first_block_cycle[i] != group_first_cycle || first_block_g[i] != group_first_g)
            fail($sformatf("lane %0d delivered transmitter block %0d in cycle %0d first, expected block %0d in cycle %0d",
                           i, first_block_g[i], first_block_cycle[i], group_first_g, group_first_cycle));
        end
    start_judged = 1;

    // The check case drops one word of a lane at the PCS port, which the lane's history keeps as sent
    if (lose_word_lane >= 0)
      lose_word_cycle = core_edges + 200;
  endtask

  // A run that judged no start or no block fails
  task automatic finish_group_start();
    if (!group_started())
      fail("the group never started, so nothing was judged");
    else if (start_blocks == 0)
      fail("no block was delivered after the start, so nothing was judged");
    if (lane_ports && data_samples == 0)
      fail("no read reached a lane's data port, so release to data was not measured");
    for (int i = 0; i < LANES; i++) begin
      if (start_expected[i] && !member[i])
        fail($sformatf("lane %0d is not a member at the end of the run", i));
      if (start_excluded[i] && member[i])
        fail($sformatf("lane %0d is a member at the end of the run, expected to stay out", i));
    end
    note($sformatf("group start: %0d blocks delivered after the start, %0d releases and %0d reads measured",
                   start_blocks, marker_samples, data_samples));
  endtask

  // Every lane of the group enabled and locked at the end
  task automatic check_group_members(input logic [7:0] lanes, input string what);
    for (int i = 0; i < LANES; i++)
      if (lanes[i])
        check_lane_status(i, 1, 1);
    check_group_events(what);
  endtask

  // Eight lanes enabled together from idle, as in group_enable, then a core reset in mid-traffic that ends
  // about 430 cycles before the first lane's next frame 0, so that every lane has frame lock again before
  // its frame 31 and takes multiframe lock at that frame 0. The restart comes a multiframe later. Both starts
  // are judged, which keeps the sign-off's list within twelve runs.
  task automatic run_group_restart();
    int skew [LANES];
    watchdog_cycles = 16000;
    build_bench(1);
    group_start_skews(skew);
    far.load_calendar(0, 8'hFF, 16'h0A00);
    start_from_idle(skew, 8'hFF);
    arm_group_start(8'hFF, 8'hFF, 8'h00);
    set_lane_en(8'hFF);
    await_group_start(words_per_mf() + 1000);
    wait_members(8'hFF, 2 * words_per_mf() + 600, "eight lanes before the core reset");
    wait_cycles(300);

    wait_mf_lead(2, 450);
    core_reset_pulse(16);
    wait_cycles(8);
    arm_group_start(8'hFF, 8'hFF, 8'h00);
    await_group_start(words_per_mf() + 1000);
    wait_members(8'hFF, 2 * words_per_mf() + 600, "eight lanes after the restart");
    wait_cycles(300);
    check_group_members(8'hFF, "group restart");
    check_group_status(8'h00);
  endtask

  // Lanes locked and idle through their first multiframe start, then all eight enabled by one LANE_EN write
  // about 400 cycles before the first lane's next multiframe start
  task automatic start_from_idle(input int skew [LANES], input logic [7:0] locked);
    bring_up(skew, 8'hFF, 8'h00);

    // Multiframe lock comes at the first frame 0 and the first multiframe start a multiframe later, both
    // before the status is read
    wait_cycles(words_per_mf() + 1000);
    for (int i = 0; i < LANES; i++)
      expect_reg(addr_lane_status(i), locked[i] ? 32'h3 : 32'h1, 32'h387,
                 $sformatf("LANE_STATUS[%0d] of a disabled lane before the start", i));
    wait_mf_lead(2, 400);
  endtask

  task automatic run_group_enable();
    int skew [LANES];
    watchdog_cycles = 16000;
    build_bench(1);
    group_start_skews(skew);
    far.load_calendar(0, 8'hFF, 16'h0B00);
    start_from_idle(skew, 8'hFF);
    arm_group_start(8'hFF, 8'hFF, 8'h00);
    set_lane_en(8'hFF);
    await_group_start(words_per_mf() + 1000);
    wait_members(8'hFF, 2 * words_per_mf() + 600, "eight lanes after the enable");
    wait_cycles(300);
    check_group_members(8'hFF, "group enable");
    check_group_status(8'h00);
  endtask

  // Lane 5 trails lane 2 by the depth and 10 entries, beyond the tolerance and the markers' reach. The group
  // waits for it no longer than lane 2's marker allows and starts with the other seven, and lane 5 is
  // refused or at least never joins. Neither the start nor a refusal waits for an entry, so no marker to
  // release is taken.
  task automatic run_group_refused();
    int          skew [LANES];
    logic [31:0] data;
    watchdog_cycles = 16000;
    build_bench(1);
    group_start_skews(skew);
    skew[5] = 2 * ((refused_entries >= 0) ? refused_entries : depth + 10);
    far.load_calendar(0, 8'hFF, 16'h0C00);
    start_from_idle(skew, 8'hFF);
    measure_latency = 0;
    arm_group_start(8'hDF, 8'hFF, 8'h20);
    set_lane_en(8'hFF);
    await_group_start(words_per_mf() + 1000);
    wait_members(8'hDF, 2 * words_per_mf() + 600, "seven lanes without lane 5");
    wait_boundary(boundary_count + 1);
    wait_cycles(300);
    read_reg(ADDR_GROUP_STATUS, data);
    if (data[21])
      note($sformatf("GROUP_STATUS %h: lane 5 refused", data));
    else
      note($sformatf("GROUP_STATUS %h: lane 5 not refused", data));
    if (data[7:0] != member_mask())
      fail($sformatf("GROUP_STATUS = %h, expected members %b", data, member_mask()));
    refused_may = 1;
    check_group_members(8'hDF, "lane beyond the tolerance");
  endtask

  // Lane 6 has frame lock but its OMF never falls, so it never reaches a multiframe start. It holds the
  // group until the first lane's marker would expire at the latest, and the other seven start together.
  task automatic run_group_no_mf_start();
    int skew [LANES];
    watchdog_cycles = 16000;
    build_bench(1);
    group_start_skews(skew);
    for (longint frame = 0; frame < 32 * FRAMES_PER_MF; frame++)
      if (frame % FRAMES_PER_MF >= 16)
        stream[6].omf_flip[frame] = 1;
    far.load_calendar(0, 8'hFF, 16'h0D00);
    start_from_idle(skew, 8'hBF);
    measure_latency = 0;
    arm_group_start(8'hBF, 8'hFF, 8'h40);
    set_lane_en(8'hFF);
    await_group_start(words_per_mf() + 1000);
    measure_latency = 1;
    wait_members(8'hBF, 2 * words_per_mf() + 600, "seven lanes without lane 6");
    wait_cycles(300);
    expect_reg(addr_lane_status(6), 32'h1, 32'h387, "LANE_STATUS[6] with frame lock and no multiframe start");
    check_group_members(8'hBF, "lane without a multiframe start");
    check_group_status(8'h00);
  endtask

  // Lane 3, the latest of four, has its multiframe start in block 1. It is removed at the boundary read that
  // follows its multiframe-start entry, the group empties, and a quarter of a multiframe later all four
  // lanes are enabled again. Lane 3's write side restarts one word before its new multiframe-start entry is
  // reported, and three words on its PCS pauses for ten cycles. The start must wait for that aln_mf, and no
  // read may reach an entry that the current run of the write side has not written.
  task automatic run_join_stale_marker();
    int     skew [LANES];
    longint mf_blocks;
    longint restart_g;
    watchdog_cycles = 24000;
    build_bench(1);
    skew = '{4, 10, 0, 31, 0, 0, 0, 0};
    far.load_calendar(0, 8'h0F, 16'h1100);
    watch_unwritten = 1;
    bring_up(skew, 8'h0F, 8'h0F);
    wait_members(8'h0F, 3 * words_per_mf(), "group start");
    wait_cycles(300);

    // Lane 3 leaves at the boundary read just after its multiframe-start entry
    leave_cause[3] = "disable";
    set_lane_en(8'h07);
    wait_members(8'h07, words_per_mf() + 600, "lane 3 removed");
    wait_cycles(100);

    // The group empties, and every write side stops
    for (int i = 0; i < 3; i++)
      leave_cause[i] = "disable";
    set_lane_en(8'h00);
    wait_members(8'h00, words_per_mf() + 600, "group emptied");
    wait_cycles(20);
    check_write_stopped(8'h0F, "group emptied");
    wait_cycles(words_per_mf() / 4);

    // Enabled again, lane 3 restarts at its next multiframe start, in block 1 of its word
    mf_blocks = 256 * spacing;
    restart_g = (stream[3].g_next / mf_blocks + 1) * mf_blocks;
    if (restart_g - stream[3].g_next < 200)
      restart_g += mf_blocks;
    arm_group_start(8'h0F, 8'h0F, 8'h00);
    set_lane_en(8'h0F);
    wait_sent(3, restart_g + 6);
    stream[3].pause_words = 10;
    await_group_start(3 * words_per_mf());
    if (first_joins[3] && (marker_cycle[3] < 0 || first_read_cycle < marker_cycle[3] + 2))
      fail($sformatf("the group's first read in cycle %0d joined lane 3, whose write side reported the multiframe start of its current run (far-end block %0d) with aln_mf %s, while a join follows an aln_mf by 2 cycles at the least: a marker of an earlier run started the group",
                     first_read_cycle, restart_g, (marker_cycle[3] < 0) ? "not yet" : $sformatf("in cycle %0d", marker_cycle[3])));
    wait_members(8'h0F, 3 * words_per_mf(), "group start after the restart");
    wait_cycles(600);
    check_group_members(8'h0F, "restart with lane 3 in block 1");
  endtask

  // A member lane has a CRC error in every other frame, and a W1C write of its CRC-error bit is swept over
  // eight alignments around the edge at which an error sets the bit. Lanes 0 and 1 send the words of block 2
  // a cycle apart, so that at each alignment one of them can have the register write on an axi_clk edge.
  task automatic run_event_clear_edge();
    int     skew [LANES];
    longint first_frame;
    int     written;
    int     delay;
    int     met;
    watchdog_cycles = 12000;
    build_bench(1);
    skew = '{0, 2, 0, 0, 0, 0, 0, 0};
    far.load_calendar(0, 8'h03, 16'h1200);
    bring_up(skew, 8'h03, 8'h03);
    wait_members(8'h03, 3 * words_per_mf(), "group start");
    wait_cycles(50);

    // Bit 20 of block 1 fails the CRC of every other frame
    first_frame = frame_ahead(2);
    for (int f = 0; f < 64; f += 2)
      for (int i = 0; i < 2; i++)
        stream[i].block_flip[(first_frame + f) * 8 + 1] = 66'(1) << 20;
    learn_event_delay(first_frame, delay);
    write_reg_on_edge(addr_lane_event(0), 32'h0, -1, written);
    met = 0;
    for (int offset = -4; offset < 4; offset++)
      clear_at_event(offset, first_frame, delay, met);
    if (met == 0)
      fail("bench: no register write fell on the edge of an event");
  endtask

  // Next bad frame of the lane whose block 2 is sent at least the given number of cycles ahead, and the cycle
  // in which the word that completes block 2 is at the top's pcs_data
  function automatic int bad_frame_word(input int lane, input longint first_frame, input int ahead,
                                        output longint frame_index, output longint block2_g);
    frame_index = first_frame;
    forever begin
      block2_g = first_g_of_frame(frame_index) + 2 * spacing;
      if (block2_g >= stream[lane].g_next + 2 * ahead)
        return core_edges + int'((block2_g - stream[lane].g_next) / 2);
      frame_index += 2;
    end
  endfunction

  // The interface gives no latency from a CRC error to its event bit, so we find it with reads taken over
  // eight edges after the word, each after a clear: the bit is set on the edge the word's cycle plus delay.
  task automatic learn_event_delay(input longint first_frame, output int delay);
    longint      frame_index;
    longint      block2_g;
    int          word_cycle;
    int          taken;
    int          lowest;
    int          highest;
    logic [31:0] data;
    lowest = 0;
    highest = 1000;
    read_reg_on_edge(addr_lane_event(0), -1, data, taken);
    for (int k = 0; k < 8; k++) begin
      // The clear follows the event of the lane's previous bad frame, two frames (168 cycles) earlier
      @(cycle_done);
      word_cycle = bad_frame_word(k % 2, first_frame, 60, frame_index, block2_g);
      while (core_edges < word_cycle - 148)
        @(cycle_done);
      write_reg(addr_lane_event(k % 2), 32'h1);
      read_reg_on_edge(addr_lane_event(k % 2), word_cycle + 3 + k, data, taken);
      if (data[0])
        highest = min_of(highest, taken - 1 - word_cycle);
      else
        lowest = max_of(lowest, taken - word_cycle);
    end
    delay = lowest;
    if (lowest != highest)
      fail($sformatf("bench: a CRC error sets its event bit %0d to %0d edges after its word, not at one edge",
                     lowest, highest));
    note($sformatf("a CRC error sets its event bit on the edge %0d cycles after the word that completes block 2 is at pcs_data",
                   delay));
    wait_cycles(20);
  endtask

  // We take the next bad frame of the lane whose event edge plus the offset is an axi_clk edge, write 1 to
  // bit 0 on that edge and read the bit once both have passed
  task automatic clear_at_event(input int offset, input longint first_frame, input int delay, inout int met);
    longint      frame_index;
    longint      block2_g;
    int          lane;
    int          word_cycle;
    int          event_edge;
    int          written;
    int          sent_cycle;
    logic [31:0] data;

    @(cycle_done);
    lane = -1;
    for (int i = 0; i < 2 && lane < 0; i++) begin
      word_cycle = bad_frame_word(i, first_frame, register_write_lead + 8, frame_index, block2_g);
      event_edge = word_cycle + delay;
      if ((event_edge + offset) % 2 == 1)
        lane = i;
    end

    write_reg_on_edge(addr_lane_event(lane), 32'h1, event_edge + offset, written);
    sent_cycle = stream[lane].cycle_of(block2_g);
    if (sent_cycle != word_cycle)
      fail($sformatf("bench: lane %0d sent far-end block %0d in cycle %0d, expected %0d", lane, block2_g, sent_cycle,
                     word_cycle));
    while (core_edges <= max_of(event_edge, written) + 4)
      @(cycle_done);
    read_reg(addr_lane_event(lane), data);
    note($sformatf("lane %0d: CRC error of frame %0d on edge %0d, W1C register write on edge %0d, bit 0 reads %0d",
                   lane, frame_index % FRAMES_PER_MF, event_edge, written, data[0]));
    if (event_edge >= written && !data[0])
      fail($sformatf("LANE_EVENT[%0d] bit 0 reads 0 after a W1C register write on edge %0d: the CRC error of frame %0d (block 2 is far-end block %0d) set it on edge %0d, at or after the write, and a clear never loses an event",
                     lane, written, frame_index % FRAMES_PER_MF, block2_g, event_edge));
    if (event_edge < written && data[0])
      fail($sformatf("LANE_EVENT[%0d] bit 0 reads 1 after a W1C register write on edge %0d, later than the CRC error of frame %0d (far-end block %0d) on edge %0d",
                     lane, written, frame_index % FRAMES_PER_MF, block2_g, event_edge));
    if (event_edge == written)
      met++;
  endtask

  // Lanes 0 to 2 run, and lanes 5 and 6 lead them by about 65 entries and take turns at being added. In each
  // turn the LANE_EN write that disables the added lane again is timed against the aligner's decision of the
  // boundary read that joins it, over six alignments. Either the disable wins and the lane does not join, or
  // the lane joins, keeps writing and leaves at the next boundary. Out of the group, its write side stops.
  task automatic run_join_disable_race();
    int skew [LANES];
    int offsets [6];
    int written;
    int joined_lane;
    watchdog_cycles = 30000;
    build_bench(1);
    skew = '{120, 124, 130, 0, 0, 0, 4, 0};
    far.load_calendar(0, 8'h67, 16'h1300);
    bring_up(skew, 8'h67, 8'h07);
    wait_members(8'h07, 3 * words_per_mf(), "group start");
    wait_cycles(50);
    write_reg_on_edge(ADDR_LANE_EN, 32'h07, -1, written);
    offsets = '{-2, -1, 0, 1, 2, 3};
    joined_lane = -1;
    foreach (offsets[t])
      disable_at_join((t % 2 == 0) ? 5 : 6, offsets[t], joined_lane);
    wait_boundary(boundary_count + 1);
    wait_cycles(20);
    check_left(joined_lane);
  endtask

  task automatic check_left(inout int lane);
    if (lane >= 0 && member[lane])
      fail($sformatf("lane %0d joined while its LANE_EN bit was being cleared and did not leave at the next boundary read",
                     lane));
    else if (lane >= 0) begin
      while (core_edges < boundary_cycle + 20)
        @(cycle_done);
      check_write_stopped(8'(1) << lane, $sformatf("lane %0d after it left at the boundary read", lane));
    end
    lane = -1;
  endtask

  // The decision of the boundary read is 7 cycles before its blocks leave client_block (capture to release 1,
  // release to data 5, client stage 1). The offset is the register write's edge less the decision cycle.
  task automatic disable_at_join(input int lane, input int offset, inout int joined_lane);
    int          mark;
    int          decision;
    int          written;
    int          boundary;
    int          unread_before;
    int          unread_after;
    bit          stopped;
    bit          drained;
    logic [31:0] data;

    // Enabled after the previous boundary, the lane writes its multiframe start ahead of the next one
    set_lane_en(8'h07 | (8'(1) << lane));
    wait_reads_before_boundary(400);

    // Register writes fall on odd core edges, so a word's pause on every lane moves the decision by a cycle
    if ((core_edges + 400 - 7 + offset) % 2 == 0)
      for (int i = 0; i < LANES; i++)
        if (stream[i].on)
          delay_lane(i, 1);
    wait_reads_before_boundary(150);
    decision = core_edges + 150 - 7;
    boundary = boundary_count + 1;
    mark = joins[lane];
    write_reg_on_edge(ADDR_LANE_EN, 32'h07, decision + offset, written);
    lane_en_model = 8'h07;
    lane_en_change_cycle = core_edges;

    wait_boundary(boundary);
    if (boundary_cycle - 7 != decision)
      fail($sformatf("bench: the boundary read was decided in cycle %0d, expected %0d", boundary_cycle - 7, decision));
    check_left(joined_lane);
    if (joins[lane] != mark) begin
      joined_lane = lane;
      leave_cause[lane] = "disable";
      note($sformatf("lane %0d: LANE_EN bit cleared on edge %0d, %0d cycles after the decision of the boundary read in cycle %0d: joined",
                     lane, written, written - decision, decision));
    end else
      note($sformatf("lane %0d: LANE_EN bit cleared on edge %0d, %0d cycles after the decision of the boundary read in cycle %0d: not joined",
                     lane, written, written - decision, decision));

    // A member keeps writing until it leaves
    stopped = 0;
    drained = 0;
    while (core_edges - boundary_cycle < 250) begin
      unread_before = unread_blocks(lane) / 2;
      read_reg(addr_lane_status(lane), data);
      unread_after = unread_blocks(lane) / 2;
      if (data[9] && !data[7] && !stopped) begin
        fail($sformatf("lane %0d: LANE_STATUS = %h reads member 1 and write on 0, %0d cycles after the boundary read decided in cycle %0d with its LANE_EN bit cleared on edge %0d: a member keeps writing until it leaves",
                       lane, data, core_edges - decision, decision, written));
        stopped = 1;
      end
      if (data[9] && member[lane] && int'(data[24:16]) < min_of(unread_before, unread_after) - 10 && !drained) begin
        fail($sformatf("lane %0d: fill %0d while %0d entries were sent and not delivered, %0d cycles after it joined at the boundary read decided in cycle %0d: the member's writes stopped",
                       lane, data[24:16], min_of(unread_before, unread_after), core_edges - decision, decision));
        drained = 1;
      end
    end

    // A lane that did not join stops writing
    if (joins[lane] == mark)
      check_write_stopped(8'(1) << lane, $sformatf("lane %0d not joined, LANE_EN bit cleared on edge %0d", lane, written));
  endtask

  // Eight lanes start together on calendar A, and lane 7 is later removed and added again. After each join
  // every block of slot f that follows block 2 of frame f, read with a good CRC, carries the learned client.
  task automatic run_tag_after_learn();
    int skew [LANES];
    int mark;
    int first_boundary;
    watchdog_cycles = 20000;
    build_bench(1);
    group_start_skews(skew);
    far.load_calendar(0, 8'hFF, 16'h1400);
    tags_exact = 1;
    start_from_idle(skew, 8'hFF);
    arm_group_start(8'hFF, 8'hFF, 8'h00);
    set_lane_en(8'hFF);
    await_group_start(words_per_mf() + 1000);
    wait_members(8'hFF, 2 * words_per_mf() + 600, "eight lanes");
    wait_boundary(1);
    wait_cycles(50);

    // Lane 7 leaves and joins again like an added PHY
    leave_cause[7] = "disable";
    set_lane_en(8'h7F);
    wait_members(8'h7F, words_per_mf() + 600, "lane 7 removed");
    mark = joins[7];
    first_boundary = boundary_count + 1;
    set_lane_en(8'hFF);
    check_join(7, mark, first_boundary, first_boundary + 1, "lane 7 added again");
    wait_boundary(join_boundary[7] + 1);
    wait_cycles(50);
    note($sformatf("%0d blocks judged within eight blocks of a calendar write", learned_blocks));
    if (learned_blocks == 0)
      fail("no block followed a calendar write within eight blocks, so the learned tags were not judged");
    check_group_members(8'hFF, "tags after learning");
  endtask

  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("depth=%d", depth));
    lane_ports = $test$plusargs("lane_ports");
    void'($value$plusargs("report_probe_delay=%d", report_probe_delay));
    void'($value$plusargs("data_probe_delay=%d", data_probe_delay));
    void'($value$plusargs("start_probe_delay=%d", start_probe_delay));
    void'($value$plusargs("lose_word_lane=%d", lose_word_lane));
    void'($value$plusargs("refused_entries=%d", refused_entries));
    if (!crc_self_test())
      fail("bench CRC-16 does not give the known answer");
    #1;
    case (test_name)
      "workload":       run_workload();
      "phy_add_remove": run_phy_add_remove();
      "valid_gaps":     run_valid_gaps();
      "faults":         run_faults();
      "skew_limit":     run_skew_limit();
      "calendar":       run_calendar();
      "resets":         run_resets();
      "axi":            run_axi();
      "protocol":       run_protocol();
      "lock_los_rejoin":        run_lock_los_rejoin();
      "lock_frame_slip":        run_lock_frame_slip();
      "lock_omf_error_a":       run_lock_omf_error(0);
      "lock_omf_error_b":       run_lock_omf_error(1);
      "lock_missing_marker":    run_lock_missing_marker();
      "lock_calendar_at_start": run_lock_calendar_at_start();
      "lock_frame_repeat":      run_lock_frame_moved(0);
      "lock_frame_skip_bad_crc": run_lock_frame_moved(1);
      "join_stale_marker": run_join_stale_marker();
      "event_clear_edge": run_event_clear_edge();
      "join_disable_race": run_join_disable_race();
      "tag_after_learn": run_tag_after_learn();
      default:
        if (test_name.substr(0, 5) == "group_") begin
          run_prefix = {test_name, ": "};
          case (test_name)
            "group_restart":     run_group_restart();
            "group_enable":      run_group_enable();
            "group_refused":     run_group_refused();
            "group_no_mf_start": run_group_no_mf_start();
            default:             fail($sformatf("unknown test %s", test_name));
          endcase
          finish_group_start();
        end else
          fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
