diff --git a/tb/xcorr_top_tb.sv b/tb/xcorr_top_tb.sv
index 9f97bdb..816cec7 100644
--- a/tb/xcorr_top_tb.sv
+++ b/tb/xcorr_top_tb.sv
@@ -34,6 +34,9 @@ module xcorr_top_tb;
   localparam int  QUEUE_WORDS       = 260;
   localparam int  QUEUE_STALL_IDLE  = 60000;
   localparam int  QUEUE_DRAIN_LIMIT = 600;
+  localparam int  ZERO_WINDOWS      = 64;
+  localparam int  PASSES            = (LAG_COUNT + LANES - 1) / LANES;
+  localparam int  RUN_CYCLES        = PASSES * 1024 + 1;
 
   localparam logic [1:0] OKAY   = 2'b00;
   localparam logic [1:0] SLVERR = 2'b10;
@@ -47,11 +50,23 @@ module xcorr_top_tb;
   localparam logic [7:0] PREV1        = 8'h40;
   localparam logic [7:0] FRAME_SIZE   = 8'h60;
   localparam logic [7:0] STRIDE       = 8'h64;
+  localparam logic [7:0] GRID_ORIGIN  = 8'h68;
+  localparam logic [7:0] GRID_STEP    = 8'h6C;
   localparam logic [7:0] GRID_SIZE    = 8'h70;
   localparam logic [7:0] SEED         = 8'h74;
+  localparam logic [7:0] THRESHOLD_PR = 8'h78;
+  localparam logic [7:0] THRESHOLD_DR = 8'h7C;
 
   localparam logic [31:0] GRID_RESET  = 32'h0001_0001;
 
+  localparam logic [31:0] CTRL_ENABLE   = 32'h0000_0001;
+  localparam logic [31:0] CTRL_ROW_LAST = 32'h0000_0002;
+
+  // frames of zero pixels for the ROW_LAST phases, above every case's data
+  localparam logic [31:0] ZERO_FRAME_BASE    = 32'h000F_8000;
+  localparam int          ZERO_FRAME_SPACING = 256;
+  localparam int          ZERO_FRAME_WIDTH   = 64;
+
   // every COLS and ROWS bit at 0 and at 1, all counts legal
   localparam logic [31:0] GRID_PATTERNS [5] = '{32'h0100_0100, 32'h00FF_00FF, 32'h0055_00AA,
                                                 32'h00AA_0055, 32'h0001_0001};
@@ -243,6 +258,14 @@ module xcorr_top_tb;
   longint       max_result_interval  = 0;
   longint       tvalid_wait_cycles   = 0;
   longint       ready_run_end        = 0;
+  bit           tlast_by_phase       = 1'b0;
+  logic         result_last          [0:EXPECTED_WORDS-1];
+  longint       result_cycle         [0:EXPECTED_WORDS-1];
+
+  // reads of the zero frames, by frame of the store and window
+  longint       ar_request_cycle     = 0;
+  int           zero_reads           [0:7];
+  longint       zero_read_cycle      [0:7][0:ZERO_WINDOWS-1];
 
   // register port
   logic [15:0]  status_last_count    = 16'd0;
@@ -338,7 +361,7 @@ module xcorr_top_tb;
 
   // bits that hold a value in a read/write register
   function automatic logic [31:0] register_mask(input logic [7:0] address);
-    if (address == CTRL)                          return 32'h0000_0001;
+    if (address == CTRL)                          return CTRL_ENABLE | CTRL_ROW_LAST;
     if (address >= 8'h40 && address <= 8'h5C)     return 32'hFFFF_FFF0;
     case (address)
       8'h60:   return 32'h0FFF_0FFF;
@@ -520,6 +543,7 @@ module xcorr_top_tb;
 
   function automatic void accept_burst(input logic [31:0] address, input logic [7:0] length);
     int bytes;
