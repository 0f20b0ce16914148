// ============================================================================
// mdet_tb.sv
// Self-checking testbench of the detector top
// ============================================================================

`timescale 1ns / 1ps

module mdet_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int          CAPACITY       = 512;
  localparam int          RECORD_BEATS   = 5;
  localparam int          SLOT           = 32;
  localparam int          START_DELAY    = 5;
  localparam int          LATENCY_IDLE   = 126;
  localparam int          LATENCY_LIMIT  = 130;
  localparam int          FIFO_BEATS     = 128;
  localparam real         CFG_PERIOD     = 5.0;
  localparam int          BUDGET_CFG     = 4;
  localparam int          BUDGET_CLK     = 4;
  localparam int          ACK_LIMIT      = 64;
  localparam int          HELD_CFG       = 10;
  localparam int          PRINT_LIMIT    = 40;
  localparam real         WATCHDOG_NS    = 100000.0;
  localparam real         LONG_CYCLES    = 5.0e6;
  localparam real         NEAR_EDGE_NS   = 0.010;
  localparam int          RESET_EDGES    = 3;

  localparam logic [5:0]  ADDR_ID        = 6'h00;
  localparam logic [5:0]  ADDR_CTRL      = 6'h01;
  localparam logic [5:0]  ADDR_STATUS    = 6'h02;
  localparam logic [5:0]  ADDR_RECORDS   = 6'h03;
  localparam logic [5:0]  ADDR_DROPPED   = 6'h04;
  localparam logic [5:0]  ADDR_BEATS     = 6'h05;

  localparam logic [31:0] ID_VALUE       = 32'h4D44_4554;
  localparam logic [31:0] CTRL_RESET     = 32'h0000_0901;
  localparam logic [31:0] CTRL_MASK      = 32'h0000_0F11;
  localparam logic [31:0] CTRL_LABELS    = 32'h0000_0010;

  localparam int          SRC_FULL       = 0;
  localparam int          SRC_RANDOM     = 1;
  localparam int          SRC_PACED      = 2;

  localparam int          SINK_READY     = 0;
  localparam int          SINK_HOLD      = 1;
  localparam int          SINK_RANDOM    = 2;
  localparam int          SINK_MANUAL    = 3;

  // ==========================================================================
  // Ports and design
  // ==========================================================================

  logic         clk;
  logic         rst_n;
  logic [127:0] in_data;
  logic         in_valid;
  logic         in_last;
  logic         in_ready;
  logic [127:0] out_data;
  logic         out_valid;
  logic         out_ready;
  logic         cfg_clk;
  logic         cfg_rst_n;
  logic         reg_req;
  logic         reg_we;
  logic [5:0]   reg_addr;
  logic [31:0]  reg_wdata;
  logic [31:0]  reg_rdata;
  logic         reg_ack;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  mdet dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_data   (in_data),
    .in_valid  (in_valid),
    .in_last   (in_last),
    .in_ready  (in_ready),
    .out_data  (out_data),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .cfg_clk   (cfg_clk),
    .cfg_rst_n (cfg_rst_n),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_rdata (reg_rdata),
    .reg_ack   (reg_ack),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================

  // Run
  string        test_name    = "";
  real          clk_period   = 0.943;
  int           error_count  = 0;
  int           printed_count = 0;
  bit           core_armed   = 1'b0;
  bit           cfg_armed    = 1'b0;
  longint       edge_count   = 0;
  realtime      last_clk_rise = 0.0;
  int           clk_low_ps   = 472;
  int           clk_high_ps  = 471;

  // Cases
  logic [575:0] rec_mem [CAPACITY];
  logic [119:0] llr_mem [CAPACITY];
  int           case_base [string];
  int           case_size [string];
  int           mem_used     = 0;

  // Source
  logic [127:0] src_data  [$];
  bit           src_last  [$];
  bit           src_first [$];
  int           src_tag   [$];
  int           src_mode     = SRC_FULL;
  int           src_valid_pct = 100;
  int           src_gap_left = 0;
  longint       paced_next   = 0;
  int           paced_period = SLOT;

  // Sink
  int           sink_mode    = SINK_READY;
  int           sink_run_left = 0;
  bit           sink_level   = 1'b1;

  // Expected beats and model
  int           exp_index [$];
  longint       exp_edge  [$];
  bit           exp_probe [$];
  logic [7:0]   seq_expected = 8'd0;
  int           frame_beats  = 0;
  longint       model_records = 0;
  longint       model_dropped = 0;
  longint       model_beats  = 0;
  int           beats_checked = 0;
  int           records_kept = 0;
  int           records_dropped = 0;
  bit           beats_forbidden = 1'b0;

  // Throughput and latency
  bit           ctrl_run     = 1'b1;
  int           latencies [$];
  longint       ready_low_edge = 0;
  bit           spacing_on   = 1'b0;
  longint       spacing_prev = -1;
  longint       spacing_first = -1;
  int           spacing_expected = SLOT;
  int           spacing_beats = 0;

  // Core port checks
  bit           hold_pending = 1'b0;
  logic [127:0] hold_data    = '0;
  int           in_ready_low_run = 0;

  // Reset edges: E counts the edges that sample a reset input low, R the
  // edges that sample it high again, up to R3
  int           core_low_edges  = 0;
  int           core_high_edges = 0;
  bit           core_in_reset   = 1'b0;
  bit           core_partial    = 1'b0;
  int           cfg_low_edges   = 0;
  int           cfg_high_edges  = 0;
  bit           cfg_in_reset    = 1'b0;

  // Register port
  bit           access_open  = 1'b0;
  bit           access_we    = 1'b0;
  bit           ack_seen     = 1'b0;
  logic [31:0]  ack_data     = '0;
  int           ack_count    = 0;
  bit           ack_prev     = 1'b0;
  bit           rdata_hold_on = 1'b0;
  logic [31:0]  rdata_hold   = '0;
  realtime      t_req_rise   = 0.0;
  realtime      t_req_fall   = 0.0;
  realtime      t_ack_rise   = 0.0;
  realtime      t_ack_fall   = 0.0;

  // ==========================================================================
  // Reporting
  // ==========================================================================

  function automatic void fail(input string message);
    error_count++;
    printed_count++;
    if (printed_count <= PRINT_LIMIT)
      $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
    else if (printed_count == PRINT_LIMIT + 1)
      $display("BENCH FAIL further errors are counted but not printed");
  endfunction

  function automatic void note(input string message);
    $display("bench: %s", message);
  endfunction

  function automatic string record_name(input int index);
    foreach (case_base[name])
      if (index >= case_base[name] && index < case_base[name] + case_size[name])
        return $sformatf("%s record %0d", name, index - case_base[name]);
    return $sformatf("record %0d", index);
  endfunction

  function automatic string llr_difference(input logic [119:0] got, input logic [119:0] want);
    string text = "";
    int    shown = 0;
    for (int p = 0; p < 24; p++)
      if (got[5*p +: 5] !== want[5*p +: 5] && shown < 4) begin
        text = {text, $sformatf(" p%0d %0d/%0d", p, $signed(got[5*p +: 5]), $signed(want[5*p +: 5]))};
        shown++;
      end
    return text;
  endfunction

  function automatic logic [127:0] random_beat();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  // ==========================================================================
  // Case files
  // ==========================================================================

  // Lines of exactly the given number of hex digits; -1 for a missing file,
  // and bad_line is the first line of another form
  function automatic int count_lines(input string path, input int digits, output int bad_line);
    int    fd;
    int    lines = 0;
    string line;
    bad_line = -1;
    fd = $fopen(path, "r");
    if (fd == 0) return -1;
    while ($fgets(line, fd) != 0) begin
      int length = line.len();
      while (length > 0 && (line[length-1] == "\n" || line[length-1] == "\r" || line[length-1] == " "))
        length--;
      if (length == 0) continue;
      if (length != digits) begin
        bad_line = lines + 1;
        break;
      end
      lines++;
    end
    $fclose(fd);
    return lines;
  endfunction

  function automatic bit case_file_ok(input string path, input int digits, input int records);
    int bad_line;
    int lines = count_lines(path, digits, bad_line);
    if (lines < 0)
      fail($sformatf("%s is missing", path));
    else if (bad_line > 0)
      fail($sformatf("%s line %0d is not %0d hex digits", path, bad_line, digits));
    else if (records >= 0 && lines != records)
      fail($sformatf("%s holds %0d lines, %0d expected", path, lines, records));
    return lines >= 0 && bad_line < 0 && (records < 0 || lines == records);
  endfunction

  task automatic load_case(input string name);
    string       path;
    logic [31:0] length [1];
    int          records;
    if (case_base.exists(name)) return;
    path = {"tests/cases/", name};
    if (!case_file_ok({path, ".len.hex"}, 8, 1)) return;
    length[0] = '0;
    $readmemh({path, ".len.hex"}, length);
    records = int'(length[0]);
    if (records < 1 || records > CAPACITY - mem_used) begin
      fail($sformatf("%s: record count %0d does not fit", name, records));
      return;
    end
    if (!case_file_ok({path, ".rec.hex"}, 144, records)) return;
    if (!case_file_ok({path, ".llr.hex"}, 30, records)) return;
    $readmemh({path, ".rec.hex"}, rec_mem, mem_used, mem_used + records - 1);
    $readmemh({path, ".llr.hex"}, llr_mem, mem_used, mem_used + records - 1);
    case_base[name] = mem_used;
    case_size[name] = records;
    mem_used += records;
    note($sformatf("loaded %s, %0d records", name, records));
  endtask

  function automatic bit case_ready(input string name);
    return case_base.exists(name);
  endfunction

  // ==========================================================================
  // Source
  // ==========================================================================

  task automatic push_beat(input logic [127:0] data, input bit last, input bit first, input int tag);
    src_data.push_back(data);
    src_last.push_back(last);
    src_first.push_back(first);
    src_tag.push_back(tag);
  endtask

  // Upper half of beat 4 carries noise, which the block must ignore
  task automatic push_record(input int index);
    for (int k = 0; k < RECORD_BEATS - 1; k++)
      push_beat(rec_mem[index][128*k +: 128], 1'b0, k == 0, -1);
    push_beat({random_beat()[127:64], rec_mem[index][575:512]}, 1'b1, 1'b0, index);
  endtask

  // A record of the wrong length, with in_last on its final beat only
  task automatic push_malformed(input int beats, input int index);
    for (int k = 0; k < beats; k++) begin
      logic [127:0] data = (k < RECORD_BEATS - 1) ? rec_mem[index][128*k +: 128] : random_beat();
      push_beat(data, k == beats - 1, k == 0, -1);
    end
  endtask

  task automatic push_case(input string name, input int first, input int count, input bit reverse = 1'b0);
    int size;
    if (!case_ready(name)) return;
    size = case_size[name];
    for (int i = 0; i < count; i++) begin
      int number = reverse ? (first + count - 1 - i) : (first + i);
      push_record(case_base[name] + (number % size));
    end
  endtask

  always @(negedge clk) begin : source
    bit drive;
    drive = 1'b0;
    if (src_data.size() > 0) begin
      case (src_mode)
        SRC_FULL:
          drive = 1'b1;
        SRC_RANDOM:
          if (src_gap_left > 0)
            src_gap_left--;
          else if ($urandom_range(999) < 4)
            src_gap_left = $urandom_range(120, 10);
          else
            drive = $urandom_range(99) < src_valid_pct;
        SRC_PACED:
          drive = !src_first[0] || (edge_count + 1 >= paced_next);
        default:
          drive = 1'b0;
      endcase
    end
    if (drive) begin
      in_valid = 1'b1;
      in_data  = src_data[0];
      in_last  = src_last[0];
    end else begin
      in_valid = 1'b0;
      in_data  = random_beat();
      in_last  = 1'($urandom_range(1));
    end
    scan_in = 8'($urandom);
  end

  // ==========================================================================
  // Sink
  // ==========================================================================

  always @(negedge clk) begin : sink
    case (sink_mode)
      SINK_READY:
        out_ready = 1'b1;
      SINK_HOLD:
        out_ready = 1'b0;
      SINK_RANDOM: begin
        if (sink_run_left == 0) begin
          sink_level    = 1'($urandom_range(1));
          sink_run_left = sink_level ? $urandom_range(24, 1) : $urandom_range(48, 1);
        end else begin
          sink_run_left--;
        end
        out_ready = sink_level && ($urandom_range(7) != 0);
      end
      default: ;
    endcase
  end

  // ==========================================================================
  // Core port monitor
  // ==========================================================================

  task automatic model_core_reset();
    exp_index.delete();
    exp_edge.delete();
    exp_probe.delete();
    seq_expected  = 8'd0;
    frame_beats   = 0;
    model_records = 0;
    model_dropped = 0;
    model_beats   = 0;
    hold_pending  = 1'b0;
    spacing_prev  = -1;
    ctrl_run      = CTRL_RESET[0];
  endtask

  function automatic void take_input_beat();
    int           tag;
    bit           last;
    bit           first;
    logic [127:0] data;
    bit           probe;
    if (src_data.size() == 0) begin
      fail("in_valid and in_ready high with no beat queued in the bench");
      return;
    end
    data  = src_data.pop_front();
    last  = src_last.pop_front();
    first = src_first.pop_front();
    tag   = src_tag.pop_front();
    if (first) paced_next = edge_count + paced_period;
    frame_beats++;
    if (in_last) begin
      if (frame_beats == RECORD_BEATS && tag >= 0) begin
        probe = exp_index.size() == 0 && ctrl_run;
        exp_index.push_back(tag);
        exp_edge.push_back(edge_count);
        exp_probe.push_back(probe);
        model_records++;
        records_kept++;
      end else begin
        if (frame_beats == RECORD_BEATS)
          fail("bench sent a malformed record of five beats");
        if (model_dropped < 64'hFFFF) model_dropped++;
        records_dropped++;
      end
      frame_beats = 0;
    end
  endfunction

  function automatic void take_output_beat();
    int     index;
    longint kept;
    bit     probe;
    int     latency;
    model_beats++;
    beats_checked++;
    if (beats_forbidden)
      fail("LLR beat while no subcarrier may start");
    if (exp_index.size() == 0) begin
      fail($sformatf("unexpected LLR beat, sequence count 0x%02h", out_data[127:120]));
    end else begin
      index = exp_index.pop_front();
      kept  = exp_edge.pop_front();
      probe = exp_probe.pop_front();
      if (out_data[119:0] !== llr_mem[index])
        fail($sformatf("%s: LLR mismatch (position got/expected)%s; got %h expected %h",
                       record_name(index), llr_difference(out_data[119:0], llr_mem[index]),
                       out_data[119:0], llr_mem[index]));
      if (out_data[127:120] !== seq_expected)
        fail($sformatf("%s: sequence count 0x%02h, expected 0x%02h", record_name(index),
                       out_data[127:120], seq_expected));
      if (probe && ready_low_edge < kept) begin
        latency = int'(edge_count - (kept + START_DELAY));
        if (latencies.size() == 0)
          note($sformatf("latency of %s at an idle buffer: %0d cycles", record_name(index), latency));
        if (latency != LATENCY_IDLE)
          fail($sformatf("latency of %s at an idle buffer is %0d cycles, the interface specification gives %0d",
                         record_name(index), latency, LATENCY_IDLE));
        if (latency > LATENCY_LIMIT)
          fail($sformatf("latency %0d cycles exceeds the specification's %0d", latency, LATENCY_LIMIT));
        latencies.push_back(latency);
      end
    end
    seq_expected++;
    if (spacing_on) begin
      if (spacing_prev >= 0 && edge_count - spacing_prev != spacing_expected)
        fail($sformatf("LLR beats %0d cycles apart, expected %0d", edge_count - spacing_prev,
                       spacing_expected));
      if (spacing_prev < 0) spacing_first = edge_count;
      spacing_prev = edge_count;
      spacing_beats++;
    end
  endfunction

  function automatic string reset_edge_name(input bit level, input int low_edges, input int high_edges);
    return level ? $sformatf("R%0d", high_edges) : $sformatf("E%0d", low_edges);
  endfunction

  always @(posedge clk) begin : core_monitor
    bit quiet;
    edge_count    = edge_count + 1;
    last_clk_rise = $realtime;

    // Reset edges
    if (!rst_n) begin
      if (core_low_edges < 1000000) core_low_edges++;
      core_high_edges = 0;
      core_in_reset   = 1'b1;
    end else if (core_high_edges < 1000000) begin
      core_high_edges++;
    end
    quiet = core_in_reset && (rst_n ? core_high_edges <= 2 : core_low_edges >= RESET_EDGES);

    if (core_armed) begin
      if (core_in_reset && rst_n && core_high_edges == 1 && core_low_edges < RESET_EDGES)
        fail($sformatf("bench held rst_n low for %0d edges, under the minimum of %0d", core_low_edges, RESET_EDGES));

      // The logic is reset at E3, after the transfers of E1 and E2
      if (!rst_n && core_low_edges == RESET_EDGES) begin
        core_partial = frame_beats != 0;
        model_core_reset();
      end

      if (quiet) begin
        if (in_ready !== 1'b0 || out_valid !== 1'b0)
          fail($sformatf("in_ready %b and out_valid %b at edge %s of a core reset, both must be low from E3 to R2",
                         in_ready, out_valid, reset_edge_name(rst_n, core_low_edges, core_high_edges)));
        hold_pending = 1'b0;
      end else begin
        if ($isunknown(in_ready) || $isunknown(out_valid))
          fail("in_ready or out_valid unknown outside reset");
        if (core_in_reset && rst_n && core_high_edges == 3 && in_ready !== 1'b1)
          fail("in_ready low in the cycle after R2 of a core reset");

        // Streams
        if (in_valid && in_ready) take_input_beat();
        if (hold_pending) begin
          if (!out_valid)
            fail("out_valid fell while out_ready was low");
          else if (out_data !== hold_data)
            fail("out_data changed while out_ready was low");
        end
        if (out_valid && out_ready) take_output_beat();
        hold_pending = out_valid && !out_ready;
        hold_data    = out_data;
        if (!out_ready) ready_low_edge = edge_count;
        in_ready_low_run = in_ready ? 0 : in_ready_low_run + 1;
      end
    end

    if (rst_n && core_high_edges >= 3) begin
      core_in_reset  = 1'b0;
      core_low_edges = 0;
    end
  end

  // ==========================================================================
  // Port outputs launched by their own clock
  // ==========================================================================

  // Edge times follow from the clock generators, so the check does not
  // depend on the order of events within a time step
  // The time is read in a statement of its own: Verilator drops its
  // fraction in a declaration's initial value
  function automatic bit rise_now(input longint first_ps, input longint period_ps);
    realtime now;
    longint  now_ps;
    now    = $realtime;
    now_ps = longint'(now * 1000.0);
    return now_ps >= first_ps && (now_ps - first_ps) % period_ps == 0;
  endfunction

  // Only the first few are printed, so that the other checks of a run
  // still show
  int port_changes = 0;

  function automatic void port_change(input string message);
    port_changes++;
    if (port_changes <= 4) fail(message);
    else                   error_count++;
  endfunction

  always @(in_ready, out_valid)
    if (core_armed)
      assert (rise_now(clk_low_ps, clk_low_ps + clk_high_ps))
      else port_change($sformatf("in_ready %b, out_valid %b changed between rising edges of clk", in_ready, out_valid));

  always @(reg_ack)
    if (cfg_armed)
      assert (rise_now(longint'(CFG_PERIOD * 500.0), longint'(CFG_PERIOD * 1000.0)))
      else port_change($sformatf("reg_ack %b changed between rising edges of cfg_clk", reg_ack));

  // ==========================================================================
  // Register port monitor
  // ==========================================================================

  always @(posedge reg_ack) t_ack_rise = $realtime;
  always @(negedge reg_ack) t_ack_fall = $realtime;

  always @(posedge cfg_clk) begin : cfg_monitor
    bit quiet;

    // Reset edges
    if (!cfg_rst_n) begin
      if (cfg_low_edges < 1000000) cfg_low_edges++;
      cfg_high_edges = 0;
      cfg_in_reset   = 1'b1;
    end else if (cfg_high_edges < 1000000) begin
      cfg_high_edges++;
    end
    quiet = cfg_in_reset && (cfg_rst_n ? cfg_high_edges <= 2 : cfg_low_edges >= RESET_EDGES);
    if (cfg_armed && cfg_in_reset && cfg_rst_n && cfg_high_edges == 1 && cfg_low_edges < RESET_EDGES)
      fail($sformatf("bench held cfg_rst_n low for %0d edges, under the minimum of %0d", cfg_low_edges, RESET_EDGES));
    if (cfg_armed && quiet && reg_ack !== 1'b0)
      fail($sformatf("reg_ack %b at edge %s of a register-port reset, it must be low from E3 to R2",
                     reg_ack, reset_edge_name(cfg_rst_n, cfg_low_edges, cfg_high_edges)));
    if (cfg_rst_n && cfg_high_edges >= 3) begin
      cfg_in_reset  = 1'b0;
      cfg_low_edges = 0;
    end

    if (cfg_armed && cfg_rst_n && !quiet) begin
      if ($isunknown(reg_ack))
        fail("reg_ack unknown outside reset");
      if (rdata_hold_on && reg_rdata !== rdata_hold)
        fail($sformatf("reg_rdata changed from 0x%08h to 0x%08h before the next access", rdata_hold, reg_rdata));
      if (reg_ack && !ack_prev) begin
        if (!access_open || !reg_req) begin
          fail("reg_ack rose with no open request");
        end else begin
          ack_seen    = 1'b1;
          ack_data    = reg_rdata;
          access_open = 1'b0;
          ack_count++;
          if (!access_we) begin
            rdata_hold    = reg_rdata;
            rdata_hold_on = 1'b1;
          end
        end
      end
      if (!reg_ack && ack_prev && reg_req)
        fail("reg_ack fell while reg_req was still high");
    end
    ack_prev = reg_ack;
  end

  // ==========================================================================
  // Register port driver
  // ==========================================================================

  // Requests change on the falling edge of cfg_clk. The budget runs from the
  // rising edge that first samples the change.
  function automatic realtime access_budget();
    return CFG_PERIOD / 2.0 + BUDGET_CFG * CFG_PERIOD + BUDGET_CLK * clk_period + 0.001;
  endfunction

  task automatic reg_raise(input logic we, input logic [5:0] addr, input logic [31:0] data);
    int waited = 0;
    @(negedge cfg_clk);
    while (reg_ack && waited < ACK_LIMIT) begin
      @(negedge cfg_clk);
      waited++;
    end
    if (reg_ack) fail("reg_ack still high before a new request");
    reg_we        = we;
    reg_addr      = addr;
    reg_wdata     = data;
    reg_req       = 1'b1;
    access_we     = we;
    access_open   = 1'b1;
    ack_seen      = 1'b0;
    rdata_hold_on = 1'b0;
    t_req_rise    = $realtime;
  endtask

  // keep, where not negative, is the number of cfg_clk cycles for which the
  // request stays high after the acknowledge
  task automatic reg_complete(output logic [31:0] data, input bit timed, input int keep = -1);
    int waited = 0;
    int linger;
    do begin
      @(negedge cfg_clk);
      waited++;
    end while (!ack_seen && waited < ACK_LIMIT);
    if (!ack_seen) begin
      fail($sformatf("no acknowledge for the access (reg_we %0d) to address 0x%02h", reg_we, reg_addr));
      reg_req     = 1'b0;
      access_open = 1'b0;
      data        = 'x;
      return;
    end
    data = ack_data;
    if (timed && t_ack_rise - t_req_rise > access_budget())
      fail($sformatf("reg_ack rose %0.3f ns after reg_req, over the %0.3f ns budget",
                     t_ack_rise - t_req_rise, access_budget()));

    // The requester may keep reg_req high for a while after the acknowledge
    linger = ($urandom_range(3) == 0) ? $urandom_range(8, 3) : $urandom_range(1);
    if (keep >= 0)   linger = keep;
    else if (!timed) linger = 0;
    repeat (linger) @(negedge cfg_clk);
    reg_req    = 1'b0;
    t_req_fall = $realtime;
    waited     = 0;
    while (reg_ack && waited < ACK_LIMIT) begin
      @(negedge cfg_clk);
      waited++;
    end
    if (reg_ack)
      fail("reg_ack stays high after the fall of reg_req");
    else if (timed && t_ack_fall - t_req_fall > access_budget())
      fail($sformatf("reg_ack fell %0.3f ns after reg_req, over the %0.3f ns budget",
                     t_ack_fall - t_req_fall, access_budget()));
  endtask

  task automatic reg_write(input logic [5:0] addr, input logic [31:0] data, input bit timed = 1'b1);
    logic [31:0] unused;
    reg_raise(1'b1, addr, data);
    reg_complete(unused, timed);
    case (addr)
      ADDR_CTRL:    ctrl_run      = data[0];
      ADDR_RECORDS: model_records = 0;
      ADDR_DROPPED: model_dropped = 0;
      ADDR_BEATS:   model_beats   = 0;
      default: ;
    endcase
  endtask

  task automatic reg_read(input logic [5:0] addr, output logic [31:0] data, input bit timed = 1'b1);
    reg_raise(1'b0, addr, '0);
    reg_complete(data, timed);
  endtask

  task automatic reg_expect(input logic [5:0] addr, input logic [31:0] want, input string what);
    logic [31:0] data;
    reg_read(addr, data);
    if (data !== want)
      fail($sformatf("%s: address 0x%02h reads 0x%08h, expected 0x%08h", what, addr, data, want));
  endtask

  task automatic check_counters(input string what);
    reg_expect(ADDR_RECORDS, 32'(model_records), {what, ", RECORDS_IN"});
    reg_expect(ADDR_DROPPED, 32'(model_dropped), {what, ", RECORDS_DROPPED"});
    reg_expect(ADDR_BEATS,   32'(model_beats),   {what, ", SUBCARRIERS_OUT"});
  endtask

  // ==========================================================================
  // Resets and waits
  // ==========================================================================

  task automatic wait_clk(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  // near_edge lets the reset input fall just before a rising edge, which
  // then is E1, in place of the falling edge
  task automatic core_reset(input int cycles, input bit near_edge = 1'b0);
    @(negedge clk);
    if (near_edge) #(clk_low_ps / 1000.0 - NEAR_EDGE_NS);
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
  endtask

  // The requester shares the register port's reset, so its request drops too
  task automatic cfg_reset(input int cycles, input bit near_edge = 1'b0);
    @(negedge cfg_clk);
    if (near_edge) #(CFG_PERIOD / 2.0 - NEAR_EDGE_NS);
    cfg_rst_n     = 1'b0;
    reg_req       = 1'b0;
    access_open   = 1'b0;
    rdata_hold_on = 1'b0;
    repeat (cycles) @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
  endtask

  task automatic wait_drain(input int limit, input string what);
    int waited = 0;
    while ((src_data.size() > 0 || exp_index.size() > 0) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (src_data.size() > 0 || exp_index.size() > 0)
      fail($sformatf("%s: %0d beats still queued and %0d LLR beats missing after %0d cycles",
                     what, src_data.size(), exp_index.size(), limit));
  endtask

  task automatic wait_idle(input string what);
    logic [31:0] status;
    int          tries = 0;
    wait_drain(20000, what);
    do begin
      reg_read(ADDR_STATUS, status);
      tries++;
    end while (status[0] && tries < 20);
    if (status !== 32'h0)
      fail($sformatf("%s: STATUS reads 0x%08h when idle, expected 0", what, status));
  endtask

  task automatic wait_beats(input int count, input int limit, input string what);
    int waited = 0;
    while (beats_checked < count && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (beats_checked < count)
      fail($sformatf("%s: %0d LLR beats after %0d cycles, expected %0d", what, beats_checked, limit, count));
  endtask

  // ==========================================================================
  // Run: sustained workload
  // ==========================================================================

  task automatic run_workload();
    int  count;
    real mean;
    load_case("workload");
    if (!case_ready("workload")) return;
    count         = case_size["workload"];
    src_mode      = SRC_FULL;
    sink_mode     = SINK_READY;
    spacing_on    = 1'b1;
    push_case("workload", 0, count);
    wait_drain(count * SLOT + 2000, "workload");
    spacing_on = 1'b0;
    if (spacing_beats != count || latencies.size() == 0) begin
      fail($sformatf("workload: %0d beats timed and %0d latencies taken, expected %0d and at least 1",
                     spacing_beats, latencies.size(), count));
      return;
    end
    mean = real'(spacing_prev - spacing_first) / real'(count - 1);
    $display("FIGURE cycles_per_subcarrier %0.3f", mean);
    $display("FIGURE latency_cycles %0d", latencies[0]);
  endtask

  // ==========================================================================
  // Run: back-pressure and input gaps
  // ==========================================================================

  task automatic run_stall();
    int          count;
    logic [31:0] status;
    load_case("workload");
    if (!case_ready("workload")) return;
    count     = case_size["workload"];
    src_mode  = SRC_FULL;
    sink_mode = SINK_HOLD;
    push_case("workload", 0, count);

    // Fill the output FIFO and then the buffer
    wait_clk(FIFO_BEATS * SLOT + 400);
    if (in_ready_low_run < 100)
      fail("in_ready is not held low after the output FIFO and the buffer filled");
    reg_read(ADDR_STATUS, status);
    if (status !== 32'h0000_8003)
      fail($sformatf("STATUS reads 0x%08h with the FIFO and buffer full, expected 0x00008003", status));
    if (beats_checked != 0)
      fail("LLR beats left while out_ready was low");
    note($sformatf("%0d records taken before in_ready fell", records_kept));

    // Drain under random back-pressure and input gaps
    src_mode      = SRC_RANDOM;
    src_valid_pct = 60;
    sink_mode     = SINK_RANDOM;
    wait_drain(count * SLOT + 4000, "stall");
    sink_mode = SINK_READY;
  endtask

  // ==========================================================================
  // Run: paced source in blocks, and a sweep of start spacings
  // ==========================================================================

  task automatic paced_block(input int first, input int count);
    spacing_on    = 1'b1;
    spacing_prev  = -1;
    spacing_beats = 0;
    push_case("workload", first, count);
    wait_drain(count * SLOT + 2000, $sformatf("block of %0d records", count));
    spacing_on = 1'b0;
    if (spacing_beats != count)
      fail($sformatf("block of %0d records gave %0d beats", count, spacing_beats));
    else
      note($sformatf("block of %0d records: mean spacing %0.3f cycles", count,
                     real'(spacing_prev - spacing_first) / real'(count - 1)));
  endtask

  task automatic run_rate();
    load_case("workload");
    if (!case_ready("workload")) return;
    src_mode  = SRC_PACED;
    sink_mode = SINK_READY;
    paced_block(0, 150);
    wait_clk(300);
    paced_block(150, 300);
    wait_clk(300);

    // Sweep of start spacings
    for (int period = SLOT + 1; period <= SLOT + 13; period++) begin
      paced_period     = period;
      spacing_expected = period;
      paced_block(450 + 6 * (period - SLOT - 1), 6);
    end
    paced_period     = SLOT;
    spacing_expected = SLOT;
    wait_clk(300);
  endtask

  // ==========================================================================
  // Run: layer order
  // ==========================================================================

  task automatic run_order_pair();
    load_case("order_pair");
    load_case("workload");
    if (!case_ready("order_pair") || !case_ready("workload")) return;
    src_mode   = SRC_FULL;
    sink_mode  = SINK_READY;
    spacing_on = 1'b1;
    push_case("order_pair", 0, case_size["order_pair"]);
    push_case("order_pair", 0, case_size["order_pair"]);
    push_case("workload", 0, case_size["workload"], 1'b1);
    wait_drain((case_size["workload"] + 8) * SLOT + 2000, "order_pair");
    spacing_on = 1'b0;
  endtask

  // ==========================================================================
  // Run: one case at full rate
  // ==========================================================================

  task automatic run_case(input string name);
    int first_beat;
    load_case(name);
    if (!case_ready(name)) return;
    src_mode     = SRC_FULL;
    sink_mode    = SINK_READY;
    spacing_on   = 1'b1;
    spacing_prev = -1;
    first_beat   = beats_checked;
    push_case(name, 0, case_size[name]);
    wait_drain(case_size[name] * SLOT + 2000, name);
    spacing_on = 1'b0;
    if (beats_checked - first_beat != case_size[name])
      fail($sformatf("%s: %0d LLR beats for %0d records", name, beats_checked - first_beat, case_size[name]));
  endtask

  // ==========================================================================
  // Run: saturation, empty sets and the LLR shift
  // ==========================================================================

  task automatic run_saturate_shift();
    string names  [5] = '{"saturate", "shift0", "shift1", "shift15", "labels"};
    int    shifts [5] = '{9, 0, 1, 15, 9};
    bit    labels [5] = '{0, 0, 0, 0, 1};
    foreach (names[i]) load_case(names[i]);
    src_mode  = SRC_FULL;
    sink_mode = SINK_READY;
    foreach (names[i]) begin
      logic [31:0] ctrl = 32'h1 | (32'(labels[i]) << 4) | (32'(shifts[i]) << 8);
      if (!case_ready(names[i])) continue;
      wait_idle({"before ", names[i]});
      reg_write(ADDR_CTRL, ctrl);
      reg_expect(ADDR_CTRL, ctrl, {"CTRL before ", names[i]});
      push_case(names[i], 0, case_size[names[i]]);
      wait_drain(case_size[names[i]] * SLOT + 2000, names[i]);
    end
    wait_idle("after the shift cases");
    reg_write(ADDR_CTRL, CTRL_RESET);
  endtask

  // ==========================================================================
  // Run: core reset during a register access
  // ==========================================================================

  // Classes of the handshake at the reset: request open, acknowledged with the
  // request high, request low with the acknowledge high, access complete
  int phase_count [4];

  // Access performed before the reset, after it, or either
  localparam int DONE_BEFORE = 0;
  localparam int DONE_AFTER  = 1;
  localparam int DONE_EITHER = 2;
  int done_count [3];
  string done_name [3] = '{"performed before", "performed after", "performed before or after"};
  int held_count;

  task automatic access_reset_trial(input bit we, input int offset, input int hold, input int keep = -1);
    logic [31:0] value;
    logic [31:0] data;
    logic [31:0] ctrl;
    realtime     t_assert;
    realtime     t_release;
    realtime     t_raise;
    realtime     ack_rise;
    realtime     req_fall;
    realtime     ack_fall;
    int          phase;
    int          done;
    int          acks;
    string       what;

    value = 32'h0000_0001 | (32'(1 + offset % 8) << 8);
    if (!we) reg_write(ADDR_CTRL, value);
    acks = ack_count;
    reg_raise(we, ADDR_CTRL, value);
    t_raise   = t_req_rise;
    t_assert  = 0.0;
    t_release = 0.0;
    fork
      begin
        repeat (offset) @(negedge clk);
        rst_n    = 1'b0;
        t_assert = $realtime;
        repeat (hold) @(negedge clk);
        rst_n     = 1'b1;
        t_release = $realtime;
      end
      reg_complete(data, 1'b0, keep);
    join
    repeat (6) @(negedge cfg_clk);
    if (ack_count != acks + 1)
      fail($sformatf("reset at +%0d clk: %0d acknowledges for one request", offset, ack_count - acks));

    // Handshake phase at the assertion
    ack_rise = t_ack_rise;
    req_fall = t_req_fall;
    ack_fall = t_ack_fall;
    if (t_assert < ack_rise)      phase = 0;
    else if (t_assert < req_fall) phase = 1;
    else if (t_assert < ack_fall) phase = 2;
    else                          phase = 3;
    phase_count[phase]++;
    if (ack_rise < t_assert && req_fall > t_release) held_count++;

    // No access is performed in reset, so an acknowledge before the release
    // means the access came before the reset. An access performed before the
    // reset is acknowledged within the round-trip budget, because the
    // acknowledge is outside the core reset, so a later one came after it.
    if (ack_rise < t_release)                      done = DONE_BEFORE;
    else if (ack_rise - t_raise > access_budget()) done = DONE_AFTER;
    else                                           done = DONE_EITHER;
    done_count[done]++;
    what = we ? "write" : "read";
    what = $sformatf("%s with a core reset at +%0d clk (phase %0d, %s)", what, offset, phase,
                     done_name[done]);
    if ($test$plusargs("trace"))
      note($sformatf("%s: request %0.3f, reset %0.3f to %0.3f, ack %0.3f to %0.3f, request fall %0.3f",
                     what, t_raise, t_assert, t_release, ack_rise, ack_fall, req_fall));

    // A write made before the reset is undone and never repeated
    if (we) begin
      reg_read(ADDR_CTRL, ctrl);
      if (done == DONE_BEFORE && ctrl !== CTRL_RESET)
        fail($sformatf("%s: CTRL 0x%08h, expected the reset value 0x%08h%s", what, ctrl, CTRL_RESET,
                       ctrl === value ? ", the write was repeated after the reset" : ""));
      else if (done == DONE_AFTER && ctrl !== value)
        fail($sformatf("%s: CTRL 0x%08h, expected 0x%08h", what, ctrl, value));
      else if (ctrl !== CTRL_RESET && ctrl !== value)
        fail($sformatf("%s: CTRL 0x%08h, expected 0x%08h or 0x%08h", what, ctrl, CTRL_RESET, value));
    end else begin
      if (done == DONE_BEFORE && data !== value)
        fail($sformatf("%s: 0x%08h, expected 0x%08h", what, data, value));
      else if (done == DONE_AFTER && data !== CTRL_RESET)
        fail($sformatf("%s: 0x%08h, expected the reset value 0x%08h", what, data, CTRL_RESET));
      else if (data !== CTRL_RESET && data !== value)
        fail($sformatf("%s: 0x%08h, expected 0x%08h or 0x%08h", what, data, CTRL_RESET, value));
    end
  endtask

  // A write acknowledged, then a core reset of the minimum length while
  // reg_req stays high
  task automatic held_write_trial();
    logic [31:0] value = 32'h0000_0A01;
    logic [31:0] data;
    int          acks;
    int          waited = 0;
    acks = ack_count;
    reg_raise(1'b1, ADDR_CTRL, value);
    while (!ack_seen && waited < ACK_LIMIT) begin
      @(negedge cfg_clk);
      waited++;
    end
    if (!ack_seen) fail("no acknowledge for the write before the core reset");
    core_reset(RESET_EDGES);
    repeat (2) @(negedge cfg_clk);
    if (reg_ack !== 1'b1)
      fail("reg_ack low after a core reset while reg_req is high");
    reg_complete(data, 1'b0, HELD_CFG);
    if (ack_count != acks + 1)
      fail($sformatf("write held across a core reset: %0d acknowledges", ack_count - acks));
    reg_read(ADDR_CTRL, data);
    if (data !== CTRL_RESET)
      fail($sformatf("CTRL 0x%08h after a core reset that followed the write's acknowledge, expected 0x%08h%s",
                     data, CTRL_RESET, data === value ? ", the write was repeated after the reset" : ""));
    reg_expect(ADDR_ID, ID_VALUE, "read after the write held across a core reset");
  endtask

  // A request raised while the core is in reset waits for the release and
  // is performed against reset values
  task automatic request_in_reset_trial(input bit we);
    logic [31:0] value = 32'h0000_0C01;
    logic [31:0] data;
    realtime     t_release;
    int          acks;
    string       what = we ? "write raised in a core reset" : "read raised in a core reset";
    reg_write(ADDR_CTRL, 32'h0000_0300);
    acks = ack_count;
    @(negedge clk);
    rst_n = 1'b0;
    repeat (RESET_EDGES + 1) @(negedge clk);
    reg_raise(we, ADDR_CTRL, we ? value : '0);
    repeat (BUDGET_CFG) @(negedge cfg_clk);
    repeat (BUDGET_CLK) @(negedge clk);
    rst_n     = 1'b1;
    t_release = $realtime;
    reg_complete(data, 1'b0);
    if (ack_count != acks + 1)
      fail($sformatf("%s: %0d acknowledges", what, ack_count - acks));
    if (t_ack_rise < t_release)
      fail($sformatf("%s: acknowledged at %0.3f ns, before the release at %0.3f ns", what, t_ack_rise, t_release));
    if (we) begin
      reg_expect(ADDR_CTRL, value, what);
    end else if (data !== CTRL_RESET) begin
      fail($sformatf("%s: CTRL 0x%08h, expected the reset value 0x%08h", what, data, CTRL_RESET));
    end
  endtask

  task automatic run_reset_access();
    realtime span;
    int      offsets;
    int      ack_offset;
    int      hold;
    src_mode  = SRC_FULL;
    sink_mode = SINK_READY;

    // Round trip of an undisturbed write
    reg_write(ADDR_CTRL, 32'h0000_0501);
    span       = t_ack_fall - t_req_rise + CFG_PERIOD;
    offsets    = int'(span / clk_period) + 4;
    ack_offset = int'((t_ack_rise - t_req_rise) / clk_period);
    hold       = int'(5.0 * CFG_PERIOD / clk_period) + 1;
    note($sformatf("undisturbed access: acknowledge after %0.3f ns, %0d reset offsets", t_ack_rise - t_req_rise, offsets));
    reg_write(ADDR_CTRL, CTRL_RESET);

    // Reset offsets over the whole handshake
    foreach (phase_count[i]) phase_count[i] = 0;
    foreach (done_count[i]) done_count[i] = 0;
    for (int offset = 0; offset < offsets; offset++)
      access_reset_trial(1'b1, offset, hold);
    for (int offset = 0; offset < offsets; offset += 3)
      access_reset_trial(1'b0, offset, hold);
    note($sformatf("core resets with the request open %0d, acknowledged %0d, request low %0d, after the access %0d",
                   phase_count[0], phase_count[1], phase_count[2], phase_count[3]));
    if (phase_count[0] < 2 || phase_count[1] == 0 || phase_count[2] == 0)
      fail("the reset offsets did not reach every phase of the handshake");

    // Writes whose request stays high after the acknowledge, so that a reset
    // after the acknowledge ends with the request still high
    held_count = 0;
    for (int offset = ack_offset - 4; offset < ack_offset + 24; offset += 2)
      access_reset_trial(1'b1, offset, hold, HELD_CFG);
    note($sformatf("accesses performed before the core reset %0d, after it %0d, either %0d",
                   done_count[DONE_BEFORE], done_count[DONE_AFTER], done_count[DONE_EITHER]));
    note($sformatf("core resets after the acknowledge that ended with the write still requested: %0d", held_count));
    if (held_count == 0)
      fail("no core reset after the acknowledge ended with the write still requested");
    if (done_count[DONE_BEFORE] == 0 || done_count[DONE_AFTER] == 0)
      fail("the reset offsets did not give accesses both before and after the reset");

    held_write_trial();
    request_in_reset_trial(1'b1);
    request_in_reset_trial(1'b0);

    // An access raised in the first cfg_clk cycle after the reset ends
    for (int trial = 0; trial < 3; trial++) begin
      reg_write(ADDR_CTRL, 32'h0000_0300);
      @(negedge clk);
      rst_n = 1'b0;
      repeat (6 + trial) @(negedge clk);
      rst_n = 1'b1;
      @(posedge clk);
      @(posedge clk);
      reg_expect(ADDR_CTRL, CTRL_RESET, "first access after a core reset");
      reg_write(ADDR_CTRL, 32'h0000_0701);
      reg_expect(ADDR_CTRL, 32'h0000_0701, "second access after a core reset");
    end
    reg_write(ADDR_CTRL, CTRL_RESET);

    // The datapath still works
    load_case("workload");
    if (case_ready("workload")) begin
      push_case("workload", 0, 8);
      wait_drain(8 * SLOT + 1000, "records after the reset trials");
    end
  endtask

  // ==========================================================================
  // Run: register reset values after a core reset
  // ==========================================================================

  task automatic run_reset_regs();
    logic [31:0] status;
    load_case("workload");
    if (!case_ready("workload")) return;
    src_mode  = SRC_FULL;
    sink_mode = SINK_HOLD;

    // Six beats held in the FIFO, one framing error
    push_case("workload", 0, 6);
    push_malformed(3, case_base["workload"]);
    wait_clk(6 * SLOT + 200);
    reg_expect(ADDR_STATUS, 32'h0000_0601, "six beats held");

    // Non-reset values everywhere
    reg_write(ADDR_CTRL, 32'h0000_0500);
    reg_expect(ADDR_CTRL, 32'h0000_0500, "CTRL written");
    sink_mode = SINK_MANUAL;
    repeat (3) begin
      @(negedge clk);
      out_ready = 1'b1;
      @(negedge clk);
      out_ready = 1'b0;
    end
    wait_clk(4);
    reg_write(ADDR_RECORDS, 32'hFFFF_FFFF);
    push_case("workload", 6, 2);
    wait_clk(100);
    reg_expect(ADDR_STATUS,  32'h0000_0301, "three beats held, two records waiting");
    reg_expect(ADDR_RECORDS, 32'd2, "RECORDS_IN after a clear");
    reg_expect(ADDR_DROPPED, 32'd1, "RECORDS_DROPPED");
    reg_expect(ADDR_BEATS,   32'd3, "SUBCARRIERS_OUT");

    // Core reset alone
    sink_mode = SINK_HOLD;
    core_reset(8);
    wait_clk(4);
    reg_expect(ADDR_ID,      ID_VALUE,   "ID after a core reset");
    reg_expect(ADDR_CTRL,    CTRL_RESET, "CTRL after a core reset");
    reg_expect(ADDR_STATUS,  32'h0,      "STATUS after a core reset");
    reg_expect(ADDR_RECORDS, 32'h0,      "RECORDS_IN after a core reset");
    reg_expect(ADDR_DROPPED, 32'h0,      "RECORDS_DROPPED after a core reset");
    reg_expect(ADDR_BEATS,   32'h0,      "SUBCARRIERS_OUT after a core reset");
    reg_expect(6'h06,        32'h0,      "unmapped address after a core reset");
    reg_expect(6'h3F,        32'h0,      "unmapped address after a core reset");

    // Traffic resumes with the sequence count at 0
    sink_mode = SINK_READY;
    push_case("workload", 10, 4);
    wait_drain(4 * SLOT + 1000, "records after the core reset");
  endtask

  // ==========================================================================
  // Run: resets during traffic
  // ==========================================================================

  // Phases: request open, acknowledged with the request high, request low
  // with the acknowledge high, no access
  task automatic cfg_reset_trial(input int phase, input bit near_edge, input logic [5:0] next_addr,
                                 input logic [31:0] next_value);
    logic [31:0] data;
    int          acks;
    int          waited = 0;
    acks = ack_count;
    if (phase < 3) reg_raise(1'b0, ADDR_ID, '0);
    if (phase == 0) @(negedge cfg_clk);
    if (phase >= 1 && phase <= 2) begin
      while (!ack_seen && waited < ACK_LIMIT) begin
        @(negedge cfg_clk);
        waited++;
      end
      if (!ack_seen) fail($sformatf("no acknowledge before the register-port reset (phase %0d)", phase));
    end
    if (phase == 2) begin
      reg_req    = 1'b0;
      t_req_fall = $realtime;
      @(negedge cfg_clk);
      if (!reg_ack) note("reg_ack already low before the register-port reset");
    end
    cfg_reset(RESET_EDGES, near_edge);

    // New request in the first cycle after R2
    @(posedge cfg_clk);
    @(posedge cfg_clk);
    reg_raise(1'b0, next_addr, '0);
    reg_complete(data, 1'b0);
    if (data !== next_value)
      fail($sformatf("first read after a register-port reset (phase %0d): 0x%08h, expected 0x%08h",
                     phase, data, next_value));
    repeat (8) @(negedge cfg_clk);
    if (ack_count - acks != 1 + ((phase == 1 || phase == 2) ? 1 : 0))
      fail($sformatf("register-port reset in phase %0d: %0d acknowledges", phase, ack_count - acks));
    reg_expect(ADDR_ID, ID_VALUE, "second read after a register-port reset");
  endtask

  // Core reset while a record streams in, beats_in beats into it. The QR
  // unit is not reset and resumes mid-record, so the rest of the record
  // arrives as a short record that must be dropped and counted.
  task automatic core_reset_trial(input int first, input int beats_in, input bit near_edge, input int hold,
                                  input bit with_read);
    logic [31:0] data;
    int          waited = 0;
    string       what;
    what = $sformatf("core reset %0d beats into a record, rst_n falling %s", beats_in,
                     near_edge ? "just before an edge" : "mid-cycle");
    push_case("workload", first, 40);
    wait_beats(beats_checked + 1, 2000, {"before the ", what});
    core_partial = 1'b0;
    if (with_read) reg_raise(1'b0, ADDR_ID, '0);

    // The read leaves the bench on a cfg_clk edge, so the beat count is
    // taken again on a falling clk edge before rst_n is timed from it
    @(negedge clk);
    while (frame_beats != beats_in && waited < 200) begin
      @(negedge clk);
      waited++;
    end
    if (frame_beats != beats_in) fail($sformatf("%s: no record reached that beat", what));
    if (near_edge) #(clk_low_ps / 1000.0 - NEAR_EDGE_NS);
    else           #(clk_low_ps / 2000.0);
    if (!(in_valid && in_ready))
      fail($sformatf("%s: in_valid %b and in_ready %b when rst_n fell", what, in_valid, in_ready));
    rst_n = 1'b0;
    repeat (hold) @(negedge clk);
    rst_n = 1'b1;
    if (with_read) begin
      reg_complete(data, 1'b0);
      if (data !== ID_VALUE)
        fail($sformatf("%s: read raised before it returns 0x%08h", what, data));
    end
    wait_drain(40 * SLOT + 2000, {"records after the ", what});
    if (!core_partial)
      fail($sformatf("%s: no record was partly received at E3", what));
    reg_expect(ADDR_DROPPED, 32'd1, {"short record after the ", what});
    check_counters({"after the ", what});
  endtask

  task automatic run_reset_traffic();
    load_case("workload");
    if (!case_ready("workload")) return;
    src_mode  = SRC_FULL;
    sink_mode = SINK_READY;

    // Core resets in mid-record; the source is not reset
    core_reset_trial(0,   1, 1'b1, RESET_EDGES,     1'b0);
    core_reset_trial(40,  2, 1'b0, RESET_EDGES + 2, 1'b1);
    core_reset_trial(80,  2, 1'b1, RESET_EDGES + 9, 1'b0);
    core_reset_trial(120, 1, 1'b0, RESET_EDGES + 1, 1'b0);

    // Register-port resets while the datapath streams
    spacing_on   = 1'b1;
    spacing_prev = -1;
    push_case("workload", 160, 60);
    wait_beats(beats_checked + 4, 1000, "before the register-port resets");
    for (int phase = 0; phase < 8; phase++)
      cfg_reset_trial(phase % 4, phase >= 4, ADDR_DROPPED, 32'd1);
    wait_drain(60 * SLOT + 2000, "records across the register-port resets");
    spacing_on = 1'b0;

    // Core reset with beats held under back-pressure
    sink_mode = SINK_RANDOM;
    push_case("workload", 220, 30);
    wait_beats(beats_checked + 10, 4000, "before the second core reset");
    core_reset(5, 1'b1);
    wait_drain(30 * SLOT + 4000, "records after the back-pressure core reset");
    sink_mode = SINK_READY;
  endtask

  // ==========================================================================
  // Run: framing errors
  // ==========================================================================

  task automatic run_framing();
    int base;
    load_case("workload");
    if (!case_ready("workload")) return;
    base      = case_base["workload"];
    src_mode  = SRC_FULL;
    sink_mode = SINK_READY;

    // Each length other than five, between good records
    push_malformed(2, base + 1);
    push_record(base + 0);
    push_malformed(3, base + 2);
    push_record(base + 1);
    push_malformed(7, base + 3);
    push_record(base + 2);
    push_malformed(1, base + 4);
    push_record(base + 3);
    push_malformed(6, base + 5);
    push_malformed(4, base + 6);
    push_record(base + 4);
    push_malformed(10, base + 7);
    push_record(base + 5);
    wait_drain(12 * SLOT + 1000, "fixed framing errors");
    check_counters("after the fixed framing errors");
    reg_write(ADDR_DROPPED, 32'hFFFF_FFFF);
    reg_expect(ADDR_DROPPED, 32'h0, "RECORDS_DROPPED after a clear");

    // Random framing errors with input gaps
    src_mode      = SRC_RANDOM;
    src_valid_pct = 60;
    for (int i = 0; i < 48; i++) begin
      if ($urandom_range(3) == 0) begin
        int beats = $urandom_range(9, 1);
        if (beats == RECORD_BEATS) beats = 6;
        push_malformed(beats, base + i);
      end
      push_record(base + 6 + i);
    end
    wait_drain(48 * SLOT + 4000, "random framing errors");
  endtask

  // ==========================================================================
  // Run: register map
  // ==========================================================================

  // Wait until the next falling edge of cfg_clk, where a request is raised,
  // falls at a fixed phase against clk. The clock-domain crossing then takes
  // the same number of clk cycles in every trial.
  task automatic align_cfg_phase();
    real half   = CFG_PERIOD / 2.0;
    real shift  = half - clk_period * $floor(half / clk_period);
    real step   = CFG_PERIOD - clk_period * $floor(CFG_PERIOD / clk_period);
    real target = clk_period - shift / 2.0;
    if (shift < clk_period / 2.0) target = (clk_period - shift) / 2.0;
    for (int tries = 0; tries < 400; tries++) begin
      real phase;
      @(negedge cfg_clk);
      phase = $realtime - last_clk_rise + step;
      if (phase >= clk_period) phase -= clk_period;
      if (phase - target < 0.06 && target - phase < 0.06) return;
    end
    fail("no cfg_clk edge found at the wanted phase against clk");
  endtask

  // The counter starts at 0 in every trial. A read sees 1 while the beat comes
  // before the access, a clear leaves 1 once the beat comes with or after it.
  task automatic event_sweep(input bit clear, input int trials, output int boundary);
    logic [31:0] data;
    logic [31:0] start_value;
    string       what;
    what        = clear ? "clear" : "read";
    start_value = clear ? 32'd0 : 32'd1;
    boundary    = -1;
    for (int offset = 0; offset < trials; offset++) begin
      if (!clear) reg_write(ADDR_BEATS, 32'h0);
      align_cfg_phase();
      reg_raise(clear, ADDR_BEATS, clear ? random_beat()[31:0] : 32'h0);
      fork
        begin
          repeat (offset + 1) @(negedge clk);
          out_ready = 1'b1;
          @(negedge clk);
          out_ready = 1'b0;
        end
        reg_complete(data, 1'b1);
      join
      if (clear) begin
        reg_read(ADDR_BEATS, data);
        model_beats = data;
      end
      if (data !== start_value && data !== 32'(!start_value[0]))
        fail($sformatf("%s sweep at +%0d clk: SUBCARRIERS_OUT reads %0d", what, offset, data));
      else if (data !== start_value && boundary < 0)
        boundary = offset;
      else if (data === start_value && boundary >= 0)
        fail($sformatf("%s sweep at +%0d clk: SUBCARRIERS_OUT reads %0d after the boundary at +%0d",
                       what, offset, data, boundary));
    end
    if (boundary <= 0)
      fail($sformatf("the %s sweep did not span the access (boundary +%0d)", what, boundary));
  endtask

  task automatic run_regmap();
    int trials;
    int read_edge;
    int clear_edge;

    // Reset values and unmapped addresses
    reg_expect(ADDR_ID,      ID_VALUE,   "ID");
    reg_expect(ADDR_CTRL,    CTRL_RESET, "CTRL reset value");
    reg_expect(ADDR_STATUS,  32'h0,      "STATUS idle");
    reg_expect(ADDR_RECORDS, 32'h0,      "RECORDS_IN reset value");
    reg_expect(ADDR_DROPPED, 32'h0,      "RECORDS_DROPPED reset value");
    reg_expect(ADDR_BEATS,   32'h0,      "SUBCARRIERS_OUT reset value");
    for (int addr = 6; addr < 64; addr++)
      reg_expect(6'(addr), 32'h0, "unmapped address");

    // Writes that must be ignored or masked
    reg_write(ADDR_ID, 32'h0);
    reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
    reg_write(6'h06, 32'hFFFF_FFFF);
    reg_write(6'h2A, 32'hFFFF_FFFF);
    reg_write(6'h3F, 32'hFFFF_FFFF);
    reg_expect(ADDR_ID,     ID_VALUE,   "ID after writes");
    reg_expect(ADDR_STATUS, 32'h0,      "STATUS after writes");
    reg_expect(ADDR_CTRL,   CTRL_RESET, "CTRL after writes elsewhere");
    reg_expect(6'h06, 32'h0, "unmapped address after a write");
    reg_expect(6'h2A, 32'h0, "unmapped address after a write");
    reg_expect(6'h3F, 32'h0, "unmapped address after a write");
    reg_write(ADDR_CTRL, 32'hFFFF_FFFF);
    reg_expect(ADDR_CTRL, CTRL_MASK, "CTRL written with ones");
    reg_write(ADDR_CTRL, 32'h0);
    reg_expect(ADDR_CTRL, 32'h0, "CTRL written with zeros");
    reg_write(ADDR_CTRL, ~CTRL_LABELS);
    reg_expect(ADDR_CTRL, CTRL_MASK & ~CTRL_LABELS, "CTRL written with ones but labels");
    reg_write(ADDR_CTRL, CTRL_LABELS);
    reg_expect(ADDR_CTRL, CTRL_LABELS, "CTRL.labels written alone");
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      logic [31:0] single = 32'h1 << bit_index;
      if (CTRL_MASK[bit_index]) continue;
      reg_write(ADDR_CTRL, CTRL_RESET | single);
      reg_expect(ADDR_CTRL, CTRL_RESET, $sformatf("CTRL bit %0d written", bit_index));
    end
    reg_write(ADDR_CTRL, 32'h0000_0900);

    load_case("workload");
    if (!case_ready("workload")) return;
    src_mode  = SRC_FULL;
    sink_mode = SINK_READY;

    // CTRL.run low holds records in the buffer
    beats_forbidden = 1'b1;
    push_case("workload", 0, 4);
    wait_clk(400);
    reg_expect(ADDR_STATUS,  32'h0000_0001, "records waiting with CTRL.run low");
    reg_expect(ADDR_RECORDS, 32'd4, "RECORDS_IN with CTRL.run low");
    beats_forbidden = 1'b0;
    reg_write(ADDR_CTRL, CTRL_RESET);
    wait_drain(4 * SLOT + 1000, "records after CTRL.run rose");
    reg_expect(ADDR_STATUS,  32'h0, "STATUS after the records left");
    reg_expect(ADDR_RECORDS, 32'd4, "RECORDS_IN");
    reg_expect(ADDR_BEATS,   32'd4, "SUBCARRIERS_OUT");

    // Clear by a write of any data
    reg_write(ADDR_RECORDS, 32'h1234_5678);
    reg_write(ADDR_BEATS, 32'h0);
    reg_expect(ADDR_RECORDS, 32'h0, "RECORDS_IN after a clear");
    reg_expect(ADDR_BEATS,   32'h0, "SUBCARRIERS_OUT after a clear");

    // Beats held in the FIFO for the sweeps
    trials    = int'((BUDGET_CFG * CFG_PERIOD) / clk_period) + 8;
    sink_mode = SINK_MANUAL;
    out_ready = 1'b0;
    push_case("workload", 4, 2 * trials);
    wait_clk(2 * trials * SLOT + 200);
    reg_expect(ADDR_STATUS, 32'h1 | (32'(2 * trials) << 8), "beats held for the sweeps");

    // One beat leaves at a swept cycle during a read, then during a clear
    event_sweep(1'b0, trials, read_edge);
    event_sweep(1'b1, trials, clear_edge);
    note($sformatf("a beat at +%0d clk or later misses a read, at +%0d clk or later survives a clear",
                   read_edge, clear_edge));
    if (clear_edge > read_edge)
      fail($sformatf("a beat in the cycle of the clearing write is lost (read boundary +%0d, clear boundary +%0d)",
                     read_edge, clear_edge));
    sink_mode = SINK_READY;
    wait_drain(1000, "after the sweeps");
  endtask

  // ==========================================================================
  // Run: event counters past their lower half
  // ==========================================================================

  localparam longint HALF_COUNT     = 64'h1_0000;
  localparam int     OFFSET_RECORDS = 300;
  localparam int     READ_SPACING   = 4096;
  localparam int     TOP_UP         = 256;

  int long_next = 0;

  function automatic longint counter_model(input logic [5:0] addr);
    case (addr)
      ADDR_RECORDS: return model_records;
      ADDR_DROPPED: return model_dropped;
      default:      return model_beats;
    endcase
  endfunction

  // A read taken while records stream may see any count between the bench's
  // counts at the request and at the acknowledge
  task automatic bounded_read(input logic [5:0] addr, input string name);
    logic [31:0] data;
    longint      low;
    longint      high;
    reg_raise(1'b0, addr, '0);
    low = counter_model(addr);
    reg_complete(data, 1'b1);
    high = counter_model(addr);
    if ($isunknown(data) || longint'(data) < low || longint'(data) > high)
      fail($sformatf("%s reads 0x%08h while streaming, expected 0x%08h to 0x%08h", name, data, low, high));
  endtask

  // Workload records at full rate, queued a block at a time, until every
  // beat has left; LLRs are checked as in every other run
  task automatic long_send(input longint count);
    longint queued;
    longint block;
    int     next_read;
    int     size;
    queued    = 0;
    next_read = beats_checked + READ_SPACING;
    size      = case_size["workload"];
    while (queued < count) begin
      if (src_data.size() < TOP_UP * RECORD_BEATS) begin
        block = (count - queued < TOP_UP) ? count - queued : TOP_UP;
        push_case("workload", long_next, int'(block));
        long_next = (long_next + int'(block)) % size;
        queued   += block;
      end
      if (beats_checked >= next_read) begin
        bounded_read(ADDR_BEATS,   "SUBCARRIERS_OUT");
        bounded_read(ADDR_RECORDS, "RECORDS_IN");
        next_read += READ_SPACING;
      end else begin
        @(negedge clk);
      end
    end
    wait_drain((src_data.size() / RECORD_BEATS + exp_index.size() + 8) * SLOT + 2000,
               $sformatf("%0d records of the long run", count));
  endtask

  task automatic long_drops(input int count);
    for (int i = 0; i < count; i++)
      push_malformed(1, case_base["workload"] + i % case_size["workload"]);
    wait_drain(2 * count + 2000, $sformatf("%0d one-beat records", count));
  endtask

  // Exact counts with the streams stopped. The bench's own counts must also
  // match the intended values, so a slip in the run's arithmetic fails too.
  task automatic long_check(input string what, input longint records, input longint beats, input longint dropped);
    logic [31:0] records_read;
    logic [31:0] beats_read;
    logic [31:0] dropped_read;
    if (model_records != records || model_beats != beats || model_dropped != dropped)
      fail($sformatf("%s: bench counted %0d records, %0d beats and %0d dropped, the run intends %0d, %0d and %0d",
                     what, model_records, model_beats, model_dropped, records, beats, dropped));
    wait_clk(8);
    reg_read(ADDR_RECORDS, records_read);
    reg_read(ADDR_BEATS,   beats_read);
    reg_read(ADDR_DROPPED, dropped_read);
    note($sformatf("%s: RECORDS_IN 0x%08h, SUBCARRIERS_OUT 0x%08h, RECORDS_DROPPED 0x%08h",
                   what, records_read, beats_read, dropped_read));
    if (records_read !== 32'(records))
      fail($sformatf("%s: RECORDS_IN reads 0x%08h, expected 0x%08h", what, records_read, 32'(records)));
    if (beats_read !== 32'(beats))
      fail($sformatf("%s: SUBCARRIERS_OUT reads 0x%08h, expected 0x%08h", what, beats_read, 32'(beats)));
    if (dropped_read !== 32'(dropped))
      fail($sformatf("%s: RECORDS_DROPPED reads 0x%08h, expected 0x%08h", what, dropped_read, 32'(dropped)));
  endtask

  // SUBCARRIERS_OUT and RECORDS_IN count past 2^16 twice, with RECORDS_IN
  // kept OFFSET_RECORDS ahead so that each carry comes on its own. The wrap
  // at 2^32 would take about 1.4e11 cycles and is not reached.
  task automatic run_long_count();
    longint half  = HALF_COUNT;
    longint ahead = OFFSET_RECORDS;
    load_case("workload");
    if (!case_ready("workload")) return;
    src_mode  = SRC_FULL;
    sink_mode = SINK_READY;

    // RECORDS_DROPPED up to its saturation, then cleared
    long_drops(int'(half) - 2);
    long_check("drops below saturation", 0, 0, half - 2);
    long_drops(1);
    long_check("drops at saturation", 0, 0, half - 1);
    long_drops(2);
    long_check("drops past saturation", 0, 0, half - 1);
    reg_write(ADDR_DROPPED, 32'h0);
    long_drops(1);
    long_check("one drop after a clear", 0, 0, 1);

    // RECORDS_IN ahead of SUBCARRIERS_OUT
    long_send(ahead);
    long_check("RECORDS_IN ahead", ahead, ahead, 1);
    reg_write(ADDR_BEATS, random_beat()[31:0]);
    long_check("SUBCARRIERS_OUT cleared", ahead, 0, 1);

    // First carry of RECORDS_IN
    long_send(half - 1 - ahead);
    long_check("RECORDS_IN lower half full", half - 1, half - 1 - ahead, 1);
    long_send(1);
    long_check("RECORDS_IN first carry", half, half - ahead, 1);
    long_send(1);
    long_check("RECORDS_IN after its first carry", half + 1, half + 1 - ahead, 1);

    // First carry of SUBCARRIERS_OUT
    long_send(ahead - 2);
    long_check("SUBCARRIERS_OUT lower half full", half - 1 + ahead, half - 1, 1);
    long_send(1);
    long_check("SUBCARRIERS_OUT first carry", half + ahead, half, 1);
    long_send(1);
    long_check("SUBCARRIERS_OUT after its first carry", half + 1 + ahead, half + 1, 1);

    // RECORDS_IN cleared with its lower half full must restart from 0
    long_send(half - 2 - ahead);
    long_check("RECORDS_IN lower half full again", 2 * half - 1, 2 * half - 1 - ahead, 1);
    reg_write(ADDR_RECORDS, random_beat()[31:0]);
    long_check("RECORDS_IN cleared", 0, 2 * half - 1 - ahead, 1);
    long_send(1);
    long_check("RECORDS_IN after the clear", 1, 2 * half - ahead, 1);

    // Second carry of SUBCARRIERS_OUT, into bit 17
    long_send(ahead - 1);
    long_check("SUBCARRIERS_OUT lower half full again", ahead, 2 * half - 1, 1);
    long_send(1);
    long_check("SUBCARRIERS_OUT second carry", ahead + 1, 2 * half, 1);
    long_send(1);
    long_check("SUBCARRIERS_OUT after its second carry", ahead + 2, 2 * half + 1, 1);
    note($sformatf("long run ends at clk edge %0d", edge_count));
  endtask

  // ==========================================================================
  // Run end
  // ==========================================================================

  task automatic finish_run();
    wait_drain(20000, "end of run");
    wait_clk(2 * SLOT);
    if (rst_n && cfg_rst_n) begin
      reg_expect(ADDR_STATUS, 32'h0, "STATUS at the end of the run");
      check_counters("end of run");
    end
    note($sformatf("%0d LLR beats checked, %0d records kept, %0d dropped, %0d register accesses",
                   beats_checked, records_kept, records_dropped, ack_count));
    if (port_changes > 0)
      note($sformatf("%0d port output changes between rising edges of their clock", port_changes));
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors in run %s", error_count, test_name);
    $finish;
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  // The long run gets a limit in cycles of its own clock
  initial begin : watchdog
    real   limit;
    real   period;
    string name;
    if (!$value$plusargs("watchdog_ns=%f", limit)) begin
      limit = WATCHDOG_NS;
      if ($value$plusargs("test=%s", name) && name == "long_count") begin
        if (!$value$plusargs("period_ns=%f", period)) period = 0.943;
        limit = LONG_CYCLES * period;
      end
    end
    #(limit);
    fail($sformatf("watchdog: run %s still going after %0.0f ns", test_name, limit));
    $display("BENCH FAIL %0d errors in run %s", error_count, test_name);
    $finish;
  end

  initial begin : main
    int  seed;

    // Inputs idle
    clk       = 1'b0;
    cfg_clk   = 1'b0;
    rst_n     = 1'b1;
    cfg_rst_n = 1'b1;
    in_data   = '0;
    in_valid  = 1'b0;
    in_last   = 1'b0;
    out_ready = 1'b0;
    reg_req   = 1'b0;
    reg_we    = 1'b0;
    reg_addr  = '0;
    reg_wdata = '0;
    scan_en   = 1'b0;
    scan_in   = '0;

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 0.943;
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    note($sformatf("run %s, clk period %0.3f ns", test_name, clk_period));

    // Clocks
    clk_high_ps = int'($floor(clk_period * 500.0));
    clk_low_ps  = int'($floor(clk_period * 1000.0 + 0.5)) - clk_high_ps;
    fork
      forever begin
        #(clk_low_ps / 1000.0)  clk = 1'b1;
        #(clk_high_ps / 1000.0) clk = 1'b0;
      end
      forever begin
        #(CFG_PERIOD / 2.0) cfg_clk = 1'b1;
        #(CFG_PERIOD / 2.0) cfg_clk = 1'b0;
      end
    join_none

    // Power-on reset; outputs are judged only once it has acted
    #0.2;
    rst_n     = 1'b0;
    cfg_rst_n = 1'b0;
    repeat (4) @(posedge cfg_clk);
    model_core_reset();
    core_armed = 1'b1;
    cfg_armed  = 1'b1;
    @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge cfg_clk);

    case (test_name)
      "workload":       run_workload();
      "stall":          run_stall();
      "rate":           run_rate();
      "order_pair":     run_order_pair();
      "edge": begin
        run_case("edge");
        run_case("negative");
        run_case("children");
      end
      "badorder":       run_case("badorder");
      "saturate_shift": run_saturate_shift();
      "reset_access":   run_reset_access();
      "reset_regs":     run_reset_regs();
      "reset_traffic":  run_reset_traffic();
      "framing":        run_framing();
      "regmap":         run_regmap();
      "long_count":     run_long_count();
      default:          fail($sformatf("unknown run %s", test_name));
    endcase
    finish_run();
  end

endmodule
