// Evaluation lane

module pid_lane #(
  parameter int LANE = 0,
  parameter int LANES = 2
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         list_wr_en,
  input  logic [8:0]   list_wr_addr,
  input  logic [63:0]  list_wr_data,

  input  logic         acc_op_valid,
  input  logic         acc_op_write,
  input  logic [8:0]   acc_op_addr,
  input  logic [31:0]  acc_op_data,
  output logic         acc_idle,

  input  logic [63:0]  track_present,
  input  logic [63:0]  track_accepted,
  input  logic [639:0] track_end,
  input  logic [191:0] track_hyp,
  input  logic [9:0]   lane_base,
  input  logic [9:0]   lane_count,
  input  logic [1:0]   slot,

  input  logic         pass_start,
  output logic         ret_valid,
  output logic [5:0]   ret_track,
  output logic [95:0]  ret_sum,
  output logic         eval_done,

  input  logic         flip_start,
  input  logic [5:0]   flip_track,
  input  logic [8:0]   flip_begin,
  input  logic [2:0]   flip_old,
  input  logic [2:0]   flip_new,
  output logic         upd_valid,
  output logic [8:0]   upd_addr,
  output logic [31:0]  upd_delta,
  output logic         upd_done
);

  localparam int TRACKS = (64 - LANE + LANES - 1) / LANES;

  // Cycles from a list read to the retirement of its track
  localparam int DEPTH = 11;

  // Slot in which a last contribution may be read so that it retires in slot LANE
  localparam int ISSUE_SLOT = (LANE + LANES * DEPTH - DEPTH) % LANES;

  localparam int STAGES = DEPTH - 1;

  logic         gclk;
  logic         gate_enable;
  logic         update_busy;

  logic [1:0]   next_slot;

  logic [TRACKS-1:0] present_local;
  logic [TRACKS-1:0] accepted_local;
  logic [9:0]   end_local [TRACKS];
  logic [2:0]   hyp_local [TRACKS];

  logic         pass_active;
  logic [TRACKS-1:0] walk_pending;
  logic [TRACKS-1:0] walk_source;
  logic [TRACKS-1:0] walk_lowest;
  logic [4:0]   walk_index;
  logic         walk_found;
  logic [TRACKS-1:0] present_lowest;
  logic [TRACKS-1:0] pending_lowest;
  logic         select_accepted;
  logic [9:0]   select_end;
  logic [2:0]   select_hyp;
  logic         flip_select_accepted;
  logic [9:0]   flip_select_end;
  logic [9:0]   flip_select_stop;
  logic [9:0]   list_position;

  logic         candidate_valid;
  logic [4:0]   candidate_index;
  logic         candidate_accepted;
  logic [9:0]   candidate_end;
  logic [9:0]   candidate_count;
  logic [2:0]   candidate_hyp;
  logic         candidate_full;
  logic [TRACKS-1:0] candidate_bit;
  logic         candidate_consume;

  logic         stream_valid;
  logic [9:0]   stream_ptr;
  logic [9:0]   stream_stop;
  logic [5:0]   stream_track;
  logic [2:0]   stream_hyp;
  logic         stream_first;
  logic         stream_last;
  logic         stream_issue;
  logic         stream_take;

  logic [TRACKS-1:0] empty_pending;
  logic [TRACKS-1:0] empty_lowest;
  logic [4:0]   empty_index;
  logic         empty_retire;
  logic         stream_retire;
  logic         drained;
  logic         ret_from_stream;

  logic         pipe_valid [1:STAGES];
  logic         pipe_first [1:STAGES];
  logic         pipe_last [1:STAGES];
  logic [5:0]   pipe_track [1:STAGES];
  logic [2:0]   pipe_hyp [1:2];

  logic         list_read;
  logic [8:0]   list_read_addr;
  logic [63:0]  list_read_data;
  logic [63:0]  list_data;
  logic [10:0]  list_yield [5];

  logic [2:0]   alt_code [4];
  logic signed [11:0] yield_diff [4];
  logic signed [11:0] yield_diff_stage3 [4];
  logic signed [11:0] yield_diff_stage4 [4];

  logic [31:0]  acc_data;
  logic         acc_read_en;
  logic [8:0]   acc_read_addr;
  logic [31:0]  acc_read_data;
  logic         acc_write_en;
  logic [8:0]   acc_write_addr;
  logic [31:0]  acc_write_data;

  logic [32:0]  alt_sum [4];
  logic [31:0]  log_alt_input [4];
  logic [31:0]  log_mu_input;
  logic [19:0]  ln_alt [4];
  logic [19:0]  ln_mu;
  logic signed [19:0] delta [4];
  logic signed [23:0] delta_sum [4];
  logic signed [24:0] sum_next [4];

  logic         flip_active;
  logic [TRACKS-1:0] flip_onehot;
  logic         flip_owned;
  logic         flip_full;
  logic [9:0]   flip_ptr;
  logic [9:0]   flip_stop;
  logic [2:0]   flip_old_code;
  logic [2:0]   flip_new_code;
  logic         flip_last;
  logic         flip_issue;
  logic [8:0]   flip_read_addr;
  logic         flip_pipe_valid [1:2];
  logic         flip_pipe_last [1:2];
  logic         upd_last;
  logic signed [11:0] flip_diff;

  // Tracks of this lane
  for (genvar i = 0; i < TRACKS; i++) begin : g_local
    assign present_local[i] = track_present[LANE + LANES * i];
    assign accepted_local[i] = track_accepted[LANE + LANES * i];
    assign end_local[i] = track_end[(LANE + LANES * i) * 10 +: 10];
    assign hyp_local[i] = track_hyp[(LANE + LANES * i) * 3 +: 3];
  end

  assign next_slot = (slot == 2'(LANES - 1)) ? 2'd0 : slot + 2'd1;

  // Clock gate, open in reset, passes, flips and accumulator operations
  assign gate_enable = rst | pass_start | pass_active | flip_start | flip_active
                     | flip_pipe_valid[1] | flip_pipe_valid[2] | upd_valid | upd_done
                     | update_busy;

  pid_clock_gate u_gate (
    .clk(clk),
    .enable(gate_enable),
    .test_enable(scan_en),
    .gclk(gclk)
  );

  // Pick the next present track
  // The lowest set bit of each source is found before pass_start chooses between
  // them, so that pass_start, which reaches every lane, enters after the carry chain.
  assign walk_source = pass_start ? present_local : walk_pending;
  assign present_lowest = present_local & (~present_local + 1'b1);
  assign pending_lowest = walk_pending & (~walk_pending + 1'b1);
  assign walk_lowest = pass_start ? present_lowest : pending_lowest;
  assign walk_found = pass_start ? (present_local != '0) : (walk_pending != '0);

  always_comb begin
    walk_index = 5'd0;
    for (int i = 0; i < TRACKS; i++) begin
      if (walk_lowest[i]) begin
        walk_index = walk_index | 5'(i);
      end
    end
  end

  // Look up the walk's track
  always_comb begin
    select_accepted = 1'b0;
    select_end = 10'd0;
    select_hyp = 3'd0;
    for (int i = 0; i < TRACKS; i++) begin
      select_accepted = select_accepted | (walk_lowest[i] & accepted_local[i]);
      select_end = select_end | (walk_lowest[i] ? end_local[i] : 10'd0);
      select_hyp = select_hyp | (walk_lowest[i] ? hyp_local[i] : 3'd0);
    end
  end

  // Look up the flip's track
  // A look-up of its own, so that neither pass_start nor flip_start lies ahead
  // of the track multiplexer. The walk's look-up is idle during a flip, because
  // a flip starts only after every lane has drained.
  for (genvar i = 0; i < TRACKS; i++) begin : g_flip
    assign flip_onehot[i] = (flip_track == 6'(LANE + LANES * i));
  end

  always_comb begin
    flip_select_accepted = 1'b0;
    flip_select_end = 10'd0;
    for (int i = 0; i < TRACKS; i++) begin
      flip_select_accepted = flip_select_accepted | (flip_onehot[i] & accepted_local[i]);
      flip_select_end = flip_select_end | (flip_onehot[i] ? end_local[i] : 10'd0);
    end
  end

  assign flip_select_stop = (flip_select_end < lane_count) ? flip_select_end : lane_count;

  // Classify the candidate against the running list position
  // The list stops at the lower of its end and the lane's count. Both are held
  // with the candidate and compared here, after the register, because run 5's
  // worst setup path at the slow corner ran from track_present through the walk's
  // look-up and this comparison into the candidate's stop.
  assign candidate_full = candidate_accepted & (list_position < candidate_end)
                        & (list_position < candidate_count);
  assign candidate_consume = candidate_valid & (~candidate_full | stream_take);

  always_ff @(posedge gclk) begin
    if (rst) begin
      walk_pending <= '0;
      candidate_valid <= 1'b0;
      list_position <= 10'd0;
    end else if (pass_start) begin
      walk_pending <= walk_source & ~walk_lowest;
      candidate_valid <= walk_found;
      list_position <= lane_base;
    end else begin
      if (!candidate_valid || candidate_consume) begin
        walk_pending <= walk_source & ~walk_lowest;
        candidate_valid <= walk_found;
      end
      if (candidate_consume && candidate_accepted) begin
        list_position <= candidate_end;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (pass_start || !candidate_valid || candidate_consume) begin
      candidate_index <= walk_index;
      candidate_accepted <= select_accepted;
      candidate_end <= select_end;
      candidate_count <= lane_count;
      candidate_hyp <= select_hyp;
    end
  end

  // Stream accepted lists back to back
  assign stream_last = (stream_ptr + 10'd1 == stream_stop);
  assign stream_issue = stream_valid & (~stream_last | (slot == 2'(ISSUE_SLOT)));
  assign stream_take = ~stream_valid | (stream_issue & stream_last);

  always_ff @(posedge gclk) begin
    if (rst || pass_start) begin
      stream_valid <= 1'b0;
      stream_first <= 1'b0;
    end else if (stream_take) begin
      stream_valid <= candidate_valid & candidate_full;
      stream_first <= 1'b1;
    end else if (stream_issue) begin
      stream_first <= 1'b0;
    end
  end

  always_ff @(posedge gclk) begin
    if (stream_take) begin
      stream_ptr <= list_position;
      stream_stop <= (candidate_end < candidate_count) ? candidate_end : candidate_count;
      stream_track <= 6'(LANE) + 6'(LANES) * {1'b0, candidate_index};
      stream_hyp <= candidate_hyp;
    end else if (stream_issue) begin
      stream_ptr <= stream_ptr + 10'd1;
    end
  end

  // Queue tracks with empty lists
  assign empty_lowest = empty_pending & (~empty_pending + 1'b1);

  always_comb begin
    empty_index = 5'd0;
    for (int i = 0; i < TRACKS; i++) begin
      if (empty_lowest[i]) begin
        empty_index = empty_index | 5'(i);
      end
    end
  end

  assign candidate_bit = TRACKS'(1) << candidate_index;
  assign stream_retire = pipe_valid[STAGES] & pipe_last[STAGES];
  assign empty_retire = ~stream_retire & (next_slot == 2'(LANE)) & (empty_pending != '0);

  always_ff @(posedge gclk) begin
    if (rst || pass_start) begin
      empty_pending <= '0;
    end else begin
      empty_pending <= (empty_pending & ~(empty_retire ? empty_lowest : '0))
                     | ((candidate_consume && !candidate_full) ? candidate_bit : '0);
    end
  end

  // Contribution sideband
  always_ff @(posedge gclk) begin
    if (rst) begin
      for (int k = 1; k <= STAGES; k++) begin
        pipe_valid[k] <= 1'b0;
      end
    end else begin
      pipe_valid[1] <= stream_issue;
      for (int k = 2; k <= STAGES; k++) begin
        pipe_valid[k] <= pipe_valid[k-1];
      end
    end
  end

  always_ff @(posedge gclk) begin
    pipe_first[1] <= stream_first;
    pipe_last[1] <= stream_last;
    pipe_track[1] <= stream_track;
    pipe_hyp[1] <= stream_hyp;
    pipe_hyp[2] <= pipe_hyp[1];
    for (int k = 2; k <= STAGES; k++) begin
      pipe_first[k] <= pipe_first[k-1];
      pipe_last[k] <= pipe_last[k-1];
      pipe_track[k] <= pipe_track[k-1];
    end
  end

  // Contribution list
  assign list_read = stream_issue | flip_issue;
  assign list_read_addr = stream_issue ? stream_ptr[8:0] : flip_read_addr;

  pid_sram_512x64 u_list (
    .clk(clk),
    .scan_en(scan_en),
    .read_en(list_read),
    .write_en(list_wr_en),
    .addr(list_wr_en ? list_wr_addr : list_read_addr),
    .write_data(list_wr_data),
    .read_data(list_read_data)
  );

  always_ff @(posedge gclk) begin
    list_data <= list_read_data;
  end

  for (genvar h = 0; h < 5; h++) begin : g_yield
    assign list_yield[h] = list_data[9 + 11 * h +: 11];
  end

  // Yield differences of the four alternatives
  for (genvar j = 0; j < 4; j++) begin : g_diff
    assign alt_code[j] = (3'(j) < pipe_hyp[2]) ? 3'(j) : 3'(j + 1);
    assign yield_diff[j] = $signed({1'b0, list_yield[alt_code[j]]}) - $signed({1'b0, list_yield[pipe_hyp[2]]});
  end

  always_ff @(posedge gclk) begin
    for (int j = 0; j < 4; j++) begin
      yield_diff_stage3[j] <= yield_diff[j];
      yield_diff_stage4[j] <= yield_diff_stage3[j];
    end
  end

  // Accumulator copy and its update path
  pid_accum_update u_update (
    .clk(gclk),
    .rst(rst),
    .op_valid(acc_op_valid),
    .op_write(acc_op_write),
    .op_addr(acc_op_addr),
    .op_data(acc_op_data),
    .idle(acc_idle),
    .busy(update_busy),
    .eval_read(pipe_valid[2]),
    .eval_addr(list_data[8:0]),
    .read_data(acc_data),
    .sram_read_en(acc_read_en),
    .sram_read_addr(acc_read_addr),
    .sram_read_data(acc_read_data),
    .sram_write_en(acc_write_en),
    .sram_write_addr(acc_write_addr),
    .sram_write_data(acc_write_data)
  );

  pid_sram_512x32_2p u_accum (
    .clk(clk),
    .scan_en(scan_en),
    .read_en(acc_read_en),
    .read_addr(acc_read_addr),
    .read_data(acc_read_data),
    .write_en(acc_write_en),
    .write_addr(acc_write_addr),
    .write_data(acc_write_data)
  );

  // Form the alternatives and clamp every log input to [1, 2^32 - 1]
  for (genvar j = 0; j < 4; j++) begin : g_alt
    assign alt_sum[j] = {1'b0, acc_data} + {{8{yield_diff_stage4[j][11]}}, yield_diff_stage4[j], 13'd0};

    always_ff @(posedge gclk) begin
      if (alt_sum[j][32]) begin
        log_alt_input[j] <= yield_diff_stage4[j][11] ? 32'd1 : 32'hFFFF_FFFF;
      end else if (alt_sum[j][31:0] == 32'd0) begin
        log_alt_input[j] <= 32'd1;
      end else begin
        log_alt_input[j] <= alt_sum[j][31:0];
      end
    end
  end

  always_ff @(posedge gclk) begin
    log_mu_input <= (acc_data == 32'd0) ? 32'd1 : acc_data;
  end

  // Logarithms
  pid_log u_log_mu (
    .clk(gclk),
    .rst(rst),
    .in_valid(pipe_valid[5]),
    .x(log_mu_input),
    .out_valid(),
    .ln(ln_mu)
  );

  for (genvar j = 0; j < 4; j++) begin : g_log
    pid_log u_log (
      .clk(gclk),
      .rst(rst),
      .in_valid(pipe_valid[5]),
      .x(log_alt_input[j]),
      .out_valid(),
      .ln(ln_alt[j])
    );
  end

  // Differences and saturating sums
  for (genvar j = 0; j < 4; j++) begin : g_sum
    always_ff @(posedge gclk) begin
      delta[j] <= $signed(ln_alt[j]) - $signed(ln_mu);
    end

    assign sum_next[j] = 25'(delta_sum[j]) + 25'(delta[j]);

    always_ff @(posedge gclk) begin
      if (pipe_valid[STAGES]) begin
        if (pipe_first[STAGES]) begin
          delta_sum[j] <= 24'(delta[j]);
        end else if (sum_next[j] > 25'sd8388607) begin
          delta_sum[j] <= 24'sd8388607;
        end else if (sum_next[j] < -25'sd8388608) begin
          delta_sum[j] <= -24'sd8388608;
        end else begin
          delta_sum[j] <= sum_next[j][23:0];
        end
      end
    end
  end

  // Retire in the lane's own slot
  always_ff @(posedge gclk) begin
    if (rst) begin
      ret_valid <= 1'b0;
      ret_from_stream <= 1'b0;
      ret_track <= 6'd0;
    end else if (stream_retire) begin
      ret_valid <= 1'b1;
      ret_from_stream <= 1'b1;
      ret_track <= pipe_track[STAGES];
    end else if (empty_retire) begin
      ret_valid <= 1'b1;
      ret_from_stream <= 1'b0;
      ret_track <= 6'(LANE) + 6'(LANES) * {1'b0, empty_index};
    end else begin
      ret_valid <= 1'b0;
      ret_from_stream <= 1'b0;
      ret_track <= 6'd0;
    end
  end

  assign ret_sum = ret_from_stream ? {delta_sum[3], delta_sum[2], delta_sum[1], delta_sum[0]} : 96'd0;

  // End of the pass
  always_comb begin
    drained = ~candidate_valid & (walk_pending == '0) & ~stream_valid & (empty_pending == '0);
    for (int k = 1; k <= STAGES; k++) begin
      drained = drained & ~pipe_valid[k];
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      pass_active <= 1'b0;
      eval_done <= 1'b0;
    end else if (pass_start) begin
      pass_active <= 1'b1;
      eval_done <= 1'b0;
    end else if (pass_active && drained) begin
      pass_active <= 1'b0;
      eval_done <= 1'b1;
    end
  end

  // Flip update reads, the first one in the cycle of flip_start
  assign flip_owned = (flip_onehot != '0);
  assign flip_full = flip_select_accepted & ({1'b0, flip_begin} < flip_select_stop);
  assign flip_issue = (flip_start & flip_owned) | flip_active;
  assign flip_read_addr = flip_start ? flip_begin : flip_ptr[8:0];
  assign flip_last = flip_start ? ({1'b0, flip_begin} + 10'd1 == flip_select_stop) : (flip_ptr + 10'd1 == flip_stop);

  always_ff @(posedge gclk) begin
    if (rst) begin
      flip_active <= 1'b0;
    end else if (flip_start) begin
      flip_active <= flip_owned & flip_full & ~flip_last;
    end else if (flip_active && flip_last) begin
      flip_active <= 1'b0;
    end
  end

  always_ff @(posedge gclk) begin
    if (flip_start) begin
      flip_ptr <= {1'b0, flip_begin} + 10'd1;
      flip_stop <= flip_select_stop;
      flip_old_code <= flip_old;
      flip_new_code <= flip_new;
    end else if (flip_active) begin
      flip_ptr <= flip_ptr + 10'd1;
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      flip_pipe_valid[1] <= 1'b0;
      flip_pipe_valid[2] <= 1'b0;
    end else begin
      flip_pipe_valid[1] <= (flip_start & flip_owned & flip_full) | flip_active;
      flip_pipe_valid[2] <= flip_pipe_valid[1];
    end
  end

  always_ff @(posedge gclk) begin
    flip_pipe_last[1] <= flip_last;
    flip_pipe_last[2] <= flip_pipe_last[1];
  end

  // Send (hit, (y_new - y_old) << 13) to every lane
  assign flip_diff = $signed({1'b0, list_yield[flip_new_code]}) - $signed({1'b0, list_yield[flip_old_code]});

  always_ff @(posedge gclk) begin
    if (rst || !flip_pipe_valid[2]) begin
      upd_valid <= 1'b0;
      upd_last <= 1'b0;
      upd_addr <= 9'd0;
      upd_delta <= 32'd0;
    end else begin
      upd_valid <= 1'b1;
      upd_last <= flip_pipe_last[2];
      upd_addr <= list_data[8:0];
      upd_delta <= {{7{flip_diff[11]}}, flip_diff, 13'd0};
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      upd_done <= 1'b0;
    end else begin
      upd_done <= (upd_valid & upd_last)
                | (flip_start & flip_owned & ~flip_full);
    end
  end

  // Checks
  // Arm the checks at the first reset, because control registers start random.
  logic checks_armed = 1'b0;

  always @(posedge clk) begin
    if (rst) begin
      checks_armed <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (checks_armed && !rst && stream_retire) begin
      assert (next_slot == 2'(LANE));
    end
  end

endmodule
