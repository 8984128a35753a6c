// Four-state reset check

`timescale 1ns/1ps

module xprop_tb;

  localparam realtime CLK_PERIOD = 8.0;
  localparam int RESET_CYCLES = 6;
  localparam int LITE_RESET_CYCLES = 6;
  localparam int IDLE_CYCLES = 16;
  localparam int HANDSHAKE_LIMIT = 64;
  localparam int EVENT_LIMIT = 20000;
  localparam int STIM_DEPTH = 4096;

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CONFIG = 8'h04;
  localparam logic [7:0] ADDR_THRESHOLD = 8'h08;
  localparam logic [7:0] ADDR_PASS_LIMIT = 8'h0C;
  localparam logic [7:0] ADDR_STATUS = 8'h10;
  localparam logic [7:0] ADDR_EVENT_COUNT = 8'h1C;
  localparam logic [31:0] ID_VALUE = 32'h5049_4401;

  // Ports
  logic clk = 1'b0;
  logic lite_clk = 1'b0;
  logic rst_n = 1'b0;
  logic lite_rst_n = 1'b0;
  logic [63:0] s_axis_tdata = '0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tlast = 1'b0;
  wire s_axis_tready;
  wire [31:0] m_axis_tdata;
  wire m_axis_tvalid;
  wire m_axis_tlast;
  logic m_axis_tready = 1'b1;
  logic [127:0] hit_in_data = 'x;
  logic hit_in_valid = 1'bx;
  wire [127:0] hit_out_data;
  wire hit_out_valid;
  logic [7:0] s_axil_awaddr = '0;
  logic s_axil_awvalid = 1'b0;
  wire s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0] s_axil_wstrb = '0;
  logic s_axil_wvalid = 1'b0;
  wire s_axil_wready;
  wire [1:0] s_axil_bresp;
  wire s_axil_bvalid;
  logic s_axil_bready = 1'b0;
  logic [7:0] s_axil_araddr = '0;
  logic s_axil_arvalid = 1'b0;
  wire s_axil_arready;
  wire [31:0] s_axil_rdata;
  wire [1:0] s_axil_rresp;
  wire s_axil_rvalid;
  logic s_axil_rready = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  penwortham_pid dut (
    .clk(clk),
    .lite_clk(lite_clk),
    .rst_n(rst_n),
    .lite_rst_n(lite_rst_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tready(m_axis_tready),
    .hit_in_data(hit_in_data),
    .hit_in_valid(hit_in_valid),
    .hit_out_data(hit_out_data),
    .hit_out_valid(hit_out_valid),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Control outputs
  localparam int OUTPUTS = 10;
  localparam int HIT_OUT_VALID = 3;
  localparam int SCAN_OUT = 4;
  localparam int PHASES = 3;

  wire [OUTPUTS-1:0] control_known;
  string output_name [OUTPUTS] = '{
    "s_axis_tready", "m_axis_tvalid", "m_axis_tlast", "hit_out_valid", "scan_out",
    "s_axil_awready", "s_axil_wready", "s_axil_bvalid", "s_axil_arready", "s_axil_rvalid"
  };
  string phase_name [PHASES] = '{"reset and idle", "register access", "event"};

  assign control_known[0] = !$isunknown(s_axis_tready);
  assign control_known[1] = !$isunknown(m_axis_tvalid);
  assign control_known[2] = !$isunknown(m_axis_tlast);
  assign control_known[3] = !$isunknown(hit_out_valid);
  assign control_known[4] = !$isunknown(scan_out);
  assign control_known[5] = !$isunknown(s_axil_awready);
  assign control_known[6] = !$isunknown(s_axil_wready);
  assign control_known[7] = !$isunknown(s_axil_bvalid);
  assign control_known[8] = !$isunknown(s_axil_arready);
  assign control_known[9] = !$isunknown(s_axil_rvalid);

  // Results
  int passed = 0;
  int failed = 0;

  task automatic report(input bit ok, input string text);
    if (ok) begin
      passed++;
      $display("PASS %s", text);
    end else begin
      failed++;
      $display("FAIL %s", text);
    end
  endtask

  // Clocks
  // Inputs change at the falling edge of clk and outputs are sampled an eighth of
  // a period before the rising edge. lite_clk rises with every other clk edge.
  event drive_point;
  event sample_point;
  longint cycle = 0;

  initial begin : clocks
    forever begin
      #(CLK_PERIOD * 0.375);
      -> sample_point;
      #(CLK_PERIOD * 0.125);
      clk = 1'b1;
      lite_clk = !lite_clk;
      cycle++;
      #(CLK_PERIOD * 0.5);
      clk = 1'b0;
      -> drive_point;
    end
  end

  task automatic wait_cycles(input int count);
    repeat (count) @(drive_point);
  endtask

  // Wait for the sample point ahead of a lite_clk rising edge
  task automatic lite_sample_point();
    do @(sample_point); while (lite_clk != 1'b0);
  endtask

  // Wait for the drive point after a lite_clk rising edge
  task automatic lite_drive_point();
    do @(drive_point); while (lite_clk != 1'b1);
  endtask

  // Unknown monitor
  int phase = -1;
  bit [OUTPUTS-1:0] armed = '0;
  int samples [PHASES][OUTPUTS];
  int unknown [PHASES][OUTPUTS];
  realtime first_unknown [PHASES][OUTPUTS];
  logic [7:0] first_scan_out [PHASES];

  always @(sample_point) begin : monitor
    if (phase >= 0) begin
      for (int i = 0; i < OUTPUTS; i++) begin
        if (armed[i]) begin
          samples[phase][i]++;
          if (!control_known[i]) begin
            if (unknown[phase][i] == 0) begin
              first_unknown[phase][i] = $realtime;
              if (i == SCAN_OUT) first_scan_out[phase] = scan_out;
            end
            unknown[phase][i]++;
          end
        end
      end
    end
  end

  task automatic report_phase(input int p);
    string detail;
    for (int i = 0; i < OUTPUTS; i++) begin
      detail = "";
      if (i == SCAN_OUT) detail = $sformatf(", value %b", first_scan_out[p]);
      if (unknown[p][i] == 0) begin
        report(samples[p][i] > 0, $sformatf("%s: %s known in %0d samples",
                                            phase_name[p], output_name[i], samples[p][i]));
      end else begin
        report(1'b0, $sformatf("%s: %s unknown in %0d of %0d samples, first at %0.3f ns%s",
                               phase_name[p], output_name[i], unknown[p][i], samples[p][i],
                               first_unknown[p][i], detail));
      end
    end
  endtask

  // Register master
  int lite_timeouts = 0;
  int rdata_unknown = 0;

  task automatic reg_write(input logic [7:0] addr, input logic [31:0] data);
    bit address_done = 1'b0;
    bit data_done = 1'b0;
    bit response_done = 1'b0;
    int waited = 0;
    lite_drive_point();
    s_axil_awaddr = addr;
    s_axil_awvalid = 1'b1;
    s_axil_wdata = data;
    s_axil_wstrb = 4'hF;
    s_axil_wvalid = 1'b1;
    s_axil_bready = 1'b1;
    while (!response_done && waited < HANDSHAKE_LIMIT) begin
      lite_sample_point();
      if (s_axil_awvalid && s_axil_awready === 1'b1) address_done = 1'b1;
      if (s_axil_wvalid && s_axil_wready === 1'b1) data_done = 1'b1;
      if (address_done && data_done && s_axil_bvalid === 1'b1) response_done = 1'b1;
      lite_drive_point();
      if (address_done) s_axil_awvalid = 1'b0;
      if (data_done) s_axil_wvalid = 1'b0;
      waited++;
    end
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b0;
    if (!response_done) begin
      lite_timeouts++;
      $display("xprop: write to 0x%02h got no response in %0d lite_clk cycles", addr, waited);
    end
  endtask

  task automatic reg_read(input logic [7:0] addr, output logic [31:0] data);
    bit address_done = 1'b0;
    bit response_done = 1'b0;
    int waited = 0;
    data = 'x;
    lite_drive_point();
    s_axil_araddr = addr;
    s_axil_arvalid = 1'b1;
    s_axil_rready = 1'b1;
    while (!response_done && waited < HANDSHAKE_LIMIT) begin
      lite_sample_point();
      if (s_axil_arvalid && s_axil_arready === 1'b1) address_done = 1'b1;
      if (address_done && s_axil_rvalid === 1'b1) begin
        response_done = 1'b1;
        data = s_axil_rdata;
        if ($isunknown(data)) rdata_unknown++;
      end
      lite_drive_point();
      if (address_done) s_axil_arvalid = 1'b0;
      waited++;
    end
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b0;
    if (!response_done) begin
      lite_timeouts++;
      $display("xprop: read of 0x%02h got no response in %0d lite_clk cycles", addr, waited);
    end
  endtask

  // Event source and result sink
  logic [67:0] stim [STIM_DEPTH];
  logic [63:0] event_info [4];
  int beats = 0;
  int beat_index = 0;
  int words = 0;
  int expected_words = 0;
  bit packet_done = 1'b0;
  bit last_misplaced = 1'b0;
  int tdata_unknown = 0;

  always @(sample_point) begin : sink
    if (phase == 2 && m_axis_tvalid === 1'b1 && m_axis_tready) begin
      words++;
      if ($isunknown(m_axis_tdata)) tdata_unknown++;
      if (m_axis_tlast === 1'b1) begin
        packet_done = 1'b1;
        if (words != expected_words) last_misplaced = 1'b1;
      end
    end
  end

  // Sequence
  string stim_file;
  string info_file;
  logic [31:0] read_data;
  logic [6:0] tracks;
  bit hit_known;

  initial begin : main
    if (!$value$plusargs("stim=%s", stim_file)) stim_file = "tests/cases/queue.stim.hex";
    if (!$value$plusargs("info=%s", info_file)) info_file = "tests/cases/queue.evt.hex";
    for (int i = 0; i < STIM_DEPTH; i++) stim[i] = 'x;
    for (int i = 0; i < 4; i++) event_info[i] = 'x;
    $readmemh(stim_file, stim);
    $readmemh(info_file, event_info);

    // Find the first event of the stimulus
    while (beats < STIM_DEPTH && stim[beats][67:64] == 4'b0000) beats++;
    if (beats >= STIM_DEPTH || stim[beats][67:64] != 4'b0001) begin
      $display("xprop: no complete event in %s", stim_file);
      $display("%0d passed, %0d failed", passed, failed + 1);
      $finish;
    end
    beats++;
    tracks = (stim[0][7:0] > 64) ? 7'd64 : 7'(stim[0][7:0]);
    expected_words = (tracks == 0) ? 1 : tracks;
    $display("xprop: event of %0d beats and %0d tracks from %s", beats, tracks, stim_file);

    // Make the hit bus known one edge after power-up, with both resets asserted
    $display("xprop: resets asserted, hit bus unknown");
    wait_cycles(1);
    hit_in_data = '0;
    hit_in_valid = 1'b0;
    repeat (2) @(posedge clk);
    @(sample_point);
    hit_known = !$isunknown(hit_out_valid);
    report(hit_known && !rst_n, "hit_out_valid known two clk edges after hit_in_valid, in reset");
    phase = 0;
    armed[HIT_OUT_VALID] = 1'b1;

    // Release each reset after its minimum length
    // lite_clk rises with clk edges 1, 3, 5 and so on, so its sixth edge is clk edge 11.
    while (cycle < RESET_CYCLES) @(drive_point);
    rst_n = 1'b1;
    armed[HIT_OUT_VALID:0] = '1;
    $display("xprop: rst_n released after %0d clk cycles", cycle);
    while (cycle < 2 * LITE_RESET_CYCLES - 1) @(drive_point);
    lite_rst_n = 1'b1;
    armed = '1;
    $display("xprop: lite_rst_n released after %0d lite_clk cycles", (cycle + 1) / 2);
    wait_cycles(IDLE_CYCLES);
    report_phase(0);

    // Read the identifier and program the event's configuration
    phase = 1;
    $display("xprop: register access");
    reg_read(ADDR_ID, read_data);
    report(read_data === ID_VALUE, $sformatf("ID reads 0x%08h", read_data));
    reg_read(ADDR_STATUS, read_data);
    reg_write(ADDR_THRESHOLD, {8'd0, event_info[0][23:0]});
    reg_write(ADDR_PASS_LIMIT, {24'd0, event_info[0][31:24]});
    reg_write(ADDR_CONFIG, 32'd1);
    reg_read(ADDR_CONFIG, read_data);
    report(read_data === 32'd1, $sformatf("CONFIG reads 0x%08h after the write", read_data));
    wait_cycles(IDLE_CYCLES);
    report_phase(1);

    // Stream the event and take its result packet
    phase = 2;
    $display("xprop: streaming the event");
    fork
      begin : source
        @(drive_point);
        s_axis_tdata = stim[0][63:0];
        s_axis_tlast = stim[0][64];
        s_axis_tvalid = 1'b1;
        while (beat_index < beats) begin
          @(sample_point);
          if (s_axis_tready === 1'b1) begin
            beat_index++;
            @(drive_point);
            if (beat_index < beats) begin
              s_axis_tdata = stim[beat_index][63:0];
              s_axis_tlast = stim[beat_index][64];
            end else begin
              s_axis_tdata = '0;
              s_axis_tlast = 1'b0;
              s_axis_tvalid = 1'b0;
            end
          end
        end
      end
      begin : limit
        while (!packet_done && cycle < EVENT_LIMIT) @(drive_point);
      end
    join_any
    while (!packet_done && cycle < EVENT_LIMIT) @(drive_point);
    disable fork;
    s_axis_tvalid = 1'b0;
    $display("xprop: %0d of %0d beats accepted, %0d result words by cycle %0d",
             beat_index, beats, words, cycle);
    report(beat_index == beats, "event accepted");
    report(packet_done && !last_misplaced && words == expected_words,
           $sformatf("result packet of %0d words ends with m_axis_tlast", words));
    report(tdata_unknown == 0, $sformatf("m_axis_tdata known on every result word (%0d unknown)",
                                         tdata_unknown));

    // Read the counters back after the event
    wait_cycles(IDLE_CYCLES);
    reg_read(ADDR_EVENT_COUNT, read_data);
    reg_read(ADDR_STATUS, read_data);
    wait_cycles(IDLE_CYCLES);
    report_phase(2);
    report(lite_timeouts == 0, $sformatf("every register access completed (%0d timed out)",
                                         lite_timeouts));
    report(rdata_unknown == 0, $sformatf("s_axil_rdata known on every read (%0d unknown)",
                                         rdata_unknown));

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
