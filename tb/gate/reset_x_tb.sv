// Four-state resets of a final netlist, from power-up and in mid-traffic
`timescale 1ps/1ps

module reset_x_tb;

  localparam int CORE_PERIOD = 909;
  localparam int AXI_PERIOD = 2 * CORE_PERIOD;
  localparam int RESET_CYCLES = 16;
  localparam int CHECK_CYCLES = 160;
  // Two group starts 36 frames and one restart at most 66 frames after the
  // lanes start to search, each with the skew and the delivery, and about
  // 600 cycles of accesses and traffic between them
  localparam int MAX_CYCLES = 13500;

  // Overhead spacing N = 1 keeps a multiframe at 2,688 words
  localparam int SPACING_N = 1;
  localparam int SPACING = 20 * SPACING_N + 1;
  localparam int FRAME_BLOCKS = 8 * SPACING;
  localparam int MULTIFRAME_WORDS = 32 * FRAME_BLOCKS / 2;

  // After the core reset ends at its pin, the lanes' locators take PCS input
  // from the word driven SEARCH_LATENCY edges later. A word that completes an
  // entry with a multiframe start reaches the client outputs DELIVERY_CYCLES
  // edges after it was driven, through the write side, the credit loop and
  // the read side (at the lane, the bench's aligner is the loop).
`ifdef GATESIM_TOP
  localparam string LEVEL = "fgx_top";
  localparam int LANES = 8;
  localparam int RESET_LATENCY = 3;
  localparam int SEARCH_LATENCY = 4;
  localparam int DELIVERY_CYCLES = 13;
