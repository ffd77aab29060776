// ----------------------------------------------------------------------------
// sparse_conv_tb.sv  Self-checking top-level testbench
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

module sparse_conv_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================
  localparam int SITES       = 16384;
  localparam int STIM_DEPTH  = 1 << 14;
  localparam int CHECK_DEPTH = 1 << 16;

  localparam logic [7:0] OP_WORD     = 8'h00;
  localparam logic [7:0] OP_WAIT     = 8'h01;
  localparam logic [7:0] OP_FRAMES   = 8'h02;
  localparam logic [7:0] OP_READY    = 8'h03;
  localparam logic [7:0] OP_MEASURE  = 8'h04;
  localparam logic [7:0] OP_RESET    = 8'h05;
  localparam logic [7:0] OP_IDLE     = 8'h06;
  localparam logic [7:0] OP_LIMIT    = 8'h07;
  localparam logic [7:0] OP_MARK     = 8'h08;
  localparam logic [7:0] OP_UNTIL    = 8'h09;
  localparam logic [7:0] OP_TAP      = 8'h0A;
  localparam logic [7:0] OP_WATCHDOG = 8'h0B;
  localparam logic [7:0] OP_SEEN     = 8'h0C;
  localparam logic [7:0] OP_STRETCH  = 8'h0D;
  localparam logic [7:0] OP_BEHIND   = 8'h0E;
  localparam logic [7:0] OP_END      = 8'h0F;
  localparam logic [7:0] OP_EDGE     = 8'h10;
  localparam logic [7:0] OP_PROBE    = 8'h11;
  localparam logic [7:0] OP_RATE     = 8'h12;

  localparam logic [3:0] REC_PATCH   = 4'd1;
  localparam logic [3:0] REC_HISTORY = 4'd2;
  localparam logic [3:0] REC_TAINT   = 4'd3;
  localparam logic [3:0] REC_DENSE   = 4'd4;
  localparam logic [3:0] REC_FRAME   = 4'd5;
  localparam logic [3:0] REC_END     = 4'd6;
  localparam logic [3:0] REC_ZERO    = 4'd7;
  localparam logic [3:0] REC_ORDER   = 4'd8;

  localparam int ORDER_GROUPS = 64;
  localparam int ORDER_DEPTH  = 16;

  localparam logic [31:0] IDCODE     = 32'h15CE0001;
  localparam logic [3:0]  IR_IDCODE  = 4'b0001;
  localparam logic [3:0]  IR_SCAN    = 4'b0010;
  localparam logic [3:0]  IR_MBIST   = 4'b0011;
  localparam logic [3:0]  IR_BYPASS  = 4'b1111;

  localparam int MBIST_FIRST_READ = 10800;
  localparam int MBIST_LIMIT      = 15000;

  // TAP states, for the bench's own copy of the IEEE 1149.1 state machine
  localparam int TAP_RESET      = 0;
  localparam int TAP_IDLE       = 1;
  localparam int TAP_SELECT_DR  = 2;
  localparam int TAP_CAPTURE_DR = 3;
  localparam int TAP_SHIFT_DR   = 4;
  localparam int TAP_EXIT1_DR   = 5;
  localparam int TAP_PAUSE_DR   = 6;
  localparam int TAP_EXIT2_DR   = 7;
  localparam int TAP_UPDATE_DR  = 8;
  localparam int TAP_SELECT_IR  = 9;
  localparam int TAP_CAPTURE_IR = 10;
  localparam int TAP_SHIFT_IR   = 11;
  localparam int TAP_EXIT1_IR   = 12;
  localparam int TAP_PAUSE_IR   = 13;
  localparam int TAP_EXIT2_IR   = 14;
  localparam int TAP_UPDATE_IR  = 15;

  // tms from Test-Logic-Reset through all 32 transitions of the state machine
  localparam string TAP_WALK    = "001000100101101100010010110101111110110111010111101011";

  // Feature port rate with feature_ready high
  localparam int WORD_SPACING   = 2;
  localparam int FRAME_SPAN     = WORD_SPACING * (SITES - 1);
  localparam int PROBES         = 16;

  // Readout beside a blocked bank. A request is answered within 80 cycles at
  // the partition. The next request needs only the credit of the response
  // three ahead, which is back before the word ahead leaves the port, and
  // both words take the same response path. With feature_ready high two
  // feature words therefore lie at most 80 cycles apart, plus the top's
  // request and credit registers and the buffer port's turns, allowed 16.
  // Only a request that has waited 64 cycles takes a slot of its own, and at
  // most 4 wait at once, so at most one own slot falls in every 16 cycles.
  // Each delays the issue by 2 cycles, so an event takes at most
  // 8 x 16 / 14 = 9.14 cycles. The bank must show at least one half row.
  localparam int  READOUT_GAP_LIMIT   = 80 + 16;
  localparam real BLOCKED_EVENT_LIMIT = 8.0 * 16.0 / 14.0;
  localparam int  BLOCKED_WORDS_MIN   = 32;

  // A FRAME behind a frame in progress. Its frame must start this many cycles
  // later, counted from the end of the frame ahead, than that frame did from
  // its own request. Otherwise the partitions had written back the words
  // between the two FRAMEs before the second was let through, and an early
  // start would go unseen. It is judged once the frame's words are checked,
  // because an early start also starts soon.
  localparam int  BEHIND_MARGIN       = 16;

  // rrst_n near a clk edge. The bench moves a reset to a later clk edge when
  // it would fall this close to an rclk edge, so that the port checks and the
  // edge count of event_ready stay exact.
  localparam real RCLK_PERIOD         = 12.5;
  localparam real RCLK_CLEARANCE      = 1.0;

  // ==========================================================================
  // Clocks
  // ==========================================================================
  // Clocks, and the flags that gate checks, are set before time 0, because a
  // gate-level run fills every other variable with random values.
  real  clk_period = 10.0;
  logic clk        = 1'b0;
  logic rclk       = 1'b0;
  logic tck        = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 10.0;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    #3.1;
    forever #(RCLK_PERIOD / 2.0) rclk = ~rclk;
  end

  // tck runs through the power-up reset, then only in the runs that use the TAP.
  bit   tck_enable = 1'b1;

  initial begin
    #11.3;
    forever begin
      #25.0;
      if (tck_enable || tck)
        tck = ~tck;
    end
  end

  // ==========================================================================
  // Device under test
  // ==========================================================================
  // Resets fall just after time 0, so that every reset has an edge to act on.
  logic         rst_n  = 1'b1;
  logic         rrst_n = 1'b1;
  logic         trst_n = 1'b1;
  logic         event_valid;
  wire          event_ready;
  logic [31:0]  event_data;
  wire          feature_valid;
  logic         feature_ready;
  wire  [63:0]  feature_data;
  wire          feature_last;
  logic [127:0] frame_in;
  wire  [127:0] frame_out;
  logic         tms;
  logic         tdi;
  wire          tdo;
  wire          tdo_en;
  logic         scan_en;
  logic [19:0]  scan_in;
  wire  [19:0]  scan_out;

  sparse_conv dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .rclk          (rclk),
    .rrst_n        (rrst_n),
    .event_valid   (event_valid),
    .event_ready   (event_ready),
    .event_data    (event_data),
    .feature_valid (feature_valid),
    .feature_ready (feature_ready),
    .feature_data  (feature_data),
    .feature_last  (feature_last),
    .frame_in      (frame_in),
    .frame_out     (frame_out),
    .tck           (tck),
    .trst_n        (trst_n),
    .tms           (tms),
    .tdi           (tdi),
    .tdo           (tdo),
    .tdo_en        (tdo_en),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================
  string        test_name;
  logic [47:0]  stim_mem  [STIM_DEPTH];
  logic [95:0]  check_mem [CHECK_DEPTH];
  logic [63:0]  dense_mem [SITES];

  logic [63:0]  image     [SITES];
  bit           taint     [SITES];
  int           alt_first [SITES];
  int           alt_count [SITES];
  bit           order_watch    [SITES];
  int           order_group    [SITES];
  int           order_position [SITES];
  bit           order_seen     [ORDER_GROUPS][ORDER_DEPTH];
  bit           order_taken    [ORDER_GROUPS][ORDER_DEPTH];

  longint       clk_count = 0;
  longint       watchdog_limit;
  bit           checks_on = 1'b0;
  bit           port_checks_on = 1'b0;
  realtime      rclk_rise_time = 0;
  int           accepted;
  longint       last_accept_clk;
  longint       idle_limit;
  bit           idle_exempt;
  longint       mark_clk;
  int           ready_mode;
  int           ready_stretch;

  int           check_pointer;
  bit           frame_loaded;
  bit           frame_abandonable;
  int           frame_cause;
  int           frame_index;
  int           word_index;
  int           frames_done;
  bit           frames_finished;
  int           frames_abandoned;
  longint       last_feature_clk;
  bit           hold_pending;
  logic [63:0]  hold_data;
  logic         hold_last;
  int           words_checked;
  int           words_tainted;
  int           words_history;

  bit           measure_armed;
  int           measure_delay;
  bit           window_open;
  longint       window_start_clk;
  realtime      window_start_time;
  int           window_words;
  int           part_count [4];
  longint       part_first [4];
  longint       part_last  [4];

  bit           stretch_watch;
  bit           stretch_open;
  bit           stretch_counting;
  int           stretch_partition;
  int           stretch_bank;
  longint       stretch_origin;
  longint       stretch_worst;
  int           stretch_words;
  int           stretch_bank_words;
  int           stretch_events;
  int           stretch_unpaced;
  longint       stretch_first;
  longint       stretch_last;

  longint       accept_clk [STIM_DEPTH];
  longint       frame_end_clk;
  longint       start_latency;
  bit           behind_armed;
  bit           behind_started;
  int           behind_frame;
  longint       behind_wait;
  longint       behind_latency;
  longint       behind_reference;

  logic [127:0] frame_in_last;
  logic [127:0] frame_in_before;

  bit           reset_request = 1'b0;
  int           reset_kind;
  int           reset_cycles;
  real          edge_offset;
  bit           tap_request   = 1'b0;
  bit           tap_busy;
  bit           tap_watch     = 1'b0;
  longint       mbist_worst;
  int           tap_state     = TAP_RESET;

  int           probe_count;
  int           probe_frame   [PROBES];
  int           probe_site    [PROBES];
  int           probe_channel [PROBES];
  logic [7:0]   probe_value   [PROBES];
  bit           probe_seen    [PROBES];

  bit           rate_armed;
  int           rate_frame;
  longint       rate_first;
  longint       rate_previous;
  longint       rate_shortest;
  longint       rate_longest;
  int           rate_uneven;

  // ==========================================================================
  // Helpers
  // ==========================================================================
  // The caller is held here, because $finish lets the time step run to its end.
  task automatic fail(input string message);
    $display("[%0t] ERROR %s: %s", $time, test_name, message);
    $display("BENCH FAIL");
    $finish;
    forever #1000;
  endtask

  function automatic logic [63:0] unrotate(input logic [63:0] stored);
    return {stored[15:0], stored[63:16]};
  endfunction

  function automatic string site_name(input int site);
    return $sformatf("site %0d (x %0d, y %0d)", site, site % 128, site / 128);
  endfunction

  // ==========================================================================
  // Expected frames
  // ==========================================================================
  task automatic load_frame();
    logic [95:0] record;
    logic [3:0]  kind;
    int          site;
    logic [63:0] value;
    string       name;
    for (int index = 0; index < SITES; index++) begin
      alt_count[index]   = 0;
      order_watch[index] = 1'b0;
    end
    for (int group = 0; group < ORDER_GROUPS; group++) begin
      for (int position = 0; position < ORDER_DEPTH; position++) begin
        order_seen[group][position]  = 1'b0;
        order_taken[group][position] = 1'b0;
      end
    end
    forever begin
      if (check_pointer >= CHECK_DEPTH)
        fail("expected records run past the end of the file");
      record = check_mem[check_pointer];
      kind   = record[3:0];
      site   = int'(record[17:4]);
      value  = unrotate(record[95:32]);
      case (kind)
        REC_PATCH: begin
          image[site] = value;
          taint[site] = 1'b0;
        end
        REC_HISTORY: begin
          if (alt_count[site] == 0)
            alt_first[site] = check_pointer;
          alt_count[site] = alt_count[site] + 1;
        end
        REC_TAINT: begin
          taint[site] = 1'b1;
        end
        REC_DENSE: begin
          name = $sformatf("tests/cases/%s_image%0d.hex", test_name, int'(value[15:0]));
          for (int index = 0; index < SITES; index++)
            dense_mem[index] = '1;
          $readmemh(name, dense_mem);
          for (int index = 0; index < SITES; index++) begin
            if (dense_mem[index] === '1)
              fail($sformatf("image file %s is short", name));
            image[index] = unrotate(dense_mem[index]);
            taint[index] = 1'b0;
          end
        end
        REC_ORDER: begin
          order_watch[site]    = 1'b1;
          order_group[site]    = int'(record[31:18]);
          order_position[site] = int'(value[15:0]);
        end
        REC_ZERO: begin
          for (int index = 0; index < SITES; index++) begin
            image[index] = '0;
            taint[index] = 1'b0;
          end
        end
        REC_FRAME: begin
          frame_loaded      = 1'b1;
          frame_abandonable = record[4];
          frame_cause       = int'(record[31:18]);
          frame_index       = int'(value[15:0]);
          word_index        = 0;
          check_pointer     = check_pointer + 1;
          return;
        end
        REC_END: begin
          frame_loaded    = 1'b0;
          frames_finished = 1'b1;
          return;
        end
        default: fail($sformatf("bad expected record %h at %0d", record, check_pointer));
      endcase
      check_pointer = check_pointer + 1;
    end
  endtask

  // Words of one group are taken oldest first, so those that the frame shows
  // applied must come before those it shows lost.
  task automatic check_order();
    int groups;
    int taken;
    int fewest;
    int most;
    int lost_at;
    groups = 0;
    fewest = ORDER_DEPTH;
    most   = 0;
    for (int group = 0; group < ORDER_GROUPS; group++) begin
      if (!order_seen[group][0])
        continue;
      groups  = groups + 1;
      taken   = 0;
      lost_at = -1;
      for (int position = 0; position < ORDER_DEPTH && order_seen[group][position]; position++) begin
        if (!order_taken[group][position] && lost_at < 0)
          lost_at = position;
        if (order_taken[group][position]) begin
          taken = taken + 1;
          if (lost_at >= 0)
            fail($sformatf("frame %0d, group %0d: word %0d of the tail was taken, word %0d ahead of it lost",
                           frame_index, group, position, lost_at));
        end
      end
      fewest = taken < fewest ? taken : fewest;
      most   = taken > most ? taken : most;
    end
    if (groups > 0)
      $display("[%0t] frame %0d: %0d groups taken oldest first, %0d to %0d words of each tail taken", $time,
               frame_index, groups, fewest, most);
  endtask

  task automatic finish_frame(input bit abandoned);
    frame_end_clk = clk_count;
    if (behind_started && frame_index == behind_frame) begin
      if (behind_latency <= behind_reference + BEHIND_MARGIN)
        fail($sformatf("frame %0d started %0d cycles after the frame ahead ended, which took %0d from its request, so the words between the FRAMEs were already written back",
                       frame_index, behind_latency, behind_reference));
      $display("[%0t] frame %0d: FRAME taken %0d cycles before the frame ahead ended, frame started %0d cycles after that end (the frame ahead %0d from its request)",
               $time, frame_index, behind_wait, behind_latency, behind_reference);
      behind_armed   = 1'b0;
      behind_started = 1'b0;
    end
    if (stretch_watch) begin
      $display("[%0t] blocked-bank readout: longest gap between feature words %0d cycles (limit %0d)", $time,
               stretch_worst, READOUT_GAP_LIMIT);
      stretch_watch = 1'b0;
    end
    if (rate_armed && frame_index == rate_frame)
      judge_rate(abandoned);
    if (!abandoned)
      check_order();
    if (abandoned) begin
      $display("[%0t] frame %0d abandoned by rst_n after %0d words", $time, frame_index, word_index);
      frames_abandoned = frames_abandoned + 1;
    end else begin
      $display("[%0t] frame %0d checked", $time, frame_index);
    end
    frames_done  = frames_done + 1;
    frame_loaded = 1'b0;
    load_frame();
  endtask

  // A frame is timed from its request, or from the end of the frame ahead
  // when its request came before that end.
  task automatic start_frame();
    longint requested;
    longint origin;
    longint latency;
    requested = accept_clk[frame_cause];
    origin    = requested > frame_end_clk ? requested : frame_end_clk;
    latency   = clk_count - origin;
    if (behind_armed && frame_index == behind_frame) begin
      if (requested >= frame_end_clk)
        fail($sformatf("FRAME of frame %0d taken %0d cycles after the frame ahead ended, so it never waited",
                       frame_index, requested - frame_end_clk));
      behind_started   = 1'b1;
      behind_wait      = frame_end_clk - requested;
      behind_latency   = latency;
      behind_reference = start_latency;
    end
    start_latency = latency;
  endtask

  task automatic check_probes(input int site, input logic [63:0] data);
    logic [7:0] observed;
    for (int index = 0; index < probe_count; index++) begin
      if (probe_frame[index] != frame_index || probe_site[index] != site)
        continue;
      observed = data[8 * probe_channel[index] +: 8];
      if (observed !== probe_value[index])
        fail($sformatf("frame %0d %s: channel %0d reads %0d, expected %0d", frame_index, site_name(site),
                       probe_channel[index], $signed(observed), $signed(probe_value[index])));
      $display("[%0t] frame %0d %s: channel %0d reads %0d", $time, frame_index, site_name(site),
               probe_channel[index], $signed(observed));
      probe_seen[index] = 1'b1;
    end
  endtask

  // ==========================================================================
  // Feature port rate
  // ==========================================================================
  task automatic time_transfer();
    longint gap;
    if (word_index == 0) begin
      rate_first    = clk_count;
      rate_shortest = longint'(FRAME_SPAN);
      rate_longest  = 0;
      rate_uneven   = 0;
    end else begin
      gap = clk_count - rate_previous;
      rate_shortest = gap < rate_shortest ? gap : rate_shortest;
      rate_longest  = gap > rate_longest ? gap : rate_longest;
      if (gap != WORD_SPACING)
        rate_uneven = rate_uneven + 1;
    end
    rate_previous = clk_count;
  endtask

  task automatic judge_rate(input bit abandoned);
    longint span;
    rate_armed = 1'b0;
    if (abandoned)
      fail($sformatf("frame %0d, whose rate is measured, was abandoned", frame_index));
    span = rate_previous - rate_first;
    $display("[%0t] frame %0d: %0d cycles from the first transfer to the last, transfers %0d to %0d cycles apart, %0d of %0d gaps not %0d cycles",
             $time, frame_index, span, rate_shortest, rate_longest, rate_uneven, SITES - 1, WORD_SPACING);
    if (rate_uneven != 0 || span != FRAME_SPAN)
      fail($sformatf("frame %0d took %0d cycles from the first transfer to the last, expected %0d with every transfer %0d cycles after the one before",
                     frame_index, span, FRAME_SPAN, WORD_SPACING));
  endtask

  task automatic check_word(input logic [63:0] data, input logic last);
    int          site;
    bit          match;
    logic [95:0] record;
    string       allowed;
    site  = word_index;
    match = 1'b0;
    check_probes(site, data);
    if (taint[site]) begin
      match         = 1'b1;
      words_tainted = words_tainted + 1;
    end else if (data == image[site]) begin
      match = 1'b1;
    end else begin
      for (int index = 0; index < alt_count[site]; index++) begin
        record = check_mem[alt_first[site] + index];
        if (int'(record[31:18]) < accepted && unrotate(record[95:32]) == data)
          match = 1'b1;
      end
      if (match)
        words_history = words_history + 1;
    end
    if (!match) begin
      allowed = $sformatf("%h", image[site]);
      for (int index = 0; index < alt_count[site]; index++) begin
        record  = check_mem[alt_first[site] + index];
        allowed = {allowed, $sformatf(" %h(word %0d)", unrotate(record[95:32]), int'(record[31:18]))};
      end
      fail($sformatf("frame %0d %s: feature_data %h, model allows %s (%0d words accepted)",
                     frame_index, site_name(site), data, allowed, accepted));
    end
    if (order_watch[site]) begin
      order_seen[order_group[site]][order_position[site]]  = 1'b1;
      order_taken[order_group[site]][order_position[site]] = data == image[site];
    end
    if (last !== (site == SITES - 1))
      fail($sformatf("frame %0d %s: feature_last %b", frame_index, site_name(site), last));
    words_checked = words_checked + 1;
    word_index    = word_index + 1;
    if (word_index == SITES)
      finish_frame(1'b0);
  endtask

  // ==========================================================================
  // Core clock monitor
  // ==========================================================================
  always @(posedge clk) begin
    // frame bus, two stages
    if (clk_count >= 3 && frame_out !== frame_in_before)
      fail($sformatf("frame_out %h, frame_in two cycles earlier %h", frame_out, frame_in_before));
    frame_in_before = frame_in_last;
    frame_in_last   = frame_in;

    if (checks_on) begin
      if (clk_count > watchdog_limit)
        fail($sformatf("watchdog after %0d cycles", clk_count));

      if (idle_limit > 0 && !idle_exempt && clk_count - last_accept_clk > idle_limit)
        fail($sformatf("no word accepted for %0d cycles (%0d so far, %0d frames done), so the idle time keeper may have run",
                       clk_count - last_accept_clk, accepted, frames_done));

      if (!rst_n) begin
        if (feature_valid !== 1'b0)
          fail("feature_valid high while rst_n is asserted");
        hold_pending = 1'b0;
        if (frame_loaded && frame_cause < accepted) begin
          if (!frame_abandonable)
            fail($sformatf("frame %0d was expected to survive rst_n", frame_index));
          finish_frame(1'b1);
        end
      end else begin
        // feature port protocol
        if (hold_pending && (feature_valid !== 1'b1 || feature_data !== hold_data || feature_last !== hold_last))
          fail("feature word changed while feature_ready was low");
        if (feature_valid === 1'b1 && !(frame_loaded && frame_cause < accepted))
          fail("feature_valid without a FRAME request");
        if (measure_armed && feature_valid === 1'b1) begin
          measure_armed     = 1'b0;
          window_open       = 1'b1;
          window_start_clk  = clk_count + measure_delay;
          window_start_time = $realtime + measure_delay * clk_period;
        end
        hold_pending = feature_valid === 1'b1 && !feature_ready;
        hold_data    = feature_data;
        hold_last    = feature_last;
        if (feature_valid === 1'b1 && feature_ready) begin
          if (clk_count - last_feature_clk < 2)
            fail("two feature words in consecutive cycles");
          last_feature_clk = clk_count;
          if (window_open && clk_count >= window_start_clk)
            window_words = window_words + 1;
          if (stretch_watch)
            watch_word();
          if (word_index == 0)
            start_frame();
          if (rate_armed && frame_index == rate_frame)
            time_transfer();
          check_word(feature_data, feature_last);
        end else if (stretch_watch && clk_count - stretch_origin > READOUT_GAP_LIMIT) begin
          fail($sformatf("no feature word for %0d cycles beside the blocked-bank events, frame %0d at word %0d",
                         clk_count - stretch_origin, frame_index, word_index));
        end
      end
    end
    clk_count = clk_count + 1;
  end

  // Inputs change on the falling edge, away from every sampling edge.
  always @(negedge clk) begin
    frame_in = {$urandom, $urandom, $urandom, $urandom};
    if (ready_mode == 0) begin
      feature_ready = 1'b1;
    end else if (ready_stretch > 0) begin
      ready_stretch = ready_stretch - 1;
    end else begin
      feature_ready = ~feature_ready;
      ready_stretch = feature_ready ? 50 + int'($urandom % 350) : 1 + int'($urandom % 120);
    end
  end

  // ==========================================================================
  // Event port during reset
  // ==========================================================================
  always @(posedge rclk) begin
    rclk_rise_time = $realtime;
    if (port_checks_on && (!rst_n || !rrst_n) && event_ready !== 1'b0)
      fail("event_ready high while a reset is asserted");
  end

  // Called at the release of the later reset. event_ready is sampled on the
  // falling edge after each rising edge, so the rising edge that raises it is
  // known exactly.
  task automatic check_ready_rise(input string released);
    realtime release_time;
    release_time = $realtime;
    if (release_time - rclk_rise_time < 0.25)
      fail($sformatf("%s released %.2f ns after an rclk edge, too close to count edges", released,
                     release_time - rclk_rise_time));
    for (int edge_number = 1; edge_number <= 3; edge_number++) begin
      @(posedge rclk);
      if (edge_number == 1 && $realtime - release_time < 0.25)
        fail($sformatf("%s released %.2f ns before an rclk edge, too close to count edges", released,
                       $realtime - release_time));
      @(negedge rclk);
      if (event_ready !== (edge_number == 3))
        fail($sformatf("event_ready %b after rclk edge %0d from the release of %s, expected to rise on edge 3",
                       event_ready, edge_number, released));
    end
  endtask

  // ==========================================================================
  // Event port driver
  // ==========================================================================
  task automatic count_event(input logic [31:0] value);
    int partition;
    if (!window_open || clk_count < window_start_clk || value[31])
      return;
    partition = (value[23:17] >= 64 ? 2 : 0) + (value[30:24] >= 64 ? 1 : 0);
    if (part_count[partition] == 0)
      part_first[partition] = clk_count;
    part_last[partition]  = clk_count;
    part_count[partition] = part_count[partition] + 1;
  endtask

  task automatic send_word(input logic [31:0] value, input int gap);
    bit waited;
    waited = 1'b0;
    if (gap > 0) begin
      @(negedge rclk);
      event_valid = 1'b0;
      event_data  = $urandom;
      repeat (gap - 1) begin
        @(negedge rclk);
        event_data = $urandom;
      end
    end
    @(negedge rclk);
    event_valid = 1'b1;
    event_data  = value;
    forever begin
      @(posedge rclk);
      if (event_ready === 1'b1)
        break;
      waited = 1'b1;
    end
    accept_clk[accepted] = clk_count;
    accepted        = accepted + 1;
    last_accept_clk = clk_count;
    idle_exempt     = 1'b0;
    count_event(value);
    if (stretch_counting && !value[31]) begin
      if (stretch_events == 0)
        stretch_first = clk_count;
      stretch_last   = clk_count;
      stretch_events = stretch_events + 1;
      if (!waited)
        stretch_unpaced = stretch_unpaced + 1;
    end
  endtask

  task automatic release_port();
    if (event_valid) begin
      @(negedge rclk);
      event_valid = 1'b0;
      event_data  = $urandom;
    end
  endtask

  task automatic close_window();
    int     busiest;
    real    cycles_per_event;
    real    worst;
    if (!window_open)
      fail("the measured window never opened: no frame started");
    busiest = 0;
    worst   = 0.0;
    for (int partition = 0; partition < 4; partition++) begin
      if (part_count[partition] < 2)
        fail($sformatf("partition %0d took %0d events in the window", partition, part_count[partition]));
      cycles_per_event = real'(part_last[partition] - part_first[partition]) / real'(part_count[partition] - 1);
      $display("window partition %0d: %0d events, %.3f cycles per event", partition, part_count[partition],
               cycles_per_event);
      if (part_count[partition] > part_count[busiest] ||
          (part_count[partition] == part_count[busiest] && cycles_per_event > worst)) begin
        busiest = partition;
        worst   = cycles_per_event;
      end
    end
    $display("window: %0d feature words delivered beside the events", window_words);
    $display("FIGURE cycles_per_event %.2f", worst);
    $display("FIGURE window_start_ns %.0f", window_start_time);
    $display("FIGURE window_end_ns %.0f", $realtime);
    window_open = 1'b0;
  endtask

  // ==========================================================================
  // Readout beside a blocked bank
  // ==========================================================================
  // The watch holds from the stretch's first event to the frame's last word.
  task automatic open_stretch(input logic [31:0] data);
    if (ready_mode != 0)
      fail("the blocked-bank stretch needs feature_ready high");
    if (!frame_loaded || frame_cause >= accepted || frames_finished)
      fail("the blocked-bank stretch has no frame in progress");
    stretch_watch      = 1'b1;
    stretch_open       = 1'b1;
    stretch_counting   = 1'b0;
    stretch_partition  = int'(data[1:0]);
    stretch_bank       = int'(data[3:2]);
    stretch_origin     = clk_count;
    stretch_worst      = 0;
    stretch_words      = 0;
    stretch_bank_words = 0;
    stretch_events     = 0;
    stretch_unpaced    = 0;
  endtask

  task automatic watch_word();
    int site;
    int column;
    int row;
    site = word_index;
    column = site % 128;
    row    = site / 128;
    if (clk_count - stretch_origin > stretch_worst)
      stretch_worst = clk_count - stretch_origin;
    stretch_origin = clk_count;
    if (!stretch_open || (row >= 64 ? 2 : 0) + (column >= 64 ? 1 : 0) != stretch_partition)
      return;
    stretch_words = stretch_words + 1;
    if ((row % 2) * 2 + column % 2 == stretch_bank)
      stretch_bank_words = stretch_bank_words + 1;
  endtask

  // The gap watch runs on after the stretch's last event, which still waits
  // in the FIFO.
  task automatic close_stretch();
    real cycles_per_event;
    if (!stretch_watch)
      fail("the frame ended inside the blocked-bank stretch");
    if (stretch_events < 2)
      fail($sformatf("the blocked-bank stretch counted %0d events", stretch_events));

    // A word taken at once means the FIFO was not full and the port did not
    // show the partition's rate.
    if (stretch_unpaced != 0)
      fail($sformatf("%0d of the blocked-bank stretch's counted events found event_ready high", stretch_unpaced));
    cycles_per_event = real'(stretch_last - stretch_first) / real'(stretch_events - 1);
    $display("[%0t] blocked-bank stretch in partition %0d: %0d events at %.3f cycles per event, %0d of its feature words, %0d from bank %0d",
             $time, stretch_partition, stretch_events, cycles_per_event, stretch_words, stretch_bank_words,
             stretch_bank);
    if (cycles_per_event > BLOCKED_EVENT_LIMIT)
      fail($sformatf("events beside the blocked-bank readout took %.3f cycles each, limit %.2f", cycles_per_event,
                     BLOCKED_EVENT_LIMIT));
    if (stretch_bank_words < BLOCKED_WORDS_MIN)
      fail($sformatf("only %0d feature words of the blocked bank came out beside its events", stretch_bank_words));
    stretch_open     = 1'b0;
    stretch_counting = 1'b0;
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================
  // Kind 0 is rst_n, 1 rrst_n, and 2 both, with rrst_n released 7 cycles
  // after rst_n. Kind 3 is rrst_n near a clk edge, asserted by edge_reset.
  task automatic assert_reset(input int kind, input int cycles);
    #(clk_period * 0.3);
    if (kind == 0) begin
      rst_n = 1'b0;
      $display("[%0t] rst_n asserted for %0d cycles", $time, cycles);
    end else if (kind == 1) begin
      rrst_n = 1'b0;
      $display("[%0t] rrst_n asserted for %0d cycles", $time, cycles);
    end else begin
      rst_n  = 1'b0;
      rrst_n = 1'b0;
      $display("[%0t] rst_n and rrst_n asserted for %0d cycles, rrst_n 7 more", $time, cycles);
    end
  endtask

  // Every release keeps its offset from a clk edge and moves on by whole clk
  // cycles until it keeps RCLK_CLEARANCE from the rclk edges.
  task automatic release_reset(input int kind, input int cycles);
    repeat (cycles) @(posedge clk);
    if (kind == 3) begin
      wait_edge_offset(edge_offset);
      $display("[%0t] rrst_n released %.3f ns from a clk edge", $realtime, edge_offset);
    end else begin
      wait_edge_offset(clk_period * 0.37);
    end
    if (kind == 1 || kind == 3) begin
      rrst_n = 1'b1;
      show_release("rrst_n");
    end else begin
      rst_n = 1'b1;
      show_release("rst_n");
    end
    if (kind == 2) begin
      repeat (7) @(posedge clk);
      wait_edge_offset(clk_period * 0.37);
      rrst_n = 1'b1;
      show_release("rrst_n");
    end
    if (rst_n && rrst_n)
      check_ready_rise(kind == 0 ? "rst_n" : "rrst_n");
  endtask

  function automatic real rclk_distance(input realtime moment);
    real phase;
    phase = (moment - rclk_rise_time) - RCLK_PERIOD * $floor((moment - rclk_rise_time) / RCLK_PERIOD);
    return phase < RCLK_PERIOD - phase ? phase : RCLK_PERIOD - phase;
  endfunction

  task automatic show_release(input string released);
    $display("[%0t] %s released %.3f ns from the nearest rclk edge", $realtime, released, rclk_distance($realtime));
  endtask

  // Called on a clk edge. Waits until the offset from this clk edge, or from
  // the next when negative, moving on by whole cycles until that point keeps
  // clear of the rclk edges.
  task automatic wait_edge_offset(input real offset);
    realtime moment;
    forever begin
      moment = $realtime + (offset < 0.0 ? clk_period + offset : offset);
      if (rclk_distance(moment) >= RCLK_CLEARANCE)
        break;
      @(posedge clk);
    end
    if (offset < 0.0)
      #(clk_period + offset);
    else if (offset > 0.0)
      #(offset);
  endtask

  // rrst_n alone near a clk edge, a given number of clk cycles after the last
  // word was taken at the port, while the router still takes the words before
  // it. The release waits beside the stimulus, so the next word is offered
  // through the reset and taken in the first cycle that event_ready allows.
  task automatic edge_reset(input int cycles, input int delay, input real offset);
    repeat (delay) @(posedge clk);
    wait_edge_offset(offset);
    rrst_n = 1'b0;
    $display("[%0t] rrst_n asserted %.3f ns from a clk edge, %0d cycles after the last word, for %0d cycles",
             $realtime, offset, clk_count - last_accept_clk, cycles);
    edge_offset   = offset;
    reset_kind    = 3;
    reset_cycles  = cycles;
    reset_request = 1'b1;
  endtask

  // Releases run beside the stimulus, so the next word waits at the port.
  always @(posedge clk) begin
    if (reset_request) begin
      reset_request = 1'b0;
      release_reset(reset_kind, reset_cycles);
    end
  end

  // ==========================================================================
  // TAP
  // ==========================================================================
  logic tdo_rise;
  logic tdo_en_rise;

  function automatic int tap_next(input int state, input logic tms_value);
    case (state)
      TAP_RESET:      return tms_value ? TAP_RESET : TAP_IDLE;
      TAP_IDLE:       return tms_value ? TAP_SELECT_DR : TAP_IDLE;
      TAP_SELECT_DR:  return tms_value ? TAP_SELECT_IR : TAP_CAPTURE_DR;
      TAP_CAPTURE_DR: return tms_value ? TAP_EXIT1_DR : TAP_SHIFT_DR;
      TAP_SHIFT_DR:   return tms_value ? TAP_EXIT1_DR : TAP_SHIFT_DR;
      TAP_EXIT1_DR:   return tms_value ? TAP_UPDATE_DR : TAP_PAUSE_DR;
      TAP_PAUSE_DR:   return tms_value ? TAP_EXIT2_DR : TAP_PAUSE_DR;
      TAP_EXIT2_DR:   return tms_value ? TAP_UPDATE_DR : TAP_SHIFT_DR;
      TAP_UPDATE_DR:  return tms_value ? TAP_SELECT_DR : TAP_IDLE;
      TAP_SELECT_IR:  return tms_value ? TAP_RESET : TAP_CAPTURE_IR;
      TAP_CAPTURE_IR: return tms_value ? TAP_EXIT1_IR : TAP_SHIFT_IR;
      TAP_SHIFT_IR:   return tms_value ? TAP_EXIT1_IR : TAP_SHIFT_IR;
      TAP_EXIT1_IR:   return tms_value ? TAP_UPDATE_IR : TAP_PAUSE_IR;
      TAP_PAUSE_IR:   return tms_value ? TAP_EXIT2_IR : TAP_PAUSE_IR;
      TAP_EXIT2_IR:   return tms_value ? TAP_UPDATE_IR : TAP_SHIFT_IR;
      default:        return tms_value ? TAP_SELECT_DR : TAP_IDLE;
    endcase
  endfunction

  function automatic logic tap_shifting(input int state);
    return state == TAP_SHIFT_DR || state == TAP_SHIFT_IR;
  endfunction

  // tdo_en follows the state entered on the last rising edge from the falling
  // edge after it, so at a rising edge it still shows the state being left.
  always @(negedge trst_n)
    tap_state = TAP_RESET;

  always @(posedge tck) begin
    tdo_rise    = tdo;
    tdo_en_rise = tdo_en;
    if (tap_watch && trst_n && tdo_en !== tap_shifting(tap_state))
      fail($sformatf("tdo_en %b in TAP state %0d", tdo_en, tap_state));
    tap_state = trst_n ? tap_next(tap_state, tms) : TAP_RESET;
  end

  always @(negedge tck) begin
    if (tap_watch && trst_n && tdo !== tdo_rise)
      fail("tdo changed on a rising edge of tck");
    if (tap_watch && trst_n && tdo_en !== tdo_en_rise)
      fail("tdo_en changed on a rising edge of tck");
  end

  task automatic tap_cycle(input bit tms_value, input bit tdi_value, output logic tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic tap_idle(input int cycles);
    logic unused;
    repeat (cycles) tap_cycle(1'b0, 1'b0, unused);
  endtask

  task automatic tap_ir(input logic [3:0] code);
    logic       unused;
    logic [3:0] captured;
    tap_cycle(1'b1, 1'b0, unused);
    tap_cycle(1'b1, 1'b0, unused);
    tap_cycle(1'b0, 1'b0, unused);
    tap_cycle(1'b0, 1'b0, unused);
    for (int bit_index = 0; bit_index < 4; bit_index++)
      tap_cycle(bit_index == 3, code[bit_index], captured[bit_index]);
    tap_cycle(1'b1, 1'b0, unused);
    tap_cycle(1'b0, 1'b0, unused);
    if (captured !== 4'b0001)
      fail($sformatf("instruction register captured %b", captured));
  endtask

  task automatic tap_dr(input int length, input logic [63:0] data_in, output logic [63:0] data_out,
                        output realtime capture_time, output realtime update_time);
    logic unused;
    data_out = '0;
    tap_cycle(1'b1, 1'b0, unused);
    tap_cycle(1'b0, 1'b0, unused);
    tap_cycle(1'b0, 1'b0, unused);
    capture_time = $realtime;
    for (int bit_index = 0; bit_index < length; bit_index++)
      tap_cycle(bit_index == length - 1, data_in[bit_index], data_out[bit_index]);
    tap_cycle(1'b1, 1'b0, unused);
    update_time = $realtime;
    tap_cycle(1'b0, 1'b0, unused);
  endtask

  // trst_n alone, then an access on the first tck after it ends
  task automatic tap_reset_pulse();
    tap_watch = 1'b0;
    @(negedge tck);
    #7;
    trst_n = 1'b0;
    repeat (3) @(negedge tck);
    tms = 1'b0;
    #5;
    trst_n = 1'b1;
    tap_watch = 1'b1;
    @(posedge tck);
  endtask

  task automatic check_idcode(input string when);
    logic [63:0] data_out;
    realtime     capture_time;
    realtime     update_time;
    tap_dr(40, 64'hA5, data_out, capture_time, update_time);
    if (data_out[31:0] !== IDCODE || data_out[39:32] !== 8'hA5)
      fail($sformatf("IDCODE %s: shifted out %h", when, data_out[39:0]));
    $display("[%0t] IDCODE %h %s", $time, data_out[31:0], when);
  endtask

  task automatic check_bypass(input logic [3:0] code);
    logic [63:0] data_out;
    realtime     capture_time;
    realtime     update_time;
    tap_ir(code);
    tap_dr(9, 64'h0_6C, data_out, capture_time, update_time);
    if (data_out[8:0] !== 9'h0D8)
      fail($sformatf("one-bit register under instruction %b: shifted out %b", code, data_out[8:0]));
  endtask

  // MBIST data register: start, done, fail, bank flags, FIFO, window buffer, inject
  function automatic logic [23:0] mbist_expected(input int inject);
    logic [23:0] value;
    value        = '0;
    value[0]     = 1'b1;
    value[1]     = 1'b1;
    value[23:21] = inject[2:0];
    if (inject >= 1 && inject <= 4) begin
      value[2] = 1'b1;
      for (int bank = 0; bank < 4; bank++)
        value[3 + 4 * (inject - 1) + bank] = 1'b1;
    end else if (inject == 5) begin
      value[2]  = 1'b1;
      value[19] = 1'b1;
    end else if (inject == 6) begin
      value[2]  = 1'b1;
      value[20] = 1'b1;
    end
    return value;
  endfunction

  task automatic wait_clk_after(input realtime origin, input int cycles);
    while ($realtime < origin + cycles * clk_period)
      @(posedge clk);
  endtask

  task automatic mbist_run(input int inject);
    logic [63:0] data_out;
    logic [23:0] command;
    realtime     capture_time;
    realtime     update_time;
    realtime     start_time;
    longint      elapsed;
    command = {inject[2:0], 20'b0, 1'b1};
    tap_dr(24, {40'b0, command}, data_out, capture_time, start_time);
    wait_clk_after(start_time, MBIST_FIRST_READ);
    tap_dr(24, {40'b0, command}, data_out, capture_time, update_time);
    if (data_out[1] !== 1'b1) begin
      wait_clk_after(start_time, MBIST_LIMIT - 150);
      tap_dr(24, {40'b0, command}, data_out, capture_time, update_time);
    end
    elapsed = longint'((capture_time - start_time) / clk_period);
    if (data_out[1] !== 1'b1)
      fail($sformatf("MBIST inject %0d not done %0d cycles after start: %h", inject, elapsed, data_out[23:0]));
    if (data_out[23:0] !== mbist_expected(inject))
      fail($sformatf("MBIST inject %0d read %h, expected %h", inject, data_out[23:0], mbist_expected(inject)));
    if (elapsed > mbist_worst)
      mbist_worst = elapsed;
    $display("[%0t] MBIST inject %0d: %h, done at the read %0d cycles after start", $time, inject, data_out[23:0],
             elapsed);

    // Start 0 ends the run and clears done and the flags.
    command[0] = 1'b0;
    tap_dr(24, {40'b0, command}, data_out, capture_time, update_time);
    tap_idle(4);
    tap_dr(24, {40'b0, command}, data_out, capture_time, update_time);
    if (data_out[23:0] !== {inject[2:0], 21'b0})
      fail($sformatf("MBIST after start 0 read %h", data_out[23:0]));
  endtask

  task automatic tap_suite();
    logic [63:0] data_out;
    realtime     capture_time;
    realtime     update_time;
    realtime     start_time;
    tap_busy = 1'b1;

    // identification and one-bit registers
    tap_reset_pulse();
    check_idcode("after trst_n");
    check_bypass(IR_BYPASS);
    check_bypass(4'b0000);
    check_bypass(4'b0101);
    check_bypass(4'b1000);
    check_bypass(IR_SCAN);
    tap_ir(IR_IDCODE);
    check_idcode("after IR load");
    tap_ir(IR_BYPASS);
    repeat (5) tap_cycle(1'b1, 1'b0, data_out[0]);
    tap_cycle(1'b0, 1'b0, data_out[0]);
    check_idcode("after five cycles of tms high");

    // March runs, clean and with each inject target
    tap_ir(IR_MBIST);
    tap_dr(24, 64'h0, data_out, capture_time, update_time);
    if (data_out[23:0] !== 24'h0)
      fail($sformatf("MBIST register after reset %h", data_out[23:0]));
    for (int inject = 0; inject < 7; inject++)
      mbist_run(inject);

    // rst_n in mid-run starts it again from its first element
    tap_dr(24, 64'h1, data_out, capture_time, start_time);
    wait_clk_after(start_time, 3000);
    assert_reset(0, 20);
    release_reset(0, 20);
    start_time = $realtime;
    wait_clk_after(start_time, MBIST_FIRST_READ - 2500);
    tap_dr(24, 64'h1, data_out, capture_time, update_time);
    if (data_out[23:0] !== 24'h1)
      fail($sformatf("MBIST after rst_n in mid-run read %h, so the run did not start again", data_out[23:0]));
    wait_clk_after(start_time, MBIST_FIRST_READ);
    tap_dr(24, 64'h1, data_out, capture_time, update_time);
    if (data_out[23:0] !== mbist_expected(0))
      fail($sformatf("MBIST run started again by rst_n read %h", data_out[23:0]));
    $display("[%0t] MBIST run started again after rst_n: %h", $time, data_out[23:0]);
    tap_dr(24, 64'h0, data_out, capture_time, update_time);

    // trst_n in mid-run stops it
    tap_dr(24, 64'h1, data_out, capture_time, start_time);
    wait_clk_after(start_time, 3000);
    tap_reset_pulse();
    check_idcode("after trst_n during MBIST");
    tap_ir(IR_MBIST);
    tap_dr(24, 64'h0, data_out, capture_time, update_time);
    if (data_out[23:0] !== 24'h0)
      fail($sformatf("MBIST register after trst_n in mid-run %h", data_out[23:0]));
    wait_clk_after(start_time, MBIST_FIRST_READ + 700);
    tap_dr(24, 64'h0, data_out, capture_time, update_time);
    if (data_out[23:0] !== 24'h0)
      fail($sformatf("MBIST run went on after trst_n: %h", data_out[23:0]));
    tap_ir(IR_IDCODE);
    $display("[%0t] MBIST every run done at its read, at most %0d cycles after start", $time, mbist_worst);
    tap_busy = 1'b0;
  endtask

  // tdo_en through every TAP state, and trst_n low in both shift states
  task automatic check_tdo_en(input int state, input string when);
    if (tdo_en !== tap_shifting(state))
      fail($sformatf("tdo_en %b %s, TAP state %0d", tdo_en, when, state));
  endtask

  task automatic tap_enable_walk();
    bit          state_seen [16];
    bit          arc_seen   [16][2];
    int          state;
    int          states;
    int          arcs;
    logic        tms_value;
    logic [63:0] data_out;
    tap_busy = 1'b1;
    for (int index = 0; index < 16; index++) begin
      state_seen[index]  = 1'b0;
      arc_seen[index][0] = 1'b0;
      arc_seen[index][1] = 1'b0;
    end

    // walk from trst_n, checked after every falling edge
    tms = 1'b1;
    tdi = 1'b0;
    @(negedge tck);
    #7;
    trst_n = 1'b0;
    #1;
    check_tdo_en(TAP_RESET, "with trst_n low");
    repeat (2) @(negedge tck);
    #5;
    trst_n = 1'b1;
    state  = TAP_RESET;
    for (int index = 0; index <= TAP_WALK.len(); index++) begin
      check_tdo_en(state, "after the falling edge");
      state_seen[state] = 1'b1;
      if (index == TAP_WALK.len())
        break;
      tms_value = TAP_WALK[index] == "1";
      tms       = tms_value;
      @(posedge tck);
      arc_seen[state][tms_value] = 1'b1;
      state = tap_next(state, tms_value);
      @(negedge tck);
      #1;
    end
    states = 0;
    arcs   = 0;
    for (int index = 0; index < 16; index++) begin
      states = states + state_seen[index];
      arcs   = arcs + arc_seen[index][0] + arc_seen[index][1];
    end
    if (states != 16 || arcs != 32)
      fail($sformatf("the TAP walk reached %0d states and %0d transitions", states, arcs));
    $display("[%0t] tdo_en checked in all 16 TAP states over all 32 transitions", $time);

    // trst_n low in each shift state
    for (int shift = 0; shift < 2; shift++) begin
      repeat (5) tap_cycle(1'b1, 1'b0, data_out[0]);
      tap_cycle(1'b0, 1'b0, data_out[0]);
      tap_cycle(1'b1, 1'b0, data_out[0]);
      if (shift == 1)
        tap_cycle(1'b1, 1'b0, data_out[0]);
      tap_cycle(1'b0, 1'b0, data_out[0]);
      tap_cycle(1'b0, 1'b0, data_out[0]);
      state = shift == 0 ? TAP_SHIFT_DR : TAP_SHIFT_IR;
      @(negedge tck);
      #1;
      check_tdo_en(state, "in the shift state");
      #6;
      trst_n = 1'b0;
      #1;
      check_tdo_en(TAP_RESET, "right after trst_n fell");
      repeat (2) begin
        @(negedge tck);
        #1;
        check_tdo_en(TAP_RESET, "while trst_n is low");
      end
      #4;
      trst_n = 1'b1;
      @(negedge tck);
      #1;
      check_tdo_en(TAP_RESET, "after trst_n");
      $display("[%0t] trst_n cleared tdo_en in %s", $time, shift == 0 ? "Shift-DR" : "Shift-IR");
    end

    tap_idle(1);
    check_idcode("after the tdo_en walk");
    tap_busy = 1'b0;
  endtask

  // trst_n beside the event traffic
  always @(posedge tck) begin
    if (tap_request) begin
      tap_request = 1'b0;
      tap_reset_pulse();
      check_idcode("right after trst_n in mid-traffic");
      tap_busy = 1'b0;
    end
  end

  // ==========================================================================
  // Main sequence
  // ==========================================================================
  initial begin
    logic [47:0] op;
    int          pointer;
    string       name;

    $timeformat(-9, 1, " ns", 0);
    event_valid   = 1'b0;
    event_data    = '0;
    feature_ready = 1'b0;
    frame_in      = '0;
    tms           = 1'b1;
    tdi           = 1'b0;
    scan_en       = 1'b0;
    scan_in       = '0;

    clk_count         = 0;
    watchdog_limit    = 64'd500000;
    checks_on         = 1'b0;
    accepted          = 0;
    last_accept_clk   = 0;
    idle_limit        = 0;
    idle_exempt       = 1'b0;
    mark_clk          = 0;
    ready_mode        = 0;
    ready_stretch     = 0;
    check_pointer     = 0;
    frame_loaded      = 1'b0;
    frame_abandonable = 1'b0;
    frame_cause       = 0;
    frame_index       = 0;
    word_index        = 0;
    frames_done       = 0;
    frames_finished   = 1'b0;
    frames_abandoned  = 0;
    last_feature_clk  = 0;
    hold_pending      = 1'b0;
    hold_data         = '0;
    hold_last         = 1'b0;
    words_checked     = 0;
    words_tainted     = 0;
    words_history     = 0;
    measure_armed     = 1'b0;
    measure_delay     = 0;
    window_open       = 1'b0;
    window_start_clk  = 0;
    window_start_time = 0;
    window_words      = 0;
    stretch_watch      = 1'b0;
    stretch_open       = 1'b0;
    stretch_counting   = 1'b0;
    stretch_partition  = 0;
    stretch_bank       = 0;
    stretch_origin     = 0;
    stretch_worst      = 0;
    stretch_words      = 0;
    stretch_bank_words = 0;
    stretch_events     = 0;
    stretch_unpaced    = 0;
    stretch_first      = 0;
    stretch_last       = 0;
    frame_end_clk     = 0;
    start_latency     = 0;
    behind_armed      = 1'b0;
    behind_started    = 1'b0;
    behind_frame      = 0;
    behind_wait       = 0;
    behind_latency    = 0;
    behind_reference  = 0;
    frame_in_last     = '0;
    frame_in_before   = '0;
    reset_request     = 1'b0;
    reset_kind        = 0;
    reset_cycles      = 0;
    edge_offset       = 0.0;
    tap_request       = 1'b0;
    tap_busy          = 1'b0;
    tap_watch         = 1'b0;
    tdo_rise          = 1'b0;
    tdo_en_rise       = 1'b0;
    mbist_worst       = 0;
    probe_count       = 0;
    rate_armed        = 1'b0;
    rate_frame        = 0;
    rate_first        = 0;
    rate_previous     = 0;
    rate_shortest     = 0;
    rate_longest      = 0;
    rate_uneven       = 0;
    for (int partition = 0; partition < 4; partition++) begin
      part_count[partition] = 0;
      part_first[partition] = 0;
      part_last[partition]  = 0;
    end
    for (int index = 0; index < SITES; index++) begin
      image[index]     = '0;
      taint[index]     = 1'b0;
      alt_first[index] = 0;
      alt_count[index] = 0;
    end

    // stimulus and expected frames
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    // Unread entries stay all ones, which no operation or record uses.
    for (int index = 0; index < STIM_DEPTH; index++) begin
      stim_mem[index]   = '1;
      accept_clk[index] = 0;
    end
    for (int index = 0; index < CHECK_DEPTH; index++)
      check_mem[index] = '1;
    name = $sformatf("tests/cases/%s_stim.hex", test_name);
    $readmemh(name, stim_mem);
    name = $sformatf("tests/cases/%s_check.hex", test_name);
    $readmemh(name, check_mem);
    if (stim_mem[0][47:40] !== OP_WATCHDOG)
      fail($sformatf("no stimulus for test %s", test_name));

    // power-up reset of every domain
    #1;
    rst_n  = 1'b0;
    rrst_n = 1'b0;
    trst_n = 1'b0;
    repeat (20) @(posedge clk);
    port_checks_on = 1'b1;
    #2.9 trst_n = 1'b1;
    tap_watch = 1'b1;
    repeat (3) @(posedge clk);
    wait_edge_offset(4.1);
    rrst_n = 1'b1;
    show_release("rrst_n");
    repeat (2) @(posedge clk);
    wait_edge_offset(3.3);
    rst_n = 1'b1;
    show_release("rst_n");
    load_frame();
    last_accept_clk = clk_count;
    checks_on       = 1'b1;
    tck_enable      = 1'b0;
    for (int index = 0; index < STIM_DEPTH && stim_mem[index][47:40] != OP_END; index++)
      if (stim_mem[index][47:40] == OP_TAP)
        tck_enable = 1'b1;
    check_ready_rise("rst_n after power-up");
    repeat (5) @(posedge rclk);
    if (event_ready !== 1'b1)
      fail("event_ready low after the power-up reset");
    $display("test %s, clk period %.3f ns", test_name, clk_period);

    // stimulus
    pointer = 0;
    forever begin
      if (pointer >= STIM_DEPTH)
        fail("stimulus ends without an end mark");
      op = stim_mem[pointer];
      pointer = pointer + 1;
      case (op[47:40])
        OP_WORD: begin
          send_word(op[31:0], int'(op[39:32]));
        end
        OP_WAIT: begin
          release_port();
          repeat (int'(op[31:0])) @(posedge clk);
        end
        OP_FRAMES: begin
          release_port();
          while (frames_done < int'(op[31:0]))
            @(posedge clk);
        end
        OP_READY: begin
          ready_mode = int'(op[31:0]);
        end
        OP_MEASURE: begin
          if (op[39:32] == 0) begin
            measure_armed = 1'b1;
            measure_delay = int'(op[31:0]);
          end else begin
            close_window();
          end
        end
        OP_RESET: begin
          if (op[39:32] != 0)
            idle_exempt = 1'b1;
          reset_kind    = int'(op[39:32]);
          reset_cycles  = int'(op[31:0]);
          assert_reset(reset_kind, reset_cycles);
          reset_request = 1'b1;
        end
        OP_IDLE: begin
          release_port();
          idle_exempt = 1'b1;
          while (clk_count < last_accept_clk + longint'(op[31:0]))
            @(posedge clk);
        end
        OP_LIMIT: begin
          idle_limit = longint'(op[31:0]);
        end
        OP_MARK: begin
          mark_clk = clk_count;
        end
        OP_UNTIL: begin
          release_port();
          while (clk_count < mark_clk + longint'(op[31:0]))
            @(posedge clk);
        end
        OP_TAP: begin
          if (op[39:32] == 0) begin
            tap_busy    = 1'b1;
            tap_request = 1'b1;
          end else if (op[39:32] == 1) begin
            release_port();
            idle_exempt = 1'b1;
            tap_suite();
          end else begin
            release_port();
            idle_exempt = 1'b1;
            tap_enable_walk();
          end
        end
        OP_WATCHDOG: begin
          watchdog_limit = longint'(op[31:0]);
        end
        OP_SEEN: begin
          release_port();
          while (frames_done <= int'(op[39:32]) && !(frame_index == int'(op[39:32]) && word_index >= int'(op[31:0])))
            @(posedge clk);
        end
        OP_STRETCH: begin
          if (op[39:32] == 0)
            open_stretch(op[31:0]);
          else if (op[39:32] == 1)
            stretch_counting = 1'b1;
          else
            close_stretch();
        end
        OP_BEHIND: begin
          behind_armed = 1'b1;
          behind_frame = int'(op[31:0]);
        end
        OP_PROBE: begin
          if (probe_count == PROBES)
            fail("more direct channel checks than the bench keeps");
          probe_frame[probe_count]   = int'(op[39:32]);
          probe_site[probe_count]    = int'(op[13:0]);
          probe_value[probe_count]   = op[23:16];
          probe_channel[probe_count] = int'(op[26:24]);
          probe_seen[probe_count]    = 1'b0;
          probe_count = probe_count + 1;
        end
        OP_RATE: begin
          if (ready_mode != 0)
            fail("the feature port rate needs feature_ready high");
          rate_armed = 1'b1;
          rate_frame = int'(op[31:0]);
        end
        OP_EDGE: begin
          release_port();
          edge_reset(int'(op[39:32]), int'(op[23:16]), real'($signed(op[15:0])) / 1000.0);
        end
        OP_END: begin
          release_port();
          break;
        end
        default: fail($sformatf("bad stimulus operation %h at %0d", op, pointer - 1));
      endcase
    end

    // drain
    while (!frames_finished || tap_busy)
      @(posedge clk);
    if (behind_armed)
      fail($sformatf("frame %0d, requested behind a frame in progress, never came out", behind_frame));
    if (rate_armed)
      fail($sformatf("frame %0d, whose rate is measured, never came out", rate_frame));
    for (int index = 0; index < probe_count; index++)
      if (!probe_seen[index])
        fail($sformatf("frame %0d never showed %s", probe_frame[index], site_name(probe_site[index])));
    repeat (400) @(posedge clk);
    $display("%0d words accepted, %0d frames (%0d abandoned), %0d feature words checked, %0d matched a later update, %0d skipped as unknown, %0d cycles",
             accepted, frames_done, frames_abandoned, words_checked, words_history, words_tainted, clk_count);
    $display("BENCH PASS");
    $finish;
  end

endmodule