+    int frame;
     bytes = (int'(length) + 1) * 16;
     if (length > 8'd3) fail($sformatf("ARLEN %0d exceeds 3 (ARADDR 0x%08h)", length, address));
     if (address[3:0] != 4'h0) fail($sformatf("ARADDR 0x%08h is not 16-byte aligned", address));
@@ -544,12 +568,22 @@ module xcorr_top_tb;
     bursts_accepted++;
     last_burst_cycle = core_cycle;
     note_progress();
+
+    if (address >= ZERO_FRAME_BASE && address < ZERO_FRAME_BASE + 8 * ZERO_FRAME_SPACING) begin
+      frame = int'((address - ZERO_FRAME_BASE) / ZERO_FRAME_SPACING);
+      if (zero_reads[frame] < ZERO_WINDOWS) zero_read_cycle[frame][zero_reads[frame]] = ar_request_cycle;
+      zero_reads[frame]++;
+    end
   endfunction
 
   function automatic void check_result(input logic [63:0] data, input logic last);
     int index;
     logic [63:0] want;
     index = result_count;
+    if (index < EXPECTED_WORDS) begin
+      result_last[index]  = last;
+      result_cycle[index] = core_cycle;
+    end
     if (frames_committed == 0) begin
       fail($sformatf("result %0d (%s) appeared with no frame committed since reset", index, decode_result(data)));
     end else if (index >= expected_count) begin
@@ -562,7 +596,7 @@ module xcorr_top_tb;
         fail($sformatf("result %0d mismatch in%s: got %016h (%s), want %016h (%s)",
                        index, differing_fields(data, want), data, decode_result(data), want, decode_result(want)));
       end
-      if (last !== expected_last(index)) begin
+      if (!tlast_by_phase && last !== expected_last(index)) begin
         fail($sformatf("result %0d (%s): TLAST %b, want %b", index, decode_result(data), last, expected_last(index)));
       end
     end
@@ -701,6 +735,7 @@ module xcorr_top_tb;
                          ar_waiting_address, ar_waiting_length, m_axi_araddr, m_axi_arlen));
         end
       end
+      if (m_axi_arvalid === 1'b1 && !ar_waiting) ar_request_cycle = core_cycle;
       ar_waiting         = (m_axi_arvalid === 1'b1) && !m_axi_arready;
       ar_waiting_address = m_axi_araddr;
       ar_waiting_length  = m_axi_arlen;
@@ -1624,7 +1659,7 @@ module xcorr_top_tb;
     end
     note_register_write(address, data, 4'hF);
     if (read_accept_time == write_accept_time) begin
-      expect_register(address, address == CTRL ? data & 32'h1 : pending_shadow[address[6:2]], "write accepted with a read");
+      expect_register(address, address == CTRL ? data & register_mask(CTRL) : pending_shadow[address[6:2]], "write accepted with a read");
     end
   endtask
 
@@ -2544,13 +2579,294 @@ module xcorr_top_tb;
     run_test_end_edges();
   endtask
 
+  // ===========================================================================
+  // ROW_LAST runs
+  // ===========================================================================
+
+  // s_axil_aclk rises with core_clk, whose rising edge n falls at (n - 0.5) periods.
+  function automatic longint edge_cycle(input realtime moment);
+    return longint'($rtoi(moment / core_period_ns + 0.75));
+  endfunction
+
+  // Seeds within 1/8 pixel per frame give every separation a tile offset of 0.
+  function automatic logic [31:0] small_seed();
+    logic [15:0] vx;
+    logic [15:0] vy;
+    vx = 16'(int'($urandom_range(0, 63)) - 32);
+    vy = 16'(int'($urandom_range(0, 63)) - 32);
+    return {vy, vx};
+  endfunction
+
+  function automatic void check_zero_store();
+    for (int i = 0; i < 8 * ZERO_FRAME_SPACING / 16; i++) begin
+      if (frame_memory[int'(ZERO_FRAME_BASE / 16) + i] !== 128'h0) begin
+        fail($sformatf("case %s holds data at 0x%08h, where the zero frames lie", case_name, ZERO_FRAME_BASE + 16 * i));
+        return;
+      end
+    end
+  endfunction
+
+  // A frame one line high, of zero pixels, with all windows at one place. Each window reads
+  // one base row and one search row of each separation, one burst each, and its plane is flat,
+  // so its word holds the seed with validity 0. The set is left for the caller to commit.
+  task automatic zero_frame(input int cols, input int rows, input logic [31:0] seed_value, output int first);
+    first = expected_count;
+    for (int k = 0; k < 8; k++) begin
+      reg_write(PREV1 + 8'(4 * k), ZERO_FRAME_BASE + 32'(k * ZERO_FRAME_SPACING), 4'hF, OKAY, "zero frame base");
+      zero_reads[k] = 0;
+    end
+    reg_write(FRAME_SIZE, 32'h0001_0000 | 32'(ZERO_FRAME_WIDTH), 4'hF, OKAY, "zero frame size");
+    reg_write(STRIDE, 32'(ZERO_FRAME_WIDTH), 4'hF, OKAY, "zero frame stride");
+    reg_write(GRID_ORIGIN, 32'h0000_0008, 4'hF, OKAY, "zero frame origin");
+    reg_write(GRID_STEP, 32'h0, 4'hF, OKAY, "zero frame step");
+    reg_write(GRID_SIZE, {7'd0, 9'(rows), 7'd0, 9'(cols)}, 4'hF, OKAY, "zero frame grid");
+    reg_write(SEED, seed_value, 4'hF, OKAY, "zero frame seed");
+    reg_write(THRESHOLD_PR, 32'h0, 4'hF, OKAY, "zero frame thresholds");
+    reg_write(THRESHOLD_DR, 32'h0, 4'hF, OKAY, "zero frame thresholds");
+    for (int r = 0; r < rows; r++) begin
+      for (int c = 0; c < cols; c++) begin
+        expected_words[1 + expected_count] = {16'h0, 8'(r), 8'(c), seed_value};
+        expected_count++;
+      end
+    end
+  endtask
+
+  task automatic commit_zero_frame();
+    reg_write(COMMIT, 32'h1, 4'hF, OKAY, "commit of a zero frame");
+  endtask
+
+  // The words of a frame that carried one ROW_LAST value throughout
+  function automatic int check_packets(input int first, input int cols, input int rows, input bit row_last, input string what);
+    int  packets;
+    int  index;
+    bit  want;
+    packets = 0;
+    for (int r = 0; r < rows; r++) begin
+      for (int c = 0; c < cols; c++) begin
+        index = first + r * cols + c;
+        want  = (c == cols - 1) && (r == rows - 1 || row_last);
+        if (result_last[index] !== want) begin
+          fail($sformatf("%s: window (%0d, %0d) of a %0d x %0d frame with ROW_LAST %b has TLAST %b, want %b",
+                         what, c, r, cols, rows, row_last, result_last[index], want));
+        end
+        if (want) packets++;
+      end
+    end
+    for (int k = 0; k < 8; k++) begin
+      if (zero_reads[k] != cols * rows) fail($sformatf("%s: zero frame %0d read %0d times for %0d windows", what, k, zero_reads[k], cols * rows));
+    end
+    return packets;
+  endfunction
+
+  function automatic bit window_read(input int window);
+    for (int k = 0; k < 8; k++) if (zero_reads[k] <= window) return 1'b0;
+    return 1'b1;
+  endfunction
+
+  function automatic longint first_read(input int window);
+    longint cycle;
+    cycle = zero_read_cycle[0][window];
+    for (int k = 1; k < 8; k++) if (zero_read_cycle[k][window] < cycle) cycle = zero_read_cycle[k][window];
+    return cycle;
+  endfunction
+
+  function automatic longint last_read(input int window);
+    longint cycle;
+    cycle = zero_read_cycle[0][window];
+    for (int k = 1; k < 8; k++) if (zero_read_cycle[k][window] > cycle) cycle = zero_read_cycle[k][window];
+    return cycle;
+  endfunction
+
+  // A fit comes after the last read of its window, and no earlier than one run per window
+  // from the first read of any earlier window of the frame, because the engines run one
+  // window at a time.
+  function automatic bit fitted_after(input int window, input longint cycle);
+    if (last_read(window) > cycle) return 1'b1;
+    for (int i = 0; i <= window; i++) begin
+      if (first_read(i) + longint'(window - i + 1) * RUN_CYCLES > cycle) return 1'b1;
+    end
+    return 1'b0;
+  endfunction
+
+  // Bounds, from the ports, on the first window of a frame that carries the value written at
+  // write_cycle. A window whose word or one of whose reads was taken at or before that edge
+  // was issued before it, and one whose window above was fitted later was issued after it.
+  // The words must show one change within the bounds, and the frame's last word TLAST.
+  task automatic check_switch(input int first, input int cols, input int rows, input bit old_value, input longint write_cycle,
+                              output int lower, output int upper, output int last_old, output int first_new);
+    int windows;
+    bit value;
+    windows = cols * rows;
+    for (int k = 0; k < 8; k++) begin
+      if (zero_reads[k] != windows) fail($sformatf("zero frame %0d read %0d times for %0d windows", k, zero_reads[k], windows));
+    end
+
+    lower = 0;
+    for (int j = 0; j < windows; j++) begin
+      if (result_cycle[first + j] <= write_cycle || first_read(j) <= write_cycle) lower = j + 1;
+    end
+    upper = windows;
+    for (int j = cols; j < windows && upper == windows; j++) if (fitted_after(j - cols, write_cycle)) upper = j;
+    if (lower > upper) fail($sformatf("window %0d was issued before the write and window %0d after it", lower - 1, upper));
+
+    last_old  = -1;
+    first_new = windows;
+    for (int j = 0; j < windows; j++) begin
+      if (j % cols != cols - 1 || j == windows - 1) begin
+        if (result_last[first + j] !== (j == windows - 1)) begin
+          fail($sformatf("window (%0d, %0d) has TLAST %b, want %b", j % cols, j / cols, result_last[first + j], j == windows - 1));
+        end
+        continue;
+      end
+      value = result_last[first + j];
+      if (j < lower && value !== old_value) begin
+        fail($sformatf("window (%0d, %0d), issued before the write, carries ROW_LAST %b", j % cols, j / cols, value));
+      end
+      if (j >= upper && value === old_value) begin
+        fail($sformatf("window (%0d, %0d), issued after the write, carries ROW_LAST %b", j % cols, j / cols, value));
+      end
+      if (value !== old_value) begin
+        if (first_new > j) first_new = j;
+      end else if (first_new < j) begin
+        fail($sformatf("window (%0d, %0d) carries the old ROW_LAST after a later value", j % cols, j / cols));
+      end else begin
+        last_old = j;
+      end
+    end
+  endtask
+
+  task automatic run_row_last_packets();
+    int          first;
+    int          lower;
+    int          upper;
+    int          last_old;
+    int          first_new;
+    int          packets;
+    longint      write_cycle;
+
+    phase = "ROW_LAST reset value";
+    core_reset_at(random_offset());
+    tlast_by_phase = 1'b1;
+    expected_count = 0;
+    check_zero_store();
+    expect_register(CTRL, 32'h0, "CTRL after reset");
+    reg_write(CTRL, CTRL_ROW_LAST, 4'hF, OKAY, "ROW_LAST alone");
+    expect_register(CTRL, CTRL_ROW_LAST, "ROW_LAST alone");
+    reg_write(CTRL, 32'hFFFF_FFFE, 4'hF, OKAY, "every bit but ENABLE");
+    expect_register(CTRL, CTRL_ROW_LAST, "every bit but ENABLE");
+    reg_write(CTRL, 32'hFFFF_FFFD, 4'b1110, OKAY, "CTRL without byte 0");
+    expect_register(CTRL, CTRL_ROW_LAST, "CTRL without byte 0");
+
+    // ROW_LAST alone starts no frame
+    zero_frame(3, 2, small_seed(), first);
+    commit_zero_frame();
+    core_cycles(200);
+    expect_register_fields(STATUS, 32'hFFFF_0003, 32'h0000_0002, "set committed with ROW_LAST at 1 and ENABLE at 0");
+    for (int k = 0; k < 8; k++) if (zero_reads[k] != 0) fail("a read before ENABLE was set");
+    $display("ROW_LAST reset value: CTRL 0 after reset, bit 1 read back alone with bits 31:2 at 0, committed set held with ENABLE at 0");
+
+    phase = "ROW_LAST row widths";
+    reg_write(CTRL, CTRL_ENABLE | CTRL_ROW_LAST, 4'hF, OKAY, "ENABLE with ROW_LAST");
+    expect_register(CTRL, CTRL_ENABLE | CTRL_ROW_LAST, "ENABLE with ROW_LAST");
+    finish_frames(1'b0);
+    packets = check_packets(first, 3, 2, 1'b1, "3 columns");
+    zero_frame(1, 2, small_seed(), first);
+    commit_zero_frame();
+    finish_frames(1'b0);
+    packets += check_packets(first, 1, 2, 1'b1, "1 column");
+    $display("ROW_LAST row widths: frames of 3 x 2 and 1 x 2 windows with ROW_LAST at 1, %0d words in %0d packets", expected_count, packets);
+
+    // The next frame starts with ROW_LAST at 0, and the bit is set within the run of its window
+    // (0, 0), after that window's reads. Window (0, 1) waits for the fit of (0, 0), which is a run
+    // away, so the ports fix the change at window (0, 1).
+    phase = "ROW_LAST between frames";
+    reg_write(CTRL, CTRL_ENABLE, 4'hF, OKAY, "ROW_LAST cleared");
+    expect_register(CTRL, CTRL_ENABLE, "ROW_LAST cleared");
+    zero_frame(1, 3, small_seed(), first);
+    commit_zero_frame();
+    while (!window_read(0)) @(posedge core_clk);
+
+    phase = "ROW_LAST write during a frame";
+    core_cycles($urandom_range(500, 3000));
+    reg_write(CTRL, CTRL_ENABLE | CTRL_ROW_LAST, 4'hF, OKAY, "ROW_LAST set during a frame");
+    write_cycle = edge_cycle(write_accept_time);
+    finish_frames(1'b0);
+    check_switch(first, 1, 3, 1'b0, write_cycle, lower, upper, last_old, first_new);
+    if (result_last[first] !== 1'b0) fail("window (0, 0) of the frame after ROW_LAST was cleared has TLAST");
+    $display("ROW_LAST between frames: cleared while BUSY read 0, window (0, 0) of the next frame without TLAST");
+    $display("ROW_LAST write during a frame: set %0d cycles after the first read of a 1 x 3 frame, first new window %0d to %0d by the ports, seen old to %0d and new from %0d",
+             write_cycle - first_read(0), lower, upper, last_old, first_new);
+    if (lower != 1 || upper != 1) fail($sformatf("the write was meant to fall where the ports fix the change at window 1, bounds %0d..%0d", lower, upper));
+    tlast_by_phase = 1'b0;
+  endtask
+
+  task automatic run_row_last_resets();
+    int first;
+    int packets;
+    int words;
+
+    // core reset within window (0, 1) of a one-column frame
+    phase = "ROW_LAST core reset";
+    core_reset_at(random_offset());
+    tlast_by_phase = 1'b1;
+    expected_count = 0;
+    check_zero_store();
+    zero_frame(1, 3, small_seed(), first);
+    reg_write(CTRL, CTRL_ENABLE | CTRL_ROW_LAST, 4'hF, OKAY, "ENABLE with ROW_LAST");
+    commit_zero_frame();
+    wait_results(1);
+    if (result_last[0] !== 1'b1) fail("window (0, 0) has no TLAST with ROW_LAST at 1");
+    core_cycles($urandom_range(200, 3000));
+    #(0.01 * $urandom_range(5, 95) * core_period_ns);
+    words = result_count;
+    if (words >= 3) fail("the frame ended before the core reset");
+    core_reset_now();
+    expected_count = 0;
+    expect_register(CTRL, 32'h0, "first access after the reset");
+    core_cycles(300);
+    expect_register(STATUS, 32'h0, "no frame after the reset");
+
+    // The next frame gets ENABLE alone.
+    zero_frame(1, 2, small_seed(), first);
+    reg_write(CTRL, CTRL_ENABLE, 4'hF, OKAY, "ENABLE alone after the reset");
+    commit_zero_frame();
+    finish_frames(1'b0);
+    packets = check_packets(first, 1, 2, 1'b0, "after the core reset");
+    $display("ROW_LAST core reset: %0d of 3 words before the reset and none after, next frame of 1 x 2 windows in %0d packet", words, packets);
+
+    phase = "ROW_LAST pix resets";
+    reg_write(CTRL, CTRL_ENABLE | CTRL_ROW_LAST, 4'hF, OKAY, "ENABLE with ROW_LAST");
+    zero_frame(1, 2, small_seed(), first);
+    commit_zero_frame();
+    for (int i = 0; i < 3; i++) begin
+      core_cycles($urandom_range(2000, 9000));
+      @(posedge pix_clk);
+      #(0.2 + 2.5 * i + 0.001 * $urandom_range(0, 1000));
+      pix_reset_now();
+      expect_register(CTRL, CTRL_ENABLE | CTRL_ROW_LAST, "after a pix reset");
+    end
+    if (result_count >= first + 2) fail("the frame ended before the last pix reset");
+    finish_frames(1'b0);
+    packets = check_packets(first, 1, 2, 1'b1, "pix resets");
+    $display("ROW_LAST pix resets: 3 pix resets during a frame of 1 x 2 windows, %0d packets", packets);
+    tlast_by_phase = 1'b0;
+  endtask
+
+  task automatic run_row_last_test();
+    phase = "reset";
+    power_on_reset();
+    run_row_last_packets();
+    run_row_last_resets();
+  endtask
+
   // ===========================================================================
   // Main sequence
   // ===========================================================================
 
   function automatic string case_for_test(input string name);
     case (name)
-      "registers", "resets":         return "subpixel";
+      "registers", "resets",
+      "row_last":                    return "subpixel";
       "bist":                        return "faint";
       "backpressure":                return "seeded";
       "queue_full":                  return "queue";
@@ -2584,9 +2900,19 @@ module xcorr_top_tb;
       "bist":         run_bist_test();
       "backpressure": run_backpressure_test();
       "queue_full":   run_queue_full_test();
+      "row_last":     run_row_last_test();
       default:        fail($sformatf("unknown test %s", test_name));
     endcase
 
+    // +row_last adds the ROW_LAST phases that belong with the test
+    if ($test$plusargs("row_last")) begin
+      case (test_name)
+        "frames": run_row_last_packets();
+        "resets": run_row_last_resets();
+        default:  fail($sformatf("test %s has no ROW_LAST phases", test_name));
+      endcase
+    end
+
     $display("%s: %0d results, %0d bursts, %0d pass-through words, %0d core cycles",
              test_name, result_count, bursts_accepted, pix_words_checked, core_cycle);
     if (error_count == 0) $display("BENCH PASS");