`else
  localparam string LEVEL = "fgx_lane";
  localparam int LANES = 1;
  localparam int RESET_LATENCY = 1;
  localparam int SEARCH_LATENCY = 1;
  localparam int DELIVERY_CYCLES = 10;
`endif

  logic core_clk = 1'b0;
  logic axi_clk = 1'b0;
  int core_edges = 0;
  int axi_edges = 0;
  int failures = 0;

  // Core clock 455 ps high and 454 ps low. axi_clk has twice the period and
  // rises with every other core_clk rising edge.
  initial begin
    #1000;
    forever begin
      core_clk = 1'b1;
      axi_clk = ~axi_clk;
      #455;
      core_clk = 1'b0;
      #454;
    end
  end

  always @(posedge core_clk)
    core_edges++;

  always @(posedge axi_clk)
    axi_edges++;

  // Cases. A bad-input run can end after the case it is meant to fail.
  string case_name = "power_up";
  string last_case = "";
  int case_failures = 0;
  int case_start = 0;

  function automatic void fail(string message);
    $display("FAIL reset_x %s %s: %s", LEVEL, case_name, message);
    failures++;
    case_failures++;
  endfunction

  // PCS streams. Every lane sends the same overhead timeline, and a later
  // lane sends each block later by its skew. Data blocks carry sync header
  // 01, so the marker is found only in the overhead.
  logic [132*LANES-1:0] pcs_data = '0;
  logic [LANES-1:0] pcs_valid = '0;
  bit stream_on [LANES];
  longint stream_position [LANES];
  longint stream_first [LANES];
  int drive_edge = 0;

  // The no_traffic bad input keeps the streams off, so the cases that need
  // traffic must fail
  bit no_traffic = $test$plusargs("no_traffic");

  // Skews in blocks spread over the tolerance of 275 entries, with lane 2
  // first and lane 1 at the edge, as in the top bench's group-start runs.
  // The group waits for every lane with signal, so all join at its start.
  function automatic int lane_skew(int lane);
    if (LANES == 1)
      return 1;
    case (lane)
      0: return 235;
      1: return 550;
      2: return 0;
      3: return 392;
      4: return 79;
      5: return 471;
      6: return 315;
      default: return 156;
    endcase
  endfunction

  function automatic logic [15:0] overhead_crc(logic [175:0] message);
    logic [15:0] crc;
    logic feedback;
    crc = '0;
    for (int index = 175; index >= 0; index--) begin
      feedback = crc[15] ^ message[index];
      crc = {crc[14:0], 1'b0} ^ (feedback ? 16'h8005 : 16'h0000);
    end
    return crc;
  endfunction

  function automatic logic [65:0] stream_block(int lane, longint position);
    longint frame;
    int offset;
    int slot;
    int overhead;
    logic omf;
    logic [63:0] payload0;
    logic [63:0] payload1;
    logic [47:0] fields;
    frame = position / FRAME_BLOCKS;
    offset = int'(position % FRAME_BLOCKS);
    if (offset % SPACING != 0)
      return {2'b01, 4'h9, 4'(lane), 56'(position)};

    overhead = offset / SPACING;
    slot = int'(frame % 32);
    omf = slot >= 16;
    payload0 = {28'h0, 4'h5, 20'h5A3C1, 2'b00, omf, 1'b0, 8'h4B};
    payload1 = {48'h0000_0000_00FF, 7'h0, 1'b0, 8'(lane + 1)};
    fields = {16'hFFFF, (slot < 20) ? 16'(20 * lane + slot) : 16'hFFFF, 8'h00, 8'h00};
    case (overhead)
      0: return {2'b10, payload0};
      1: return {2'b01, payload1};
      2: return {2'b01, overhead_crc({payload0, payload1, fields}), fields};
      default: return {2'b01, 4'h6, 4'(lane), 56'(position)};
    endcase
  endfunction

  // Streams start four frames before a multiframe start, so that every lane
  // takes multiframe lock at that start and starts writing one multiframe
  // later
  task automatic start_streams(int lanes);
    longint first;
    if (no_traffic)
      return;
    first = (longint'(core_edges / MULTIFRAME_WORDS + 2) * 32 - 4) * FRAME_BLOCKS;
    for (int lane = 0; lane < lanes; lane++) begin
      stream_position[lane] = first - lane_skew(lane);
      stream_first[lane] = stream_position[lane];
      stream_on[lane] = 1'b1;
    end
  endtask

  // A new word at every core_clk edge, at full rate
  always @(posedge core_clk) begin
    #200;
    drive_edge = core_edges;
    for (int lane = 0; lane < LANES; lane++) begin
      if (stream_on[lane]) begin
        pcs_data[132*lane +: 132] = {stream_block(lane, stream_position[lane] + 1),
                                     stream_block(lane, stream_position[lane])};
        pcs_valid[lane] = 1'b1;
        stream_position[lane] += 2;
      end else begin
        pcs_data[132*lane +: 132] = '0;
        pcs_valid[lane] = 1'b0;
      end
    end
  end

  // Edge by which every traffic lane delivers when the locators search from
  // the word driven at search_edge, or from a stream's first word. The first
  // marker found is confirmed a frame later, multiframe lock comes at the CRC
  // check of the next frame 0 that follows a good frame, and the write side
  // starts a multiframe after that. A start in block 1 completes its entry
  // with the next word. The group waits for its latest lane, since the
  // earliest marker is then 276 entries old and still valid.
  function automatic int delivery_deadline(int search_edge, int lanes);
    longint position;
    longint found;
    longint locked;
    longint start;
    int last_word;
    int deadline;
    deadline = 0;
    for (int lane = 0; lane < lanes; lane++) begin
      position = stream_position[lane] + 2 * longint'(search_edge - drive_edge - 1);
      if (position < stream_first[lane])
        position = stream_first[lane];
      found = (position + FRAME_BLOCKS - 1) / FRAME_BLOCKS;
      locked = (found + 2 + 31) / 32 * 32;
      start = (locked + 32) * FRAME_BLOCKS;
      last_word = drive_edge + 1 + int'((start - stream_position[lane] + 1) / 2);
      if (last_word + DELIVERY_CYCLES > deadline)
        deadline = last_word + DELIVERY_CYCLES;
    end
    return deadline;
  endfunction

  // Reset pins by domain, 0 for the core (lane_rst_n at the lane) and 1 for
  // AXI, both low from power-up. The top's synchronizers take three edges
  // and the lane's input register one, so a reset must hold every output of
  // its domain at 0 from RESET_LATENCY + 1 edges after its pin falls until
  // RESET_LATENCY edges after the pin rises.
  int fall_edge [2] = '{0, 0};
  int rise_edge [2] = '{-1, -1};

  function automatic int domain_edges(int domain);
    return (domain == 0) ? core_edges : axi_edges;
  endfunction

  function automatic bit domain_active(int domain);
    return domain_edges(domain) > RESET_LATENCY;
  endfunction

  function automatic bit reset_window(int domain);
    return domain_edges(domain) - fall_edge[domain] > RESET_LATENCY
           && (rise_edge[domain] < 0 || domain_edges(domain) - rise_edge[domain] <= RESET_LATENCY);
  endfunction

  function automatic string since_reset(int domain);
    string pin;
    string clock;
`ifdef GATESIM_TOP
    pin = (domain == 0) ? "core_rst_n" : "axi_aresetn";
`else
    pin = "lane_rst_n";
`endif
    clock = (domain == 0) ? "core_clk" : "axi_clk";
    if (rise_edge[domain] < 0)
      return $sformatf("%0d %s edges after %s fell", domain_edges(domain) - fall_edge[domain], clock, pin);
    return $sformatf("%0d %s edges after %s rose", domain_edges(domain) - rise_edge[domain], clock, pin);
  endfunction

  // While traffic_expected is set, every traffic lane must deliver in each cycle
  bit traffic_expected = 1'b0;
  bit traffic_reported = 1'b0;

`ifdef GATESIM_TOP
  // Traffic runs on every lane, so that the data of every client lane is
  // judged behind its valid
  localparam int TRAFFIC_LANES = 8;
  localparam logic [7:0] TRAFFIC_LANE_ENABLE = 8'hFF;
  localparam logic [15:0] TRAFFIC_CLIENT_VALID = 16'hFFFF;

  logic core_rst_n = 1'b0;
  logic axi_aresetn = 1'b0;
  logic [15:0] s_axi_awaddr = '0;
  logic s_axi_awvalid = 1'b0;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_bready = 1'b1;
  logic [15:0] s_axi_araddr = '0;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_rready = 1'b1;

  wire [1055:0] client_block;
  wire [255:0] client_id;
  wire [127:0] client_slot;
  wire [15:0] client_valid;
  wire [1:0] s_axi_bresp;
  wire [1:0] s_axi_rresp;
  wire [31:0] s_axi_rdata;
  wire [18:0] scan_out;
  wire cal_ca;
  wire cal_in_use;
  wire s_axi_awready;
  wire s_axi_wready;
  wire s_axi_bvalid;
  wire s_axi_arready;
  wire s_axi_rvalid;

  fgx_top dut (
    .core_clk(core_clk),
    .axi_clk(axi_clk),
    .core_rst_n(core_rst_n),
    .axi_aresetn(axi_aresetn),
    .pcs_data(pcs_data),
    .pcs_valid(pcs_valid),
    .client_block(client_block),
    .client_id(client_id),
    .client_slot(client_slot),
    .client_valid(client_valid),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .cal_ca(cal_ca),
    .cal_in_use(cal_in_use),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(19'd0),
    .scan_out(scan_out)
  );

  // Control outputs: valids, readys, status and the AXI handshake and
  // response. Data buses and scan_out are left out. Every reset value is 0.
  localparam int CONTROLS = 10;
  function automatic string control_name(int index);
    case (index)
      0: return "client_valid";
      1: return "cal_ca";
      2: return "cal_in_use";
      3: return "s_axi_awready";
      4: return "s_axi_wready";
      5: return "s_axi_bvalid";
      6: return "s_axi_bresp";
      7: return "s_axi_arready";
      8: return "s_axi_rvalid";
      9: return "s_axi_rresp";
      default: return "";
    endcase
  endfunction

  function automatic logic [15:0] control_value(int index);
    case (index)
      0: return client_valid;
      1: return {15'd0, cal_ca};
      2: return {15'd0, cal_in_use};
      3: return {15'd0, s_axi_awready};
      4: return {15'd0, s_axi_wready};
      5: return {15'd0, s_axi_bvalid};
      6: return {14'd0, s_axi_bresp};
      7: return {15'd0, s_axi_arready};
      8: return {15'd0, s_axi_rvalid};
      9: return {14'd0, s_axi_rresp};
      default: return 16'd0;
    endcase
  endfunction

  function automatic int control_domain(int index);
    return (index < 3) ? 0 : 1;
  endfunction

  function automatic bit traffic_seen();
    return client_valid === TRAFFIC_CLIENT_VALID;
  endfunction

  // Data outputs in groups, each behind one valid bit. Client lane j has
  // its block, client number and slot behind client_valid[j]. Read data
  // and response wait on s_axi_rvalid, the write response on s_axi_bvalid.
  // cal_ca and cal_in_use are status and judged as controls, and scan_out
  // is left out, since it carries chain data only in shift.
  localparam int CLIENT_LANES = 16;
  localparam int DATA_GROUPS = 3 * CLIENT_LANES + 3;
  localparam int DATA_WIDTH = 66;
  localparam int DATA_BITS = CLIENT_LANES * (66 + 16 + 8) + 32 + 2 + 2;
  localparam int VALID_BITS = CLIENT_LANES + 2;
  localparam int VALID_SIGNALS = 3;
  wire [VALID_BITS-1:0] valid_bits = {s_axi_bvalid, s_axi_rvalid, client_valid};

  function automatic string data_name(int group);
    if (group < 3 * CLIENT_LANES)
      case (group / CLIENT_LANES)
        0: return "client_block";
        1: return "client_id";
        default: return "client_slot";
      endcase
    case (group - 3 * CLIENT_LANES)
      0: return "s_axi_rdata";
      1: return "s_axi_rresp";
      default: return "s_axi_bresp";
    endcase
  endfunction

  function automatic logic [DATA_WIDTH-1:0] data_value(int group);
    int lane;
    lane = group % CLIENT_LANES;
    if (group < CLIENT_LANES)
      return client_block[66*lane +: 66];
    if (group < 2 * CLIENT_LANES)
      return {50'd0, client_id[16*lane +: 16]};
    if (group < 3 * CLIENT_LANES)
      return {58'd0, client_slot[8*lane +: 8]};
    case (group - 3 * CLIENT_LANES)
      0: return {34'd0, s_axi_rdata};
      1: return {64'd0, s_axi_rresp};
      default: return {64'd0, s_axi_bresp};
    endcase
  endfunction

  function automatic int data_valid_bit(int group);
    if (group < 3 * CLIENT_LANES)
      return group % CLIENT_LANES;
    return (group == 3 * CLIENT_LANES + 2) ? CLIENT_LANES + 1 : CLIENT_LANES;
  endfunction

  function automatic string valid_bit_name(int index);
    if (index < CLIENT_LANES)
      return $sformatf("client_valid[%0d]", index);
    return (index == CLIENT_LANES) ? "s_axi_rvalid" : "s_axi_bvalid";
  endfunction

  function automatic int valid_signal(int index);
    return (index < CLIENT_LANES) ? 0 : index - CLIENT_LANES + 1;
  endfunction

  function automatic bit valid_on_axi(int index);
    return index >= CLIENT_LANES;
  endfunction

  // Valids each case must raise. The core reset alone sees a read and no
  // write.
  function automatic logic [VALID_BITS-1:0] expected_valids(string name);
    if (name == "power_up")
      return {2'b11, 16'h0000};
    if (name == "core_reset")
      return {2'b01, TRAFFIC_CLIENT_VALID};
    return {2'b11, TRAFFIC_CLIENT_VALID};
  endfunction

  // Register map
  localparam logic [15:0] ADDRESS_ID = 16'h0000;
  localparam logic [15:0] ADDRESS_LANE_ENABLE = 16'h0004;
  localparam logic [15:0] ADDRESS_SPACING = 16'h0008;
  localparam logic [15:0] ADDRESS_GROUP_STATUS = 16'h000C;
  localparam logic [15:0] ADDRESS_LANE_STATUS = 16'h0100;

  // Reset pins, from power-up at their minimum length, and later pulses that
  // fall and rise 200 ps after a clock edge
  initial begin
    repeat (RESET_CYCLES) @(posedge core_clk);
    #200 core_rst_n = 1'b1;
    rise_edge[0] = core_edges;
  end

  initial begin
    repeat (RESET_CYCLES) @(posedge axi_clk);
    #200 axi_aresetn = 1'b1;
    rise_edge[1] = axi_edges;
  end

  task automatic core_reset_pulse();
    @(posedge core_clk);
    #200 core_rst_n = 1'b0;
    fall_edge[0] = core_edges;
    rise_edge[0] = -1;
    repeat (RESET_CYCLES) @(posedge core_clk);
    #200 core_rst_n = 1'b1;
    rise_edge[0] = core_edges;
  endtask

  // The master drops every valid with the pin
  task automatic axi_reset_fall();
    axi_aresetn = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    fall_edge[1] = axi_edges;
    rise_edge[1] = -1;
  endtask

  task automatic axi_reset_pulse();
    @(posedge axi_clk);
    #200 axi_reset_fall();
    repeat (RESET_CYCLES) @(posedge axi_clk);
    #200 axi_aresetn = 1'b1;
    rise_edge[1] = axi_edges;
  endtask

  // Both pins fall together, and each rises after its own minimum length
  task automatic both_resets_pulse();
    @(posedge axi_clk);
    #200;
    core_rst_n = 1'b0;
    fall_edge[0] = core_edges;
    rise_edge[0] = -1;
    axi_reset_fall();
    fork
      begin
        repeat (RESET_CYCLES) @(posedge core_clk);
        #200 core_rst_n = 1'b1;
        rise_edge[0] = core_edges;
      end
      begin
        repeat (RESET_CYCLES) @(posedge axi_clk);
        #200 axi_aresetn = 1'b1;
        rise_edge[1] = axi_edges;
      end
    join
  endtask

  // AXI4-Lite master. A transfer starts when called and ends early, with
  // done at 0, when axi_aresetn falls.
  task automatic axi_write(input logic [15:0] address, input logic [31:0] data, output logic [1:0] response,
                           output bit done);
    bit address_taken;
    bit data_taken;
    done = 1'b0;
    response = 2'bxx;
    address_taken = 1'b0;
    data_taken = 1'b0;
    s_axi_awaddr = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_wvalid = 1'b1;
    while (!(address_taken && data_taken)) begin
      @(posedge axi_clk);
      if (axi_aresetn !== 1'b1)
        return;
      if (s_axi_awvalid && s_axi_awready === 1'b1)
        address_taken = 1'b1;
      if (s_axi_wvalid && s_axi_wready === 1'b1)
        data_taken = 1'b1;
      #100;
      if (address_taken)
        s_axi_awvalid = 1'b0;
      if (data_taken)
        s_axi_wvalid = 1'b0;
    end
    do begin
      @(posedge axi_clk);
      if (axi_aresetn !== 1'b1)
        return;
    end while (s_axi_bvalid !== 1'b1);
    response = s_axi_bresp;
    done = 1'b1;
  endtask

  task automatic axi_read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response,
                          output time accepted, output bit done);
    done = 1'b0;
    data = 'x;
    response = 2'bxx;
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    do begin
      @(posedge axi_clk);
      if (axi_aresetn !== 1'b1)
        return;
    end while (s_axi_arready !== 1'b1);
    accepted = $time;
    #100 s_axi_arvalid = 1'b0;
    do begin
      @(posedge axi_clk);
      if (axi_aresetn !== 1'b1)
        return;
    end while (s_axi_rvalid !== 1'b1);
    data = s_axi_rdata;
    response = s_axi_rresp;
    done = 1'b1;
  endtask

  task automatic write_register(logic [15:0] address, logic [31:0] data, string what);
    logic [1:0] response;
    bit done;
    @(posedge axi_clk);
    #100 axi_write(address, data, response, done);
    if (!done || response !== 2'b00)
      fail($sformatf("%s: write of 0x%h to 0x%h ended with response %b", what, data, address, response));
  endtask

  task automatic read_register(logic [15:0] address, logic [31:0] expected, string what);
    logic [31:0] data;
    logic [1:0] response;
    time accepted;
    bit done;
    @(posedge axi_clk);
    #100 axi_read(address, data, response, accepted, done);
    if (!done || response !== 2'b00 || data !== expected)
      fail($sformatf("%s: read of 0x%h returned 0x%h with response %b, 0x%h expected", what, address, data,
                     response, expected));
  endtask

  // A read of LANE_EN and a write of OH_SPACING, both offered in the first
  // cycle after axi_aresetn rises. The interface accepts the first transfer
  // in the fourth axi_clk cycle after the rise, at the fifth edge.
  int first_accept_edge;

  task automatic access_after_axi_reset(logic [7:0] lane_enable_expected);
    logic [31:0] data;
    logic [1:0] read_response;
    logic [1:0] write_response;
    time accepted;
    time rise_time;
    bit read_done;
    bit write_done;
    rise_time = $time;
    fork
      axi_read(ADDRESS_LANE_ENABLE, data, read_response, accepted, read_done);
      axi_write(ADDRESS_SPACING, SPACING_N, write_response, write_done);
    join
    first_accept_edge = read_done ? int'((accepted - rise_time + AXI_PERIOD - 1) / AXI_PERIOD) : -1;
    if (!read_done || read_response !== 2'b00 || data !== {24'd0, lane_enable_expected})
      fail($sformatf("first read after axi_aresetn rose returned LANE_EN 0x%h with response %b, 0x%h expected",
                     data, read_response, lane_enable_expected));
    else if (first_accept_edge > 5)
      fail($sformatf("first read after axi_aresetn rose accepted at axi_clk edge %0d after the rise, 5 expected",
                     first_accept_edge));
    if (!write_done || write_response !== 2'b00)
      fail($sformatf("first write after axi_aresetn rose ended with response %b", write_response));
  endtask

  // A read and a write are taken one cycle before the AXI pin falls, and
  // the master holds both responses with BREADY and RREADY low until the
  // pins rise, so the reset must clear BVALID and RVALID itself
  task automatic reset_with_responses_held(bit both);
    logic [31:0] data;
    logic [1:0] read_response;
    logic [1:0] write_response;
    time accepted;
    bit read_done;
    bit write_done;
    @(posedge axi_clk);
    #100;
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
    fork
      axi_read(ADDRESS_LANE_STATUS, data, read_response, accepted, read_done);
      axi_write(ADDRESS_LANE_ENABLE, TRAFFIC_LANE_ENABLE, write_response, write_done);
      begin
        @(posedge axi_clk);
        if (both)
          both_resets_pulse();
        else
          axi_reset_pulse();
        s_axi_bready = 1'b1;
        s_axi_rready = 1'b1;
      end
    join
  endtask

  task automatic wait_traffic(int deadline, string what);
    int start;
    start = core_edges;
    while (!traffic_seen()) begin
      @(negedge core_clk);
      if (core_edges > deadline) begin
        fail($sformatf("%s: client_valid 0x%h after %0d core_clk cycles, 0x%h expected", what, client_valid,
                       deadline - start, TRAFFIC_CLIENT_VALID));
        return;
      end
    end
  endtask

  task automatic run_cases();
    int deadline;
    int spacing_edge;

    // Power-up with idle PCS input. Every lane is enabled after the resets,
    // so that the lock and loss-of-signal logic runs, and status is read back.
    wait (core_rst_n === 1'b1 && axi_aresetn === 1'b1);
    repeat (4) @(posedge axi_clk);
    read_register(ADDRESS_ID, 32'h4647_5801, "ID after reset");
    write_register(ADDRESS_LANE_ENABLE, 32'h0000_00FF, "LANE_EN");
    repeat (40) @(posedge axi_clk);
    read_register(ADDRESS_GROUP_STATUS, 32'h0, "GROUP_STATUS with idle input");
    while (core_edges - rise_edge[0] < CHECK_CYCLES)
      @(negedge core_clk);
    finish_case("after both resets with idle PCS input");

    // Traffic on every lane, then the AXI reset alone. The core takes the
    // spacing only while no lane is enabled. The members keep going through
    // the reset, because LANE_EN is written again long before the next group
    // boundary.
    start_case("axi_reset");
    write_register(ADDRESS_LANE_ENABLE, 32'h0, "LANE_EN cleared for the spacing");
    write_register(ADDRESS_SPACING, SPACING_N, "OH_SPACING");
    repeat (8) @(posedge axi_clk);
    start_streams(TRAFFIC_LANES);
    deadline = delivery_deadline(core_edges, TRAFFIC_LANES);
    write_register(ADDRESS_LANE_ENABLE, TRAFFIC_LANE_ENABLE, "LANE_EN");
    wait_traffic(deadline, "group start");
    traffic_expected = 1'b1;
    repeat (64) @(posedge core_clk);
    reset_with_responses_held(1'b0);
    access_after_axi_reset(8'h00);
    write_register(ADDRESS_LANE_ENABLE, TRAFFIC_LANE_ENABLE, "LANE_EN after the AXI reset");
    repeat (64) @(posedge core_clk);
    traffic_expected = 1'b0;
    finish_case($sformatf("traffic on %0d lanes throughout, first read after the reset taken at axi_clk edge %0d",
                          TRAFFIC_LANES, first_accept_edge));

    // Core reset alone in mid-traffic, with a register read while it holds
    start_case("core_reset");
    traffic_expected = 1'b1;
    repeat (32) @(posedge core_clk);
    traffic_expected = 1'b0;
    fork
      core_reset_pulse();
      begin
        wait (core_rst_n === 1'b0);
        read_register(ADDRESS_LANE_ENABLE, TRAFFIC_LANE_ENABLE, "LANE_EN during the core reset");
      end
    join
    wait_traffic(delivery_deadline(rise_edge[0] + SEARCH_LATENCY, TRAFFIC_LANES),
                 "group restart on the PCS traffic after core_rst_n rose");
    repeat (16) @(posedge core_clk);
    finish_case($sformatf("traffic on %0d lanes before the reset and again %0d cycles after it",
                          TRAFFIC_LANES, core_edges - 16 - rise_edge[0]));

    // Both resets together in mid-traffic. The streams restart four frames
    // before a multiframe start once the core reset has reached the lanes,
    // so that the group restarts a multiframe and four frames later instead
    // of up to two multiframes later.
    start_case("both_resets");
    traffic_expected = 1'b1;
    repeat (32) @(posedge core_clk);
    traffic_expected = 1'b0;
    fork
      reset_with_responses_held(1'b1);
      begin
        wait (core_rst_n === 1'b0);
        repeat (8) @(posedge core_clk);
        start_streams(TRAFFIC_LANES);
      end
    join
    // The AXI reset set OH_SPACING back to 1023, so the lanes search again
    // a few words after the first write stores N, taken as SEARCH_LATENCY.
    // The streams lead by four frames, so a few words do not move the
    // deadline.
    access_after_axi_reset(8'h00);
    spacing_edge = core_edges;
    read_register(ADDRESS_SPACING, SPACING_N, "OH_SPACING written after both resets");
    write_register(ADDRESS_LANE_ENABLE, TRAFFIC_LANE_ENABLE, "LANE_EN after both resets");
    wait_traffic(delivery_deadline(spacing_edge + SEARCH_LATENCY, TRAFFIC_LANES), "group restart after both resets");
    traffic_expected = 1'b1;
    repeat (64) @(posedge core_clk);
    traffic_expected = 1'b0;
    finish_case($sformatf("PCS traffic on from the first cycle after core_rst_n rose and on %0d lanes again %0d cycles after it, first read after axi_aresetn rose taken at axi_clk edge %0d",
                          TRAFFIC_LANES, core_edges - 64 - rise_edge[0], first_accept_edge));
  endtask

`else
  logic lane_rst_n = 1'b0;
  logic cfg_lane_en = 1'b0;
  logic [9:0] cfg_oh_spacing = 10'd1023;
  logic aln_join = 1'b0;
  logic aln_read = 1'b0;

  wire [131:0] cli_block;
  wire [31:0] cli_client;
  wire [15:0] cli_slot;
  wire [8:0] aln_fill;
  wire [1:0] scan_out;
  wire cli_valid;
  wire aln_wr;
  wire aln_mf;
  wire sts_frame_lock;
  wire sts_mf_lock;
  wire sts_los;
  wire sts_crc_err;
  wire sts_wr_on;
  wire sts_ovf;
  wire sts_rx_c;
  wire sts_rx_cr;
  wire sts_cal_rx;
  wire sts_cal_in_use;

  fgx_lane dut (
    .core_clk(core_clk),
    .lane_rst_n(lane_rst_n),
    .pcs_data(pcs_data),
    .pcs_valid(pcs_valid[0]),
    .cli_block(cli_block),
    .cli_client(cli_client),
    .cli_slot(cli_slot),
    .cli_valid(cli_valid),
    .aln_wr(aln_wr),
    .aln_mf(aln_mf),
    .aln_fill(aln_fill),
    .aln_join(aln_join),
    .aln_read(aln_read),
    .cfg_lane_en(cfg_lane_en),
    .cfg_oh_spacing(cfg_oh_spacing),
    .cfg_lane_id(3'd0),
    .cfg_cal_arm(1'b0),
    .sts_frame_lock(sts_frame_lock),
    .sts_mf_lock(sts_mf_lock),
    .sts_los(sts_los),
    .sts_crc_err(sts_crc_err),
    .sts_wr_on(sts_wr_on),
    .sts_ovf(sts_ovf),
    .sts_rx_c(sts_rx_c),
    .sts_rx_cr(sts_rx_cr),
    .sts_cal_rx(sts_cal_rx),
    .sts_cal_in_use(sts_cal_in_use),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(2'd0),
    .scan_out(scan_out)
  );

  localparam int CONTROLS = 14;
  function automatic string control_name(int index);
    case (index)
      0: return "cli_valid";
      1: return "aln_wr";
      2: return "aln_mf";
      3: return "aln_fill";
      4: return "sts_frame_lock";
      5: return "sts_mf_lock";
      6: return "sts_los";
      7: return "sts_crc_err";
      8: return "sts_wr_on";
      9: return "sts_ovf";
      10: return "sts_rx_c";
      11: return "sts_rx_cr";
      12: return "sts_cal_rx";
      13: return "sts_cal_in_use";
      default: return "";
    endcase
  endfunction

  function automatic logic [15:0] control_value(int index);
    case (index)
      0: return {15'd0, cli_valid};
      1: return {15'd0, aln_wr};
      2: return {15'd0, aln_mf};
      3: return {7'd0, aln_fill};
      4: return {15'd0, sts_frame_lock};
      5: return {15'd0, sts_mf_lock};
      6: return {15'd0, sts_los};
      7: return {15'd0, sts_crc_err};
      8: return {15'd0, sts_wr_on};
      9: return {15'd0, sts_ovf};
      10: return {15'd0, sts_rx_c};
      11: return {15'd0, sts_rx_cr};
      12: return {15'd0, sts_cal_rx};
      13: return {15'd0, sts_cal_in_use};
      default: return 16'd0;
    endcase
  endfunction

  function automatic int control_domain(int index);
    return 0;
  endfunction

  function automatic bit traffic_seen();
    return cli_valid === 1'b1;
  endfunction

  // Data outputs behind cli_valid. aln_mf, aln_fill and the status bits
  // are judged as controls, since each of them must be known in every
  // cycle (aln_fill reads 0 while the lane is not a member).
  localparam int DATA_GROUPS = 3;
  localparam int DATA_WIDTH = 132;
  localparam int DATA_BITS = 132 + 32 + 16;
  localparam int VALID_BITS = 1;
  localparam int VALID_SIGNALS = 1;
  wire [VALID_BITS-1:0] valid_bits = cli_valid;

  function automatic string data_name(int group);
    case (group)
      0: return "cli_block";
      1: return "cli_client";
      default: return "cli_slot";
    endcase
  endfunction

  function automatic logic [DATA_WIDTH-1:0] data_value(int group);
    case (group)
      0: return cli_block;
      1: return {100'd0, cli_client};
      default: return {116'd0, cli_slot};
    endcase
  endfunction

  function automatic int data_valid_bit(int group);
    return 0;
  endfunction

  function automatic string valid_bit_name(int index);
    return "cli_valid";
  endfunction

  function automatic int valid_signal(int index);
    return 0;
  endfunction

  function automatic bit valid_on_axi(int index);
    return 1'b0;
  endfunction

  function automatic logic [VALID_BITS-1:0] expected_valids(string name);
    return (name == "lane_reset") ? 1'b1 : 1'b0;
  endfunction

  // The top's core reset reaches lane_rst_n from a register, so the lane
  // gets the core reset's minimum length
  initial begin
    repeat (RESET_CYCLES) @(posedge core_clk);
    #200 lane_rst_n = 1'b1;
    rise_edge[0] = core_edges;
  end

  task automatic lane_reset_pulse();
    @(posedge core_clk);
    #200 lane_rst_n = 1'b0;
    fall_edge[0] = core_edges;
    rise_edge[0] = -1;
    repeat (RESET_CYCLES) @(posedge core_clk);
    #200 lane_rst_n = 1'b1;
    rise_edge[0] = core_edges;
  endtask

  // Aligner for the one lane, with the top's credit rule and a loop of one
  // register. It joins at the first multiframe marker, then reads whenever
  // the lane has a credit, and it is held in reset with the lane.
  int credits = 0;
  bit marker_seen = 1'b0;
  bit member = 1'b0;

  always @(posedge core_clk) begin
    bit join_next;
    bit read_next;
    join_next = 1'b0;
    read_next = 1'b0;
    if (lane_rst_n !== 1'b1) begin
      credits = 0;
      marker_seen = 1'b0;
      member = 1'b0;
    end else if (aln_wr === 1'b1) begin
      if (!member && aln_mf === 1'b1) begin
        marker_seen = 1'b1;
        credits = 0;
      end
      if (member || marker_seen)
        credits++;
    end
    if (!member && marker_seen && credits > 0) begin
      join_next = 1'b1;
      member = 1'b1;
    end
    if (member && credits > 0) begin
      read_next = 1'b1;
      credits--;
    end
    #200;
    aln_join = join_next;
    aln_read = read_next;
  end

  task automatic wait_traffic(int deadline, string what);
    int start;
    start = core_edges;
    while (!traffic_seen()) begin
      @(negedge core_clk);
      if (core_edges > deadline) begin
        fail($sformatf("%s: cli_valid %b after %0d core_clk cycles, 1 expected", what, cli_valid, deadline - start));
        return;
      end
    end
  endtask

  task automatic run_cases();

    // Power-up with idle PCS input. The lane is enabled after the reset, so
    // that the lock and loss-of-signal logic runs.
    wait (lane_rst_n === 1'b1);
    repeat (8) @(posedge core_clk);
    #200 cfg_lane_en = 1'b1;
    while (core_edges - rise_edge[0] < CHECK_CYCLES)
      @(negedge core_clk);
    finish_case("after the reset with idle PCS input");

    // Lane reset in mid-traffic, with the PCS traffic going on through it.
    // A new spacing restarts the overhead search.
    start_case("lane_reset");
    #200 cfg_oh_spacing = SPACING_N;
    repeat (4) @(posedge core_clk);
    start_streams(1);
    wait_traffic(delivery_deadline(core_edges, 1), "join");
    traffic_expected = 1'b1;
    repeat (64) @(posedge core_clk);
    traffic_expected = 1'b0;
    lane_reset_pulse();
    wait_traffic(delivery_deadline(rise_edge[0] + SEARCH_LATENCY, 1),
                 "rejoin on the PCS traffic after lane_rst_n rose");
    repeat (16) @(posedge core_clk);
    finish_case($sformatf("traffic before the reset and again %0d cycles after it", core_edges - 16 - rise_edge[0]));
  endtask
`endif

  function automatic int unknown_bits(logic [DATA_WIDTH-1:0] value);
    int count;
    count = 0;
    if ((^value) !== 1'bx)
      return 0;
    for (int index = 0; index < DATA_WIDTH; index++)
      if (value[index] !== 1'b0 && value[index] !== 1'b1)
        count++;
    return count;
  endfunction

  // Unknown bits behind a valid that is not 1, which are allowed
  function automatic int unjudged_unknowns();
    int count;
    count = 0;
    for (int group = 0; group < DATA_GROUPS; group++)
      if (valid_bits[data_valid_bit(group)] !== 1'b1)
        count += unknown_bits(data_value(group));
    return count;
  endfunction

  // Every control output is judged at the falling edge of core_clk, from
  // the first edge at which its reset can act. It must be known, and while
  // its domain's reset holds it must be 0. Each output fails once a case.
  // The first sample counts the controls unknown at power-up, to show that
  // the start is unknown.
  bit reported [0:CONTROLS-1];
  bit first_sample = 1'b1;

  // Data judgement counts and reports, cleared with each case
  bit data_reported [0:DATA_GROUPS-1];
  int judged_cycles [0:VALID_SIGNALS-1];
  int judged_bit_cycles [0:VALID_BITS-1];
  logic [VALID_BITS-1:0] valid_high_seen;

  function automatic string judged_summary();
`ifdef GATESIM_TOP
    int lane_cycles;
    lane_cycles = 0;
    for (int index = 0; index < CLIENT_LANES; index++)
      lane_cycles += judged_bit_cycles[index];
    return $sformatf("client_valid in %0d core cycles (%0d client lane cycles), s_axi_rvalid in %0d axi_clk cycles and s_axi_bvalid in %0d axi_clk cycles",
                     judged_cycles[0], lane_cycles, judged_cycles[1], judged_cycles[2]);
`else
    return $sformatf("cli_valid in %0d core cycles", judged_cycles[0]);
`endif
  endfunction

  task automatic start_case(string name);
    case_name = name;
    case_failures = 0;
    case_start = core_edges;
    traffic_reported = 1'b0;
    for (int index = 0; index < CONTROLS; index++)
      reported[index] = 1'b0;
    for (int group = 0; group < DATA_GROUPS; group++)
      data_reported[group] = 1'b0;
    for (int index = 0; index < VALID_SIGNALS; index++)
      judged_cycles[index] = 0;
    for (int index = 0; index < VALID_BITS; index++)
      judged_bit_cycles[index] = 0;
    valid_high_seen = '0;
  endtask

  task automatic finish_case(string detail);
    logic [VALID_BITS-1:0] missing;
    string names;
    missing = expected_valids(case_name) & ~valid_high_seen;
    if (missing != '0) begin
      names = "";
      for (int index = 0; index < VALID_BITS; index++)
        if (missing[index])
          names = {names, (names == "") ? "" : " ", valid_bit_name(index)};
      fail($sformatf("%s never high, so no data behind it was judged", names));
    end
    $display("reset_x %s %s: data judged behind %s", LEVEL, case_name, judged_summary());
    if (case_failures == 0)
      $display("PASS reset_x %s %s: %0d control outputs known in each of %0d core cycles and at their reset values while a reset held, %s",
               LEVEL, case_name, CONTROLS, core_edges - case_start, detail);
    if (case_name == last_case)
      finish_run();
  endtask

  task automatic finish_run();
    $display("reset_x %s: %0d of %0d data output bits unknown behind a low valid at the end (not judged)", LEVEL,
             unjudged_unknowns(), DATA_BITS);
    $display("reset_x %s: %0d failures", LEVEL, failures);
    $finish;
  endtask

  always @(negedge core_clk) begin
    logic [15:0] value;
    int domain;
    int unknown_count;
    unknown_count = 0;
    for (int index = 0; index < CONTROLS; index++) begin
      value = control_value(index);
      domain = control_domain(index);
      if ((^value) === 1'bx) begin
        unknown_count++;
        if (domain_active(domain) && !reported[index]) begin
          fail($sformatf("%s unknown at %0d ps, %s", control_name(index), $time, since_reset(domain)));
          reported[index] = 1'b1;
        end
      end else if (domain_active(domain) && reset_window(domain) && value != 16'd0 && !reported[index]) begin
        fail($sformatf("%s 0x%h at %0d ps, %s, reset value 0 expected", control_name(index), value, $time,
                       since_reset(domain)));
        reported[index] = 1'b1;
      end
    end
    if (traffic_expected && !traffic_seen() && !traffic_reported) begin
      fail($sformatf("traffic stopped at %0d ps", $time));
      traffic_reported = 1'b1;
    end
    if (first_sample)
      $display("reset_x %s: %0d of %0d control outputs unknown at the first clock edge", LEVEL, unknown_count, CONTROLS);
    first_sample = 1'b0;
  end

  // Data outputs are judged at the same falling edge of core_clk, and the
  // AXI ones once an axi_clk cycle, while axi_clk is high. Every bit
  // behind a valid at 1 must be known. A valid that is itself unknown has
  // failed as a control already. Each group fails once a case.
  always @(negedge core_clk) begin
    bit axi_sample;
    bit signal_high [0:VALID_SIGNALS-1];
    int index;
    int unknown_count;
    axi_sample = axi_clk === 1'b1;
    for (int signal = 0; signal < VALID_SIGNALS; signal++)
      signal_high[signal] = 1'b0;
    for (index = 0; index < VALID_BITS; index++)
      if (valid_bits[index] === 1'b1 && (axi_sample || !valid_on_axi(index))) begin
        judged_bit_cycles[index]++;
        valid_high_seen[index] = 1'b1;
        signal_high[valid_signal(index)] = 1'b1;
      end
    for (int signal = 0; signal < VALID_SIGNALS; signal++)
      if (signal_high[signal])
        judged_cycles[signal]++;

    for (int group = 0; group < DATA_GROUPS; group++) begin
      index = data_valid_bit(group);
      if (valid_bits[index] === 1'b1 && (axi_sample || !valid_on_axi(index)) && !data_reported[group]) begin
        unknown_count = unknown_bits(data_value(group));
        if (unknown_count > 0) begin
          fail($sformatf("%s unknown behind %s at %0d ps (%0d bits)", data_name(group), valid_bit_name(index), $time,
                         unknown_count));
          data_reported[group] = 1'b1;
        end
      end
    end
  end

  initial begin
    void'($value$plusargs("last_case=%s", last_case));
    start_case("power_up");
    run_cases();
    finish_run();
  end

  initial begin
    wait (core_edges == MAX_CYCLES);
    fail($sformatf("the stimulus did not complete in %0d core cycles", MAX_CYCLES));
    finish_run();
  end

endmodule
