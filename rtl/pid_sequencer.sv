// Pass sequencer

module pid_sequencer #(
  parameter int LANES = 2
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,

  input  logic              lite_in_reset,
  input  logic              clear_toggle,
  input  logic              config_enable,
  input  logic [23:0]       config_threshold,
  input  logic [7:0]        config_pass_limit,

  input  logic              event_start,
  input  logic              load_done,
  input  logic [6:0]        event_tracks,
  input  logic [5:0]        event_errors,
  output logic              event_allowed,

  input  logic              acc_op_valid,
  input  logic [LANES-1:0]  acc_idle,
  input  logic [LANES-1:0]  eval_done,
  input  logic              drained,
  input  logic              best_valid,
  input  logic [5:0]        best_track,
  input  logic [2:0]        best_code,
  input  logic [23:0]       best_gain,

  output logic              pass_start,
  output logic              flip_start,
  output logic [5:0]        flip_track,
  output logic [8:0]        flip_begin,
  output logic [2:0]        flip_old,
  output logic [2:0]        flip_new,
  input  logic              upd_done,

  output logic              table_read,
  output logic [5:0]        table_addr,
  input  logic [63:0]       table_data,

  output logic [191:0]      track_hyp,
  output logic              results_start,
  input  logic [5:0]        result_track,
  output logic [2:0]        result_hyp,
  output logic [23:0]       result_gain,
  input  logic              results_done,

  output logic              status_busy,
  output logic [7:0]        status_passes,
  output logic [5:0]        status_errors,
  output logic [31:0]       event_count,
  output logic [31:0]       flip_count,
  output logic [15:0]       pass_cycles
);

  import pid_pkg::*;

  typedef enum logic [3:0] {
    PHASE_IDLE,
    PHASE_LOAD,
    PHASE_SETTLE,
    PHASE_EVALUATE,
    PHASE_DECIDE,
    PHASE_RECORD,
    PHASE_FETCH,
    PHASE_UPDATE,
    PHASE_RESULTS
  } phase_t;

  phase_t phase;

  logic [23:0] threshold;
  logic [7:0]  pass_limit;
  logic [7:0]  pass_count;
  logic [2:0]  quiet_cycles;
  logic [1:0]  blank_cycles;
  logic [15:0] pass_timer;
  logic [15:0] longest_pass;
  logic [23:0] flip_gain;
  logic [23:0] old_gain;
  logic        last_pass;
  logic        stop;
  logic        record;
  logic [23:0] new_gain;
  logic        start_pass;

  // Copy the configuration with the event's first beat
  always_ff @(posedge clk) begin
    if (rst) begin
      threshold <= 24'd0;
      pass_limit <= PASS_LIMIT_RESET;
    end else if (event_start) begin
      threshold <= config_threshold;
      pass_limit <= config_pass_limit;
    end
  end

  assign event_allowed = phase == PHASE_IDLE && config_enable;

  // Start a pass only after four quiet cycles of every update path, because evaluation reads have no bypass
  always_ff @(posedge clk) begin
    if (rst || acc_op_valid || !(&acc_idle)) begin
      quiet_cycles <= 3'd0;
    end else if (quiet_cycles != 3'd4) begin
      quiet_cycles <= quiet_cycles + 3'd1;
    end
  end

  assign stop = !best_valid || $signed(best_gain) < $signed(threshold);
  assign start_pass = phase == PHASE_SETTLE && quiet_cycles == 3'd4;
  assign record = phase == PHASE_RECORD;
  assign table_read = record && !last_pass;
  assign table_addr = flip_track;

  // Step through the phases of an event
  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= PHASE_IDLE;
      pass_count <= 8'd0;
      blank_cycles <= 2'd0;
      last_pass <= 1'b0;
      results_start <= 1'b0;
      flip_start <= 1'b0;
      pass_start <= 1'b0;
    end else begin
      results_start <= 1'b0;
      flip_start <= 1'b0;
      pass_start <= start_pass;
      if (blank_cycles != 2'd0) begin
        blank_cycles <= blank_cycles - 2'd1;
      end
      case (phase)
        PHASE_IDLE: begin
          if (event_start) begin
            phase <= PHASE_LOAD;
            pass_count <= 8'd0;
          end
        end
        PHASE_LOAD: begin
          if (load_done) begin
            if (event_tracks == 7'd0 || pass_limit == 8'd0) begin
              phase <= PHASE_RESULTS;
              results_start <= 1'b1;
            end else begin
              phase <= PHASE_SETTLE;
            end
          end
        end
        PHASE_SETTLE: begin
          if (start_pass) begin
            phase <= PHASE_EVALUATE;
            pass_count <= pass_count + 8'd1;
            blank_cycles <= 2'd3;
          end
        end
        PHASE_EVALUATE: begin
          if (blank_cycles == 2'd0 && (&eval_done) && drained) begin
            phase <= PHASE_DECIDE;
          end
        end
        PHASE_DECIDE: begin
          last_pass <= pass_count == pass_limit;
          if (stop) begin
            phase <= PHASE_RESULTS;
            results_start <= 1'b1;
          end else begin
            phase <= PHASE_RECORD;
          end
        end
        PHASE_RECORD: begin
          if (last_pass) begin
            phase <= PHASE_RESULTS;
            results_start <= 1'b1;
          end else begin
            phase <= PHASE_FETCH;
          end
        end
        PHASE_FETCH: begin
          phase <= PHASE_UPDATE;
          flip_start <= 1'b1;
        end
        PHASE_UPDATE: begin
          if (upd_done) begin
            phase <= PHASE_SETTLE;
          end
        end
        PHASE_RESULTS: begin
          if (results_done) begin
            phase <= PHASE_IDLE;
          end
        end
        default: begin
          phase <= PHASE_IDLE;
        end
      endcase
    end
  end

  // Read the per-track registers for the flip or for a result word
  logic [5:0] read_track;

  assign read_track = (phase == PHASE_RESULTS) ? result_track : best_track;

  logic [23:0] track_gain [64];

  assign result_hyp = track_hyp[read_track * 3 +: 3];
  assign result_gain = track_gain[read_track];

  // Hold the chosen flip
  always_ff @(posedge clk) begin
    if (phase == PHASE_DECIDE) begin
      flip_track <= best_track;
      flip_new <= best_code;
      flip_gain <= best_gain;
      flip_old <= result_hyp;
      old_gain <= result_gain;
    end
    if (phase == PHASE_FETCH) begin
      flip_begin <= table_data[8:0];
    end
  end

  // Add the gain with saturation
  always_comb begin
    logic signed [24:0] sum;
    sum = 25'(signed'(old_gain)) + 25'(signed'(flip_gain));
    new_gain = sum[23:0];
    if (sum[24] != sum[23]) begin
      new_gain = sum[24] ? 24'h800000 : 24'h7FFFFF;
    end
  end

  // Initialise the per-track registers in the cycle after the event's header
  // The header's accept comes from s_axis_tvalid, which arrives 3.5 ns into the
  // cycle, and it opened all 64 track clock gates, whose clocks run ahead of the
  // registers they gate. The registered copy leaves the port one register. The
  // header is accepted only in PHASE_IDLE and is followed by PHASE_LOAD, so the
  // copy is high in the first cycle of PHASE_LOAD, where nothing reads or writes
  // a track's hypothesis or gain. Loading takes more cycles than that, so every
  // later phase sees the initial values in place.
  logic init_tracks;

  always_ff @(posedge clk) begin
    if (rst) begin
      init_tracks <= 1'b0;
    end else begin
      init_tracks <= event_start;
    end
  end

  logic init_checks_armed = 1'b0;

  always @(posedge clk) begin
    if (rst) begin
      init_checks_armed <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (init_checks_armed && !rst && init_tracks) begin
      assert (phase == PHASE_LOAD && !record && !load_done);
    end
  end

  // Keep the per-track hypothesis and gain behind one clock gate per track
  for (genvar t = 0; t < 64; t++) begin : g_track
    logic initialise;
    logic write;
    logic track_clock;
    logic [2:0] hyp;
    logic [23:0] gain;

    assign initialise = rst || init_tracks;
    assign write = record && flip_track == 6'(t);

    pid_clock_gate u_gate (
      .clk(clk),
      .enable(initialise || write),
      .test_enable(scan_en),
      .gclk(track_clock)
    );

    always_ff @(posedge track_clock) begin
      if (initialise) begin
        hyp <= HYP_PION;
        gain <= 24'd0;
      end else begin
        hyp <= flip_new;
        gain <= new_gain;
      end
    end

    assign track_hyp[t * 3 +: 3] = hyp;
    assign track_gain[t] = gain;
  end

  // Time each pass from its start to the next start, or to the decision that ends the event
  logic pass_ends;

  assign pass_ends = (pass_start && pass_count != 8'd1) || phase == PHASE_DECIDE;

  always_ff @(posedge clk) begin
    if (rst) begin
      pass_timer <= 16'd0;
      longest_pass <= 16'd0;
    end else begin
      if (pass_start) begin
        pass_timer <= 16'd1;
      end else if (pass_timer != 16'hFFFF) begin
        pass_timer <= pass_timer + 16'd1;
      end
      if (event_start) begin
        longest_pass <= 16'd0;
      end else if (pass_ends && pass_timer > longest_pass) begin
        longest_pass <= pass_timer;
      end
    end
  end

  // Turn each clear toggle into one pulse
  logic       toggle_copy;
  logic [1:0] toggle_wait;
  logic       clear;

  // Keep copying the toggle during reset, so that a reset of either domain never makes a command
  always_ff @(posedge clk) begin
    toggle_copy <= clear_toggle;
  end

  always_ff @(posedge clk) begin
    if (rst || lite_in_reset) begin
      toggle_wait <= 2'd0;
    end else if (toggle_wait != 2'd2) begin
      toggle_wait <= toggle_wait + 2'd1;
    end
  end

  assign clear = toggle_wait == 2'd2 && clear_toggle != toggle_copy;

  // Status and counters, clear before increment
  logic event_done;

  assign event_done = phase == PHASE_RESULTS && results_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      status_errors <= 6'd0;
      event_count <= 32'd0;
      flip_count <= 32'd0;
      status_passes <= 8'd0;
      pass_cycles <= 16'd0;
    end else begin
      status_errors <= (clear ? 6'd0 : status_errors) | (load_done ? event_errors : 6'd0);
      event_count <= (clear ? 32'd0 : event_count) + 32'(event_done);
      flip_count <= (clear ? 32'd0 : flip_count) + 32'(record);
      if (event_done) begin
        status_passes <= pass_count;
        pass_cycles <= longest_pass;
      end
    end
  end

  assign status_busy = phase != PHASE_IDLE;

endmodule
