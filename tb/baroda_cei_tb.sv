// Baroda-CEI top-level testbench

// counts from the power monitors bound into the SRAM macros and clock gates
package baroda_cei_tb_power;
  event census;
  int macros;
  int raw_banks;
  int gates;
  int fit_gates;
  int raw_reads;
  int raw_writes;
  int idle_edges;
  int fit_edges;
endpackage

module baroda_cei_tb;
  import cei_pkg::LANES;

  // register map
  localparam logic [15:0] CTRL = 16'h0000;
  localparam logic [15:0] NOISE_SEL = 16'h0004;
  localparam logic [15:0] SIGMA2 = 16'h0008;
  localparam logic [15:0] CONV_THRESH = 16'h000C;
  localparam logic [15:0] STATUS = 16'h0010;
  localparam logic [15:0] AXI_STATUS = 16'h0014;
  localparam logic [15:0] COUNTS = 16'h0018;
  localparam logic [15:0] MODEL_C0 = 16'h0020;
  localparam logic [15:0] MODEL_C1 = 16'h0024;
  localparam logic [15:0] MODEL_C2 = 16'h0028;
  localparam logic [15:0] LAST_CORRECTION = 16'h002C;
  localparam logic [15:0] COEF = 16'h8000;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // status bits
  localparam int ACTIVE_VALID = 0;
  localparam int ACTIVE_SET = 1;
  localparam int SET_BUSY = 2;
  localparam int CONV_EXCEEDED = 3;
  localparam int ERR_SHORT = 8;
  localparam int ERR_LONG = 9;
  localparam int ERR_ORPHAN_Y = 10;
  localparam int ERR_REPEATED_X = 11;
  localparam int ERR_OVERRUN = 12;
  localparam logic [31:0] ERROR_BITS = 32'h0000_1F00;

  // schedule limits
  localparam int PAIR_SPACING = 3328;
  localparam int SYMBOL_SPACING = 1664;
  localparam int FIRST_BEAT_GAP = 600;
  localparam int FIRST_COEF_LIMIT = 1250;
  localparam int SET_LIMIT = 1250 + 2048 / LANES;
  localparam int FRESH_STEP = (LANES == 2) ? 1 : 2;
  // cycles from a replay's start to its first word on the east port
  localparam int REPLAY_FIRST_WORD = 4;
  // the longest wait from a taken request to its replay's start once ACTIVE_VALID is set: the
  // window opens two cycles after the last fresh word, 3,221 cycles after the last beat at one lane
  localparam int REPLAY_WAIT_LIMIT = (LANES == 1) ? 3223 : SET_LIMIT + 2;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int AXI_RESET_CYCLES = 8;
  localparam int STATUS_RESET_CYCLES = 48;

  // access and clock gate windows, in cycles after a pair's last beat
  localparam int RAW_READ_FIRST = 3;
  localparam int RAW_READ_LAST = 550;
  localparam int FIT_GATE_FIRST = 2;
  localparam int FIT_GATE_LAST = (LANES == 2) ? 2175 : 3201;
  localparam int MACRO_COUNT = 26;
  localparam int RAW_BANK_COUNT = 8;

  // bench allowances, in clk cycles
  localparam int START_ALLOWANCE = 16;
  localparam int OPEN_ALLOWANCE = 64;
  localparam int AXI_TIMEOUT = 400;

  // ports
  logic clk;
  logic aclk;
  logic rst_n;
  logic aresetn;
  logic pil_valid;
  logic pil_first;
  logic pil_ypol;
  logic [95:0] pil_data;
  logic coef_valid;
  logic coef_replay;
  logic [9:0] coef_bin;
  logic [95:0] coef_data;
  logic model_valid;
  logic [71:0] model_data;
  logic rpl_req;
  logic rpl_busy;
  logic s_axi_awvalid;
  logic s_axi_awready;
  logic [15:0] s_axi_awaddr;
  logic s_axi_wvalid;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  logic s_axi_bvalid;
  logic s_axi_bready;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid;
  logic s_axi_arready;
  logic [15:0] s_axi_araddr;
  logic s_axi_rvalid;
  logic s_axi_rready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  baroda_cei dut (.*);

  // run settings
  string test_name;
  string cases_dir;
  real period_ns;
  int seed;
  longint cycle;
  int errors;
  string first_error;

  // case store
  string case_names[12] = '{"workload", "delay_one", "edge_phase", "high_noise", "no_converge", "ripple", "rounding",
                             "full_scale", "taps_2", "taps_5", "extreme", "reciprocal"};
  typedef struct {
    string name;
    int first_set;
    int sets;
    logic [2:0] noise_sel;
    logic [15:0] sigma2;
    logic [31:0] conv_thresh;
  } case_t;

  case_t cases[$];
  logic [95:0] pilot_store[$];
  logic [95:0] coef_store[$];
  logic [71:0] model_store[$];
  logic [35:0] status_store[$];

  // sets expected on the east port
  typedef struct {
    int set;
    longint last_beat;
    bit model_seen;
  } expect_t;

  expect_t expect_queue[$];

  // east port monitor state
  bit monitor_on;
  int active_set;
  bit fresh_active;
  int fresh_set;
  int fresh_next;
  longint fresh_last;
  longint fresh_first;
  longint fresh_beat;
  bit replay_active;
  int replay_set;
  int replay_next;
  bit request_held;
  longint last_replay_word;
  bit model_previous;
  int max_first_cycles;
  int max_set_cycles;
  int sets_done;
  int replays_done;
  int requests_taken;
  int busy_tail;
  longint done_last[$];
  int replay_log_set[$];
  longint replay_log_start[$];

  // core reset tracking
  bit rst_seen_low;
  longint rst_fall;
  longint rst_rise;

  // register interface state
  int commits_expected;
  int drops_expected;
  int active_set_bit;

  // pilot port state
  bit idle_random;

  // macro and clock gate monitor state
  typedef struct {
    longint first;
    longint last;
  } window_t;

  window_t read_windows[$];
  window_t fit_windows[$];
  bit power_on;
  bit macros_watched;
  bit fit_watched;
  bit rst_sampled_low;
  longint rst_window_first;
  longint rst_window_last;
  longint raw_read_total;
  longint raw_write_total;
  longint fit_edge_total;

  // ------------------------------------------------------------------
  // reporting

  function automatic void fail(string text);
    errors++;
    if (errors == 1)
      first_error = text;
    if (errors <= 12)
      $error("cycle %0d: %s", cycle, text);
    else if (errors == 13)
      $display("cycle %0d: further mismatches are counted only", cycle);
  endfunction

  task automatic finish_run(string reason);
    if (reason != "")
      fail(reason);
    if (macros_watched)
      $display("run %s: %0d raw bank writes and %0d raw bank reads", test_name, raw_write_total, raw_read_total);
    if (fit_watched)
      $display("run %s: %0d fit clock edges", test_name, fit_edge_total);
    $display("run %s: %0d cycles, %0d sets, %0d replays, %0d mismatches",
             test_name, cycle, sets_done, replays_done, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d mismatches, first: %s", errors, first_error);
    $finish;
  endtask

  // ------------------------------------------------------------------
  // clocks

  initial begin
    clk = 1'b0;
    aclk = 1'b0;
    cycle = 0;
    period_ns = 0.714286;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      cycle = cycle + 1;
      clk = 1'b1;
      aclk = ~aclk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // ------------------------------------------------------------------
  // case files

  task automatic read_hex(string path, int digits, ref logic [95:0] values[$]);
    int file;
    int count;
    int line_number;
    string line;
    logic [95:0] value;
    line_number = 0;
    file = $fopen(path, "r");
    if (file == 0) begin
      finish_run($sformatf("cannot open %s", path));
      return;
    end
    while (!$feof(file)) begin
      line = "";
      void'($fgets(line, file));
      line_number++;
      if (line.len() == 0)
        continue;
      if (line[line.len() - 1] == "\n")
        line = line.substr(0, line.len() - 2);
      if (line.len() == 0)
        continue;
      if (line.len() != digits) begin
        finish_run($sformatf("%s: line %0d has %0d digits, expected %0d", path, line_number,
                             line.len(), digits));
        return;
      end
      count = $sscanf(line, "%h", value);
      if (count != 1) begin
        finish_run($sformatf("%s: unreadable line '%s'", path, line));
        return;
      end
      values.push_back(value);
    end
    $fclose(file);
  endtask

  function automatic int find_case(string name);
    foreach (cases[i])
      if (cases[i].name == name)
        return i;
    fail($sformatf("case %s was not loaded", name));
    return 0;
  endfunction

  task automatic load_case(string name, output int index);
    logic [95:0] settings[$];
    logic [95:0] pilots[$];
    logic [95:0] models[$];
    logic [95:0] statuses[$];
    logic [95:0] words[$];
    case_t entry;
    string folder;
    foreach (cases[i])
      if (cases[i].name == name) begin
        index = i;
        return;
      end
    folder = {cases_dir, "/", name};
    read_hex_settings({folder, "/settings.hex"}, settings);
    read_hex({folder, "/pilots.hex"}, 24, pilots);
    read_hex({folder, "/model.hex"}, 18, models);
    read_hex({folder, "/status.hex"}, 9, statuses);
    read_hex({folder, "/coef.hex"}, 24, words);
    entry.name = name;
    entry.sets = models.size();
    if (settings.size() != 3 || entry.sets == 0 || pilots.size() != 128 * entry.sets
        || statuses.size() != entry.sets || words.size() != 1024 * entry.sets) begin
      finish_run($sformatf("case %s: inconsistent files (%0d settings, %0d pilot beats, %0d models, %0d statuses, %0d words)",
                           name, settings.size(), pilots.size(), models.size(), statuses.size(), words.size()));
      return;
    end
    entry.noise_sel = settings[0][2:0];
    entry.sigma2 = settings[1][15:0];
    entry.conv_thresh = settings[2][31:0];
    entry.first_set = model_store.size();
    foreach (pilots[i])
      pilot_store.push_back(pilots[i]);
    foreach (models[i])
      model_store.push_back(models[i][71:0]);
    foreach (statuses[i])
      status_store.push_back(statuses[i][35:0]);
    foreach (words[i])
      coef_store.push_back(words[i]);
    index = cases.size();
    cases.push_back(entry);
    $display("case %s: %0d pairs, NOISE_SEL %0d, SIGMA2 0x%04h, CONV_THRESH 0x%08h",
             name, entry.sets, entry.noise_sel, entry.sigma2, entry.conv_thresh);
  endtask

  // settings.hex has lines of different widths
  task automatic read_hex_settings(string path, ref logic [95:0] values[$]);
    int file;
    string line;
    logic [95:0] value;
    int widths[3] = '{1, 4, 8};
    file = $fopen(path, "r");
    if (file == 0) begin
      finish_run($sformatf("cannot open %s", path));
      return;
    end
    while (!$feof(file)) begin
      line = "";
      void'($fgets(line, file));
      if (line.len() > 0 && line[line.len() - 1] == "\n")
        line = line.substr(0, line.len() - 2);
      if (line.len() == 0)
        continue;
      if (values.size() >= 3 || line.len() != widths[values.size()]
          || $sscanf(line, "%h", value) != 1) begin
        finish_run($sformatf("%s: unexpected line '%s'", path, line));
        return;
      end
      values.push_back(value);
    end
    $fclose(file);
  endtask

  function automatic int set_of(int case_index, int pair);
    return cases[case_index].first_set + pair;
  endfunction

  function automatic logic [95:0] expected_word(int set, int bin);
    return coef_store[set * 1024 + bin];
  endfunction

  // ------------------------------------------------------------------
  // cycle helpers

  // inputs change a quarter period after the edge, away from every sampling edge
  task automatic next_clk();
    @(posedge clk);
    #(period_ns / 4.0);
  endtask

  task automatic next_aclk();
    @(posedge aclk);
    #(period_ns / 4.0);
  endtask

  // the last clk negedge before an aclk rising edge
  task automatic aclk_sample();
    do
      @(negedge clk);
    while (aclk);
  endtask

  // ------------------------------------------------------------------
  // resets

  task automatic pulse_axi_reset(int length);
    next_aclk();
    aresetn = 1'b0;
    repeat (length) next_aclk();
    aresetn = 1'b1;
  endtask

  // both resets are low from time 0, released together after an aclk edge
  task automatic reset_both(int length);
    while (cycle < length)
      next_clk();
    next_aclk();
    rst_n = 1'b1;
    aresetn = 1'b1;
    repeat (8) next_clk();
    monitor_on = 1'b1;
    commits_expected = 0;
    drops_expected = 0;
    active_set_bit = -1;
  endtask

  // ------------------------------------------------------------------
  // register interface master

  // the clk cycle that starts at the aclk edge taking the last read address
  longint read_address_cycle;

  task automatic read_transfer(logic [15:0] address, output logic [31:0] data, output logic [1:0] response,
                          input int ready_delay = 0, output bit aborted);
    int waited;
    logic [31:0] held_data;
    logic [1:0] held_response;
    bit seen;
    aborted = 1'b0;
    data = 32'hDEAD_BEEF;
    response = 2'b11;
    next_aclk();
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    s_axi_rready = (ready_delay == 0);

    // address handshake
    waited = 0;
    do begin
      aclk_sample();
      waited++;
    end while (!(s_axi_arready === 1'b1) && aresetn && waited < AXI_TIMEOUT);
    if (!aresetn) begin
      aborted = 1'b1;
      next_aclk();
      s_axi_arvalid = 1'b0;
      s_axi_rready = 1'b0;
      return;
    end
    if (waited >= AXI_TIMEOUT) begin
      fail($sformatf("read of 0x%04h: arready never came", address));
      next_aclk();
      s_axi_arvalid = 1'b0;
      return;
    end
    read_address_cycle = cycle + 1;
    next_aclk();
    s_axi_arvalid = 1'b0;
    s_axi_araddr = 16'($urandom);

    // data handshake
    waited = 0;
    seen = 1'b0;
    held_data = 32'hDEAD_BEEF;
    held_response = 2'b11;
    forever begin
      aclk_sample();
      if (!aresetn) begin
        aborted = 1'b1;
        break;
      end
      if (s_axi_rvalid === 1'b1) begin
        if (seen && (s_axi_rdata !== held_data || s_axi_rresp !== held_response))
          fail($sformatf("read of 0x%04h: rdata or rresp changed while rvalid waited for rready", address));
        held_data = s_axi_rdata;
        held_response = s_axi_rresp;
        seen = 1'b1;
        if (s_axi_rready)
          break;
      end else if (seen) begin
        fail($sformatf("read of 0x%04h: rvalid fell before rready", address));
        seen = 1'b0;
      end
      if (waited >= AXI_TIMEOUT + ready_delay) begin
        fail($sformatf("read of 0x%04h: rvalid never came (bus hang)", address));
        break;
      end
      next_aclk();
      waited++;
      if (waited >= ready_delay)
        s_axi_rready = 1'b1;
    end
    data = held_data;
    response = held_response;
    next_aclk();
    s_axi_rready = 1'b0;
  endtask

  // order 0: address and data together, 1: address first, 2: data first
  task automatic write_transfer(logic [15:0] address, logic [31:0] data, logic [3:0] strobe,
                           output logic [1:0] response, input int order = 0, input int gap = 0,
                           input int ready_delay = 0, output bit aborted);
    int waited;
    bit address_done;
    bit data_done;
    int address_wait;
    int data_wait;
    aborted = 1'b0;
    response = 2'b11;
    address_wait = (order == 2) ? gap : 0;
    data_wait = (order == 1) ? gap : 0;
    s_axi_bready = 1'b0;
    address_done = 1'b0;
    data_done = 1'b0;
    waited = 0;
    next_aclk();

    // address and data channels, one aclk cycle a step
    while (!(address_done && data_done)) begin
      if (!address_done)
        s_axi_awvalid = (address_wait == 0);
      if (!data_done)
        s_axi_wvalid = (data_wait == 0);
      s_axi_awaddr = address;
      s_axi_wdata = data;
      s_axi_wstrb = strobe;
      aclk_sample();
      if (!aresetn) begin
        aborted = 1'b1;
        break;
      end
      if (!address_done && address_wait == 0 && s_axi_awready === 1'b1)
        address_done = 1'b1;
      if (!data_done && data_wait == 0 && s_axi_wready === 1'b1)
        data_done = 1'b1;
      if (address_wait > 0)
        address_wait--;
      if (data_wait > 0)
        data_wait--;
      next_aclk();
      if (address_done)
        s_axi_awvalid = 1'b0;
      if (data_done)
        s_axi_wvalid = 1'b0;
      waited++;
      if (waited >= AXI_TIMEOUT) begin
        fail($sformatf("write of 0x%04h: awready or wready never came", address));
        break;
      end
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    if (aborted || waited >= AXI_TIMEOUT) begin
      return;
    end

    // response
    waited = 0;
    s_axi_bready = (ready_delay == 0);
    forever begin
      aclk_sample();
      if (!aresetn) begin
        aborted = 1'b1;
        break;
      end
      if (s_axi_bvalid === 1'b1 && s_axi_bready) begin
        response = s_axi_bresp;
        break;
      end
      if (waited >= AXI_TIMEOUT + ready_delay) begin
        fail($sformatf("write of 0x%04h: bvalid never came (bus hang)", address));
        break;
      end
      next_aclk();
      waited++;
      if (waited >= ready_delay)
        s_axi_bready = 1'b1;
    end
    next_aclk();
    s_axi_bready = 1'b0;
  endtask

  // one process a channel carries every transfer
  typedef struct {
    logic [15:0] address;
    logic [31:0] data;
    logic [3:0] strobe;
    int order;
    int gap;
    int ready_delay;
  } transfer_t;

  typedef struct {
    logic [31:0] data;
    logic [1:0] response;
    bit aborted;
  } result_t;

  transfer_t read_queue[$];
  transfer_t write_queue[$];
  result_t read_results[$];
  result_t write_results[$];

  initial begin
    transfer_t request;
    result_t result;
    forever begin
      wait (read_queue.size() > 0);
      request = read_queue[0];
      read_transfer(request.address, result.data, result.response, request.ready_delay, result.aborted);
      read_results.push_back(result);
      void'(read_queue.pop_front());
    end
  end

  initial begin
    transfer_t request;
    result_t result;
    forever begin
      wait (write_queue.size() > 0);
      request = write_queue[0];
      write_transfer(request.address, request.data, request.strobe, result.response, request.order, request.gap,
                     request.ready_delay, result.aborted);
      result.data = 32'h0;
      write_results.push_back(result);
      void'(write_queue.pop_front());
    end
  end

  // procedures shared by the tests
  class step;

    static task automatic wait_cycles(longint count);
      repeat (count) next_clk();
    endtask

    static task automatic wait_until(longint target);
      if (cycle > target)
        fail($sformatf("schedule slipped: cycle %0d is past %0d", cycle, target));
      while (cycle < target)
        next_clk();
    endtask

    static task automatic drive_idle();
      pil_valid = 1'b0;
      pil_first = 1'b0;
      if (idle_random) begin
        pil_ypol = 1'($urandom);
        pil_data = {$urandom, $urandom, $urandom};
      end
    endtask

    // drive one beat in the current cycle
    static task automatic drive_beat(logic first, logic ypol, logic [95:0] data);
      pil_valid = 1'b1;
      pil_first = first;
      pil_ypol = ypol;
      pil_data = data;
    endtask

    // send beats of a symbol from cycle start, with a gap pattern
    static task automatic send_symbol(int set, bit ypol, longint start, int beats = 64, int gaps = 0,
                               output longint last_beat);
      int gap_left;
      wait_until(start);
      for (int beat = 0; beat < beats; beat++) begin
        drive_beat(beat == 0, (beat == 0 || !idle_random) ? ypol : 1'($urandom),
                   pilot_store[set * 128 + (ypol ? 64 : 0) + beat]);
        last_beat = cycle;
        next_clk();
        gap_left = (gaps > 0 && beat < beats - 1 && $urandom_range(3) == 0) ? $urandom_range(gaps) : 0;
        drive_idle();
        while (gap_left > 0) begin
          next_clk();
          gap_left--;
        end
      end
      drive_idle();
    endtask

    // stray beats without pil_first
    static task automatic send_stray(int count, longint start);
      wait_until(start);
      for (int beat = 0; beat < count; beat++) begin
        drive_beat(1'b0, 1'($urandom), {$urandom, $urandom, $urandom});
        next_clk();
      end
      drive_idle();
    endtask

    static task automatic expect_set(int set, longint last_beat);
      expect_t entry;
      read_windows.push_back('{last_beat + 64'(RAW_READ_FIRST), last_beat + 64'(RAW_READ_LAST)});
      fit_windows.push_back('{last_beat + 64'(FIT_GATE_FIRST), last_beat + 64'(FIT_GATE_LAST)});
      entry.set = set;
      entry.last_beat = last_beat;
      entry.model_seen = 1'b0;
      expect_queue.push_back(entry);
      commits_expected++;
    endtask

    // send a pair whose Y ends at y_last and whose X ends symbol_gap cycles earlier
    static task automatic send_pair(int set, longint y_last, int symbol_gap = SYMBOL_SPACING, bit accepted = 1'b1);
      longint x_end;
      longint y_end;
      send_symbol(set, 1'b0, y_last - symbol_gap - 63, 64, 0, x_end);
      send_symbol(set, 1'b1, y_last - 63, 64, 0, y_end);
      if (y_end != y_last)
        fail($sformatf("pair of set %0d ended at %0d, planned %0d", set, y_end, y_last));
      if (accepted)
        expect_set(set, y_end);
    endtask

    static task automatic axi_read(logic [15:0] address, output logic [31:0] data, output logic [1:0] response,
                            input int ready_delay, output bit aborted);
      transfer_t request;
      int ticket;
      request.address = address;
      request.data = 32'h0;
      request.strobe = 4'h0;
      request.order = 0;
      request.gap = 0;
      request.ready_delay = ready_delay;
      ticket = read_results.size() + read_queue.size();
      read_queue.push_back(request);
      wait (read_results.size() > ticket);
      data = read_results[ticket].data;
      response = read_results[ticket].response;
      aborted = read_results[ticket].aborted;
    endtask

    static task automatic axi_write(logic [15:0] address, logic [31:0] data, logic [3:0] strobe,
                             output logic [1:0] response, input int order, input int gap,
                             input int ready_delay, output bit aborted);
      transfer_t request;
      int ticket;
      request.address = address;
      request.data = data;
      request.strobe = strobe;
      request.order = order;
      request.gap = gap;
      request.ready_delay = ready_delay;
      ticket = write_results.size() + write_queue.size();
      write_queue.push_back(request);
      wait (write_results.size() > ticket);
      response = write_results[ticket].response;
      aborted = write_results[ticket].aborted;
    endtask

    static task automatic read_reg(logic [15:0] address, output logic [31:0] data, output logic [1:0] response);
      bit aborted;
      axi_read(address, data, response, 0, aborted);
      if (aborted)
        fail($sformatf("read of 0x%04h cut short by the register reset", address));
    endtask

    static task automatic write_reg(logic [15:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF,
                             logic [1:0] expected = OKAY);
      logic [1:0] response;
      bit aborted;
      axi_write(address, data, strobe, response, 0, 0, 0, aborted);
      if (aborted)
        fail($sformatf("write of 0x%04h cut short by the register reset", address));
      else if (response !== expected)
        fail($sformatf("write of 0x%04h: bresp %b, expected %b", address, response, expected));
    endtask

    // read and compare the bits under mask
    static task automatic check_reg(logic [15:0] address, logic [31:0] expected, logic [31:0] mask = 32'hFFFF_FFFF,
                             string what = "");
      logic [31:0] data;
      logic [1:0] response;
      read_reg(address, data, response);
      if (response !== OKAY)
        fail($sformatf("%s read of 0x%04h: rresp %b, expected OKAY", what, address, response));
      else if ((data & mask) !== (expected & mask))
        fail($sformatf("%s read of 0x%04h: 0x%08h, expected 0x%08h under mask 0x%08h",
                       what, address, data, expected, mask));
    endtask

    static task automatic check_slverr(logic [15:0] address, string what = "");
      logic [31:0] data;
      logic [1:0] response;
      read_reg(address, data, response);
      if (response !== SLVERR || data !== 32'h0)
        fail($sformatf("%s read of 0x%04h: rresp %b data 0x%08h, expected SLVERR and 0",
                       what, address, response, data));
    endtask

    static task automatic read_status(output logic [31:0] data);
      logic [1:0] response;
      read_reg(STATUS, data, response);
      if (response !== OKAY)
        fail($sformatf("STATUS read: rresp %b", response));
    endtask

    static task automatic check_errors(logic [31:0] expected, string what);
      logic [31:0] status;
      read_status(status);
      if ((status & ERROR_BITS) !== expected)
        fail($sformatf("%s: STATUS error bits 0x%04h, expected 0x%04h", what, status & ERROR_BITS, expected));
      if (expected != 0) begin
        write_reg(STATUS, expected);
        read_status(status);
        if ((status & ERROR_BITS) !== 0)
          fail($sformatf("%s: STATUS error bits 0x%04h left after the W1C write", what, status & ERROR_BITS));
      end
    endtask

    static task automatic write_settings(int case_index);
      write_reg(NOISE_SEL, {29'd0, cases[case_index].noise_sel});
      write_reg(SIGMA2, {16'd0, cases[case_index].sigma2});
      write_reg(CONV_THRESH, cases[case_index].conv_thresh);
    endtask

    static task automatic write_garbage_settings();
      write_reg(NOISE_SEL, $urandom);
      write_reg(SIGMA2, $urandom);
      write_reg(CONV_THRESH, $urandom);
    endtask

    // wait for the commit of the set and check the status and model readback
    static task automatic check_commit(int set);
      logic [31:0] data;
      logic [1:0] response;
      logic [71:0] model;
      int polls;
      polls = 0;
      do begin
        read_reg(COUNTS, data, response);
        polls++;
      end while (response === OKAY && data[15:0] != 16'(commits_expected) && polls < 400);
      if (response !== OKAY || data[15:0] != 16'(commits_expected)) begin
        fail($sformatf("set %0d: COUNTS 0x%08h (rresp %b), expected %0d committed", set, data, response,
                       commits_expected));
        return;
      end
      if (data[31:16] != 16'(drops_expected))
        fail($sformatf("set %0d: COUNTS reports %0d dropped pairs, expected %0d", set, data[31:16], drops_expected));
      read_status(data);
      if (!data[ACTIVE_VALID])
        fail($sformatf("set %0d: ACTIVE_VALID low after the commit", set));
      if (active_set_bit >= 0 && data[ACTIVE_SET] == active_set_bit[0])
        fail($sformatf("set %0d: ACTIVE_SET stayed %0d over the commit", set, active_set_bit));
      active_set_bit = data[ACTIVE_SET];
      if (data[CONV_EXCEEDED] !== status_store[set][32])
        fail($sformatf("set %0d: CONV_EXCEEDED %0d, expected %0d", set, data[CONV_EXCEEDED], status_store[set][32]));
      model = model_store[set];
      check_reg(LAST_CORRECTION, status_store[set][31:0], 32'hFFFF_FFFF, $sformatf("set %0d", set));
      check_reg(MODEL_C0, {{8{model[23]}}, model[23:0]}, 32'hFFFF_FFFF, $sformatf("set %0d", set));
      check_reg(MODEL_C1, {{8{model[47]}}, model[47:24]}, 32'hFFFF_FFFF, $sformatf("set %0d", set));
      check_reg(MODEL_C2, {{8{model[71]}}, model[71:48]}, 32'hFFFF_FFFF, $sformatf("set %0d", set));
    endtask

    static task automatic wait_sets(int count);
      longint start;
      start = cycle;
      while (sets_done < count && cycle < start + 4 * PAIR_SPACING)
        next_clk();
      if (sets_done < count)
        fail($sformatf("waited for %0d sets, %0d came", count, sets_done));
    endtask

    // wait until every accepted pair and every request has left the east port
    static task automatic drain();
      longint start;
      start = cycle;
      while ((expect_queue.size() != 0 || fresh_active || replay_active || request_held)
             && cycle < start + 2 * PAIR_SPACING)
        next_clk();
    endtask

    static task automatic wait_replays(int count);
      longint start;
      start = cycle;
      while (replays_done < count && cycle < start + 4 * PAIR_SPACING)
        next_clk();
      if (replays_done < count)
        fail($sformatf("waited for %0d replays, %0d came", count, replays_done));
    endtask

    // read the three words of a bin and compare with a set
    static task automatic check_bin(int bin, int set, string what);
      logic [31:0] data;
      logic [1:0] response;
      logic [95:0] word;
      word = expected_word(set, bin);
      for (int index = 0; index < 4; index++) begin
        read_reg(COEF + 16'(16 * bin + 4 * index), data, response);
        if (response !== OKAY)
          fail($sformatf("%s: window read of bin %0d word %0d: rresp %b", what, bin, index, response));
        else if (data !== ((index == 3) ? 32'h0 : word[32 * index +: 32]))
          fail($sformatf("%s: window bin %0d word %0d: 0x%08h, expected 0x%08h (set %0d)", what, bin, index,
                         data, (index == 3) ? 32'h0 : word[32 * index +: 32], set));
      end
    endtask

    static task automatic request_replay(longint at, int length = 1);
      wait_until(at);
      rpl_req = 1'b1;
      repeat (length) next_clk();
      rpl_req = 1'b0;
    endtask

  endclass

  // ------------------------------------------------------------------
  // east port monitor

  initial begin
    monitor_on = 1'b0;
    active_set = -1;
    fresh_active = 1'b0;
    replay_active = 1'b0;
    request_held = 1'b0;
    last_replay_word = -10;
    model_previous = 1'b0;
    max_first_cycles = 0;
    max_set_cycles = 0;
    sets_done = 0;
    replays_done = 0;
    requests_taken = 0;
    busy_tail = -1;
    rst_seen_low = 1'b0;
    rst_fall = -100;
    rst_rise = -100;
  end

  task automatic clear_east_state();
    fresh_active = 1'b0;
    replay_active = 1'b0;
    request_held = 1'b0;
    active_set = -1;
    expect_queue.delete();
    model_previous = 1'b0;
  endtask

  always @(negedge clk) begin
    bit blind;
    bit quiet;
    bit fresh_word;
    bit replay_word;
    int first_cycles;
    int set_cycles;

    // track the core reset and its synchronizer
    if (!rst_n && !rst_seen_low) begin
      rst_seen_low = 1'b1;
      rst_fall = cycle;
    end else if (rst_n && rst_seen_low) begin
      rst_seen_low = 1'b0;
      rst_rise = cycle;
    end
    blind = !rst_n || cycle < rst_rise + 2;
    quiet = (!rst_n && cycle >= rst_fall + 3) || (rst_n && cycle <= rst_rise + 1 && rst_rise - rst_fall >= 3);

    if (monitor_on) begin
      if ($isunknown({coef_valid, model_valid, rpl_busy}))
        fail($sformatf("unknown control output: coef_valid %b model_valid %b rpl_busy %b",
                       coef_valid, model_valid, rpl_busy));
      if (quiet && (coef_valid || model_valid || rpl_busy))
        fail($sformatf("core reset: coef_valid %b model_valid %b rpl_busy %b, expected all low",
                       coef_valid, model_valid, rpl_busy));
    end

    if (!monitor_on || blind) begin
      clear_east_state();
    end else begin
      fresh_word = coef_valid && !coef_replay;
      replay_word = coef_valid && coef_replay;

      // replay request and busy
      if ((request_held || replay_active) && !rpl_busy)
        fail("rpl_busy low while a request is held or a replay runs");
      if (!request_held && !replay_active && rpl_busy && cycle != last_replay_word + 1)
        fail("rpl_busy high with no request held and no replay running");
      if (cycle == last_replay_word + 1 && busy_tail < 0) begin
        busy_tail = rpl_busy ? 2 : 1;
        $display("cycle %0d: rpl_busy falls %0d cycle(s) after the last replay word", cycle, busy_tail);
      end

      // replay words
      if (replay_word) begin
        if (fresh_active)
          fail($sformatf("replay word of bin %0d inside fresh set %0d", coef_bin, fresh_set));
        if (!replay_active) begin
          if (coef_bin != 0)
            fail($sformatf("replay starts at bin %0d", coef_bin));
          else if (!request_held)
            fail("replay without a held request");
          else if (active_set < 0)
            fail("replay before the first commit");
          else begin
            replay_active = 1'b1;
            replay_set = active_set;
            replay_next = 0;
            request_held = 1'b0;
            replay_log_set.push_back(replay_set);
            replay_log_start.push_back(cycle);
            $display("cycle %0d: replay of set %0d starts", cycle, replay_set);
          end
        end
        if (replay_active) begin
          if (coef_bin != 10'(replay_next))
            fail($sformatf("replay word for bin %0d, expected bin %0d", coef_bin, replay_next));
          else if (coef_data !== expected_word(replay_set, replay_next))
            fail($sformatf("replay bin %0d: 0x%024h, expected 0x%024h (set %0d)", coef_bin, coef_data,
                           expected_word(replay_set, replay_next), replay_set));
          replay_next++;
          if (replay_next == 1024) begin
            replay_active = 1'b0;
            replays_done++;
            last_replay_word = cycle;
          end
        end
      end else if (replay_active) begin
        fail($sformatf("replay interrupted before bin %0d%s", replay_next, fresh_word ? " by a fresh word" : ""));
        replay_active = 1'b0;
      end

      // fresh words
      if (fresh_word) begin
        if (replay_active)
          fail($sformatf("fresh word of bin %0d during a replay", coef_bin));
        if (!fresh_active) begin
          if (coef_bin != 0)
            fail($sformatf("fresh set starts at bin %0d", coef_bin));
          else if (expect_queue.size() == 0)
            fail("fresh set that no accepted pair asked for");
          else begin
            if (!expect_queue[0].model_seen)
              fail($sformatf("set %0d: no model_valid before its first fresh word", expect_queue[0].set));
            fresh_active = 1'b1;
            fresh_set = expect_queue[0].set;
            fresh_beat = expect_queue[0].last_beat;
            void'(expect_queue.pop_front());
            fresh_next = 0;
            fresh_first = cycle;
            fresh_last = cycle - FRESH_STEP;
            first_cycles = int'(cycle - fresh_beat);
            if (first_cycles > FIRST_COEF_LIMIT)
              fail($sformatf("set %0d: first fresh word %0d cycles after the last beat, limit %0d",
                             fresh_set, first_cycles, FIRST_COEF_LIMIT));
            if (first_cycles > max_first_cycles)
              max_first_cycles = first_cycles;
          end
        end
        if (fresh_active) begin
          if (cycle != fresh_last + FRESH_STEP)
            fail($sformatf("set %0d: bin %0d came %0d cycles after the one before, expected %0d", fresh_set,
                           coef_bin, cycle - fresh_last, FRESH_STEP));
          if (coef_bin != 10'(fresh_next))
            fail($sformatf("set %0d: fresh word for bin %0d, expected bin %0d", fresh_set, coef_bin, fresh_next));
          else if (coef_data !== expected_word(fresh_set, fresh_next))
            fail($sformatf("set %0d bin %0d: 0x%024h, expected 0x%024h", fresh_set, coef_bin, coef_data,
                           expected_word(fresh_set, fresh_next)));
          fresh_next++;
          fresh_last = cycle;
          if (fresh_next == 1024) begin
            fresh_active = 1'b0;
            set_cycles = int'(cycle - fresh_beat);
            if (set_cycles > SET_LIMIT)
              fail($sformatf("set %0d: last fresh word %0d cycles after the last beat, limit %0d",
                             fresh_set, set_cycles, SET_LIMIT));
            if (set_cycles > max_set_cycles)
              max_set_cycles = set_cycles;
            active_set = fresh_set;
            done_last.push_back(cycle);
            sets_done++;
            $display("cycle %0d: set %0d complete, first word %0d and last word %0d cycles after the last beat",
                     cycle, fresh_set, fresh_first - fresh_beat, set_cycles);
          end
        end
      end else if (fresh_active && cycle >= fresh_last + FRESH_STEP) begin
        fail($sformatf("set %0d: bin %0d missing", fresh_set, fresh_next));
        fresh_active = 1'b0;
      end

      // phase model
      if (model_valid) begin
        int index;
        index = -1;
        if (model_previous)
          fail("model_valid high for more than one cycle");
        foreach (expect_queue[i])
          if (index < 0 && !expect_queue[i].model_seen)
            index = i;
        if (index < 0)
          fail("model_valid with no accepted pair waiting");
        else begin
          expect_queue[index].model_seen = 1'b1;
          if (model_data !== model_store[expect_queue[index].set])
            fail($sformatf("set %0d: model_data 0x%018h, expected 0x%018h", expect_queue[index].set,
                           model_data, model_store[expect_queue[index].set]));
        end
      end
      model_previous = model_valid;

      // a request is taken in a cycle with rpl_busy low
      if (rpl_req && !rpl_busy) begin
        request_held = 1'b1;
        requests_taken++;
      end
    end
  end

  // ------------------------------------------------------------------
  // register interface monitor

  int axi_low_cycles;
  int axi_released_cycles;

  initial begin
    axi_low_cycles = 0;
    axi_released_cycles = 100;
  end

  always @(posedge aclk) begin
    if (!aresetn) begin
      axi_low_cycles++;
      axi_released_cycles = 0;
    end else begin
      if (axi_released_cycles < 100)
        axi_released_cycles++;
      if (axi_released_cycles > 2)
        axi_low_cycles = 0;
    end
  end

  always begin
    aclk_sample();
    if (monitor_on) begin
      if ($isunknown({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid}))
        fail("unknown control output on the register interface");
      if (axi_low_cycles >= 3 && axi_released_cycles <= 1
          && (s_axi_awready || s_axi_wready || s_axi_bvalid || s_axi_arready || s_axi_rvalid))
        fail($sformatf("register reset: awready %b wready %b bvalid %b arready %b rvalid %b, expected all low",
                       s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid));
    end
  end

  // ------------------------------------------------------------------
  // macro and clock gate monitor

  function automatic bit in_windows(ref window_t windows[$], input longint at);
    foreach (windows[i])
      if (at >= windows[i].first && at <= windows[i].last)
        return 1'b1;
    return 1'b0;
  endfunction

  // count the bound monitors once they have all started
  // Sign-off's bench takes no bound monitor, so only +power makes their absence a failure.
  initial begin
    bit required;
    required = $test$plusargs("power");
    power_on = 1'b0;
    macros_watched = 1'b0;
    fit_watched = 1'b0;
    rst_sampled_low = 1'b0;
    rst_window_first = -100;
    rst_window_last = -100;
    raw_read_total = 0;
    raw_write_total = 0;
    fit_edge_total = 0;
    baroda_cei_tb_power::macros = 0;
    baroda_cei_tb_power::raw_banks = 0;
    baroda_cei_tb_power::gates = 0;
    baroda_cei_tb_power::fit_gates = 0;
    @(posedge clk);
    -> baroda_cei_tb_power::census;
    @(negedge clk);
    $display("power monitors on %0d SRAM macros and %0d clock gate cells", baroda_cei_tb_power::macros,
             baroda_cei_tb_power::gates);
    if (baroda_cei_tb_power::macros == MACRO_COUNT && baroda_cei_tb_power::raw_banks == RAW_BANK_COUNT)
      macros_watched = 1'b1;
    else if (required || baroda_cei_tb_power::macros != 0)
      fail($sformatf("%0d SRAM macros watched, %0d of them raw banks, expected %0d and %0d",
                     baroda_cei_tb_power::macros, baroda_cei_tb_power::raw_banks, MACRO_COUNT, RAW_BANK_COUNT));
    if (baroda_cei_tb_power::fit_gates == 1)
      fit_watched = 1'b1;
    else if (required || baroda_cei_tb_power::gates != 0)
      fail($sformatf("%0d fit clock gates among %0d clock gate cells, expected 1", baroda_cei_tb_power::fit_gates,
                     baroda_cei_tb_power::gates));
    if (!macros_watched)
      $display("the SRAM macros' accesses and clock edges are not checked in this run");
    if (!fit_watched)
      $display("the fit's clock gate is not checked in this run");
    power_on = 1'b1;
  end

  // follow the synchronized core reset from the edges that take rst_n
  // A set's windows end where the reset stops it: the fit's at the reset window, the
  // smoother's reads one cycle later, when its registers take the reset.
  always @(posedge clk) begin
    if (!rst_n && !rst_sampled_low) begin
      rst_sampled_low = 1'b1;
      rst_window_first = cycle + 1;
      rst_window_last = 64'h7fff_ffff_ffff_ffff;
      foreach (fit_windows[i])
        if (fit_windows[i].last > cycle)
          fit_windows[i].last = cycle;
      foreach (read_windows[i])
        if (read_windows[i].last > cycle + 1)
          read_windows[i].last = cycle + 1;
    end else if (rst_n && rst_sampled_low) begin
      rst_sampled_low = 1'b0;
      rst_window_last = cycle;
    end
  end

  // judge the accesses and gated clock edges at the end of the cycle before
  always @(negedge clk) begin
    longint at;
    int reads;
    int writes;
    int idle;
    bit fit_edge;
    bit fit_open;
    int expected_reads;
    at = cycle - 1;
    reads = baroda_cei_tb_power::raw_reads;
    writes = baroda_cei_tb_power::raw_writes;
    idle = baroda_cei_tb_power::idle_edges;
    fit_edge = baroda_cei_tb_power::fit_edges != 0;
    baroda_cei_tb_power::raw_reads = 0;
    baroda_cei_tb_power::raw_writes = 0;
    baroda_cei_tb_power::idle_edges = 0;
    baroda_cei_tb_power::fit_edges = 0;

    while (read_windows.size() != 0 && read_windows[0].last < at)
      void'(read_windows.pop_front());
    while (fit_windows.size() != 0 && fit_windows[0].last < at)
      void'(fit_windows.pop_front());

    if (power_on && monitor_on) begin

      // each macro clock edge comes with an access
      if (macros_watched) begin
        raw_read_total += reads;
        raw_write_total += writes;
        if (idle != 0)
          fail($sformatf("%0d SRAM macro clock edges without chip enable at the end of cycle %0d", idle, at));

        // a write enables the four banks of its column, a read one bank
        expected_reads = int'(in_windows(read_windows, at));
        if (writes != 0) begin
          if (writes != 4 || reads != 0)
            fail($sformatf("raw bank write in cycle %0d: %0d banks written and %0d read, expected 4 and 0", at,
                           writes, reads));
        end else if (reads != expected_reads)
          fail($sformatf("%0d raw banks read in cycle %0d, expected %0d", reads, at, expected_reads));
      end

      // the fit's clock runs only in a set and in the core reset
      if (fit_watched) begin
        fit_edge_total += fit_edge;
        fit_open = in_windows(fit_windows, at) || (at >= rst_window_first && at <= rst_window_last);
        if (fit_edge && !fit_open)
          fail($sformatf("fit clock edge at the end of cycle %0d, with no set running and the core reset released",
                         at));
        else if (!fit_edge && fit_open)
          fail($sformatf("no fit clock edge at the end of cycle %0d, in a set or the core reset", at));
      end
    end
  end

  // ------------------------------------------------------------------
  // replay requests

  // the next compact pair keeps the pair spacing and leaves time to set it up
  function automatic longint next_pair_end(longint previous);
    return (previous + PAIR_SPACING > cycle + 200) ? previous + PAIR_SPACING : cycle + 200;
  endfunction

  // the first replay start at or after a cycle
  function automatic longint replay_start_after(longint from, output int set);
    foreach (replay_log_start[i])
      if (replay_log_start[i] >= from) begin
        set = replay_log_set[i];
        return replay_log_start[i];
      end
    set = -1;
    return -1;
  endfunction

  task automatic wait_replay_start(int count);
    longint start;
    start = cycle;
    while (replay_log_start.size() < count && cycle < start + 2 * PAIR_SPACING)
      next_clk();
  endtask

  function automatic longint set_last_word(int set_count);
    if (set_count < 1 || set_count > done_last.size())
      return -1;
    return done_last[set_count - 1];
  endfunction

  // ------------------------------------------------------------------
  // test: workload

  task automatic test_workload();
    int workload;
    longint first_last;
    workload = find_case("workload");
    step::write_settings(workload);
    first_last = cycle + 200 + SYMBOL_SPACING + 63;
    fork
      begin
        for (int pair = 0; pair < cases[workload].sets; pair++)
          step::send_pair(set_of(workload, pair), first_last + pair * PAIR_SPACING);
      end
      begin
        for (int pair = 0; pair < cases[workload].sets; pair++) begin
          step::wait_sets(pair + 1);
          step::check_commit(set_of(workload, pair));
        end
      end
    join
    step::check_errors(0, "workload");
    step::check_reg(STATUS, 0, 32'h1 << SET_BUSY, "workload end");
    $display("FIGURE lanes %0d", LANES);
    $display("FIGURE first_coef_cycles %0d", max_first_cycles);
    $display("FIGURE set_cycles %0d", max_set_cycles);
  endtask

  // ------------------------------------------------------------------
  // test: replay

  longint replay_origin;
  int replay_pair_limit;

  function automatic longint pair_end(int pair);
    return replay_origin + pair * PAIR_SPACING;
  endfunction

  function automatic longint y_first(int pair);
    return pair_end(pair) - 63;
  endfunction

  // find the next pair whose Y symbol starts with rpl_busy low
  task automatic find_quiet_pair(inout int pair, input int offset);
    forever begin
      while (y_first(pair) + offset - 1 <= cycle)
        pair++;
      replay_pair_limit = pair + 2;
      step::wait_until(y_first(pair) + offset - 1);
      @(negedge clk);
      if (!rpl_busy && !request_held)
        return;
      $display("cycle %0d: replay still busy at pair %0d, moving on", cycle, pair);
      pair++;
    end
  endtask

  // pairs with gaps in their Y symbols, and their Y's first beat after the last beat of the pair before
  localparam int GAPPED_PAIRS = 3;
  localparam int GAPPED_Y_FIRST = 800;

  // send a pair at the maximum rate after the pair that ended at previous, with gaps in its Y symbol
  // The X has its 64 beats back to back from the first cycle that the 600-cycle rule allows. The
  // Y has its first beat GAPPED_Y_FIRST cycles after previous and its other 63 spread evenly up to
  // its last, PAIR_SPACING cycles after previous.
  task automatic send_gapped_pair(int set, longint previous);
    longint x_last;
    longint y_last;
    step::send_symbol(set, 1'b0, previous + FIRST_BEAT_GAP, 64, 0, x_last);
    for (int beat = 0; beat < 64; beat++) begin
      step::wait_until(previous + GAPPED_Y_FIRST + (PAIR_SPACING - GAPPED_Y_FIRST) * beat / 63);
      step::drive_beat(beat == 0, (beat == 0 || !idle_random) ? 1'b1 : 1'($urandom),
                       pilot_store[set * 128 + 64 + beat]);
      y_last = cycle;
      next_clk();
      step::drive_idle();
    end
    if (y_last != previous + PAIR_SPACING)
      fail($sformatf("gapped pair of set %0d ended at %0d, planned %0d", set, y_last, previous + PAIR_SPACING));
    step::expect_set(set, y_last);
  endtask

  task automatic test_replay();
    int workload;
    int pair;
    int set;
    int sets_before;
    int taken;
    int expected_set;
    longint start;
    longint expected_start;
    longint request_cycle;
    workload = find_case("workload");
    step::write_settings(workload);
    replay_origin = cycle + 1000 + SYMBOL_SPACING + 63;
    replay_pair_limit = 2;
    fork
      begin
        for (int next = 0; next <= replay_pair_limit; next++) begin
          step::wait_until(pair_end(next) - SYMBOL_SPACING - 64);
          if (next > replay_pair_limit)
            break;
          step::send_pair(set_of(workload, next % cases[workload].sets), pair_end(next));
        end
      end
      begin
        // a request before the first commit waits for it
        request_cycle = pair_end(0) - SYMBOL_SPACING - 63 - 400;
        step::request_replay(request_cycle);
        step::request_replay(request_cycle + 300, 40);
        step::wait_sets(1);
        while (replay_log_start.size() == 0 && cycle < set_last_word(1) + 2 * OPEN_ALLOWANCE)
          next_clk();
        start = replay_start_after(request_cycle, set);
        if (start <= set_last_word(1) || start > set_last_word(1) + OPEN_ALLOWANCE)
          fail($sformatf("request before the first commit: replay started at %0d, set 0 ended at %0d",
                         start, set_last_word(1)));
        step::request_replay(cycle + 100, 60);
        step::wait_replays(1);
        step::wait_cycles(4);
        if (requests_taken != 1 || replays_done != 1)
          fail($sformatf("requests while busy: %0d taken and %0d replays, expected 1 and 1",
                         requests_taken, replays_done));

        // a request inside a set waits for its end
        pair = 1;
        request_cycle = pair_end(pair) + 1000;
        step::wait_until(request_cycle - 1);
        replay_pair_limit = pair + 1;
        step::request_replay(request_cycle);
        step::wait_sets(pair + 1);
        wait_replay_start(2);
        start = replay_start_after(request_cycle, set);
        if (start <= set_last_word(pair + 1) || start > set_last_word(pair + 1) + OPEN_ALLOWANCE)
          fail($sformatf("request inside set %0d: replay started at %0d, the set ended at %0d",
                         pair, start, set_last_word(pair + 1)));

        // a request taken in cycle L - 1, L the pair's last beat, starts a replay of the active set in cycle L
        // The pair's last beat is 63 cycles after its Y symbol's first beat.
        pair = pair + 1;
        find_quiet_pair(pair, 62);
        request_cycle = pair_end(pair) - 1;
        taken = replay_log_start.size();
        step::request_replay(request_cycle);
        wait_replay_start(taken + 1);
        start = replay_start_after(request_cycle, set);
        expected_set = set_of(workload, (pair - 1) % cases[workload].sets);
        expected_start = pair_end(pair) + REPLAY_FIRST_WORD;
        if (start != expected_start || set != expected_set)
          fail($sformatf("request in cycle L - 1 of pair %0d: replay of set %0d started at %0d, expected set %0d at %0d",
                         pair, set, start, expected_set, expected_start));

        // a request taken in cycle L waits and starts a replay of the pair's set in cycle M + 2, M its last fresh word
        pair = pair + 1;
        find_quiet_pair(pair, 63);
        request_cycle = pair_end(pair);
        taken = replay_log_start.size();
        step::request_replay(request_cycle);
        step::wait_sets(pair + 1);
        wait_replay_start(taken + 1);
        start = replay_start_after(request_cycle, set);
        expected_set = set_of(workload, pair % cases[workload].sets);
        expected_start = set_last_word(pair + 1) + 2 + REPLAY_FIRST_WORD;
        if (start != expected_start || set != expected_set)
          fail($sformatf("request in cycle L of pair %0d: replay of set %0d started at %0d, expected set %0d at %0d",
                         pair, set, start, expected_set, expected_start));
        else if (start - REPLAY_FIRST_WORD - request_cycle > REPLAY_WAIT_LIMIT)
          fail($sformatf("request in cycle L of pair %0d: replay started %0d cycles after it, limit %0d", pair,
                         start - REPLAY_FIRST_WORD - request_cycle, REPLAY_WAIT_LIMIT));

        // a request held high over the fall of rpl_busy is taken once
        step::wait_cycles(4);
        taken = requests_taken;
        rpl_req = 1'b1;
        while (requests_taken == taken)
          next_clk();
        step::wait_cycles(40);
        rpl_req = 1'b0;
        if (requests_taken != taken + 1)
          fail($sformatf("request held over the end of a replay: %0d taken, expected 1", requests_taken - taken));
        step::wait_replays(requests_taken);
        replay_pair_limit = 0;
      end
    join
    step::drain();
    if (replays_done != requests_taken)
      fail($sformatf("%0d requests taken, %0d replays", requests_taken, replays_done));

    // a request inside a Y symbol with gaps starts a replay within the longest wait
    // An accepted pair is followed by GAPPED_PAIRS pairs at the maximum rate whose Y symbols
    // are open from GAPPED_Y_FIRST cycles after the last beat of the pair before to their own
    // last beat. A window that stayed closed while a Y symbol is open, as well as while a set
    // is in progress, would never open: each Y opens before the set before it ends. A request
    // 10 cycles into the first gapped Y, and 200 cycles into each later one, after the replay
    // before has ended, must start a replay of the set before in the cycle after its commit,
    // M + 2. CONV_THRESH 0xFFFFFFFF commits every set in the ECO revision too. The last pair
    // ended at least 3,222 cycles before the drain returned, so the first keeps both spacing rules.
    $display("cycle %0d: %0d pairs with gaps in their Y symbols, a request in each", cycle, GAPPED_PAIRS);
    step::write_reg(CONV_THRESH, 32'hFFFF_FFFF);
    sets_before = sets_done;
    replay_origin = cycle + 200 + SYMBOL_SPACING + 63;
    fork
      begin
        step::send_pair(set_of(workload, 0), pair_end(0));
        for (int next = 1; next <= GAPPED_PAIRS; next++)
          send_gapped_pair(set_of(workload, next % cases[workload].sets), pair_end(next - 1));
      end
      begin
        for (pair = 1; pair <= GAPPED_PAIRS; pair++) begin
          request_cycle = pair_end(pair - 1) + GAPPED_Y_FIRST + ((pair == 1) ? 10 : 200);
          step::wait_until(request_cycle - 1);
          @(negedge clk);
          if (rpl_busy || request_held)
            fail($sformatf("gapped pair %0d: rpl_busy high before the request", pair));
          step::request_replay(request_cycle);
          while (replay_start_after(request_cycle, set) < 0
                 && cycle <= request_cycle + REPLAY_WAIT_LIMIT + REPLAY_FIRST_WORD)
            next_clk();
          start = replay_start_after(request_cycle, set);
          expected_set = set_of(workload, (pair - 1) % cases[workload].sets);
          expected_start = set_last_word(sets_before + pair) + 2 + REPLAY_FIRST_WORD;
          if (start < 0 || start - REPLAY_FIRST_WORD - request_cycle > REPLAY_WAIT_LIMIT)
            fail($sformatf("gapped pair %0d: request in cycle %0d, no replay started by cycle %0d (%0d cycles later)",
                           pair, request_cycle, request_cycle + REPLAY_WAIT_LIMIT, REPLAY_WAIT_LIMIT));
          else if (start != expected_start || set != expected_set)
            fail($sformatf("gapped pair %0d: replay of set %0d started at %0d, expected set %0d at %0d",
                           pair, set, start, expected_set, expected_start));
          else
            $display("cycle %0d: gapped pair %0d: replay of set %0d started %0d cycles after the request, limit %0d",
                     cycle, pair, set, start - REPLAY_FIRST_WORD - request_cycle, REPLAY_WAIT_LIMIT);
        end
      end
    join
    step::wait_sets(sets_before + GAPPED_PAIRS + 1);
    step::check_commit(set_of(workload, GAPPED_PAIRS % cases[workload].sets));
    step::check_errors(0, "pairs with gaps in their Y symbols");
  endtask

  // ------------------------------------------------------------------
  // test: axi

  task automatic test_axi();
    int workload;
    logic [31:0] data;
    logic [1:0] response;
    logic [31:0] status;
    logic [31:0] pattern;
    bit aborted;
    longint pair_last;
    int bin;
    int count;
    int old_set;
    int new_set;
    logic [15:0] unmapped[] = '{16'h001C, 16'h0030, 16'h0040, 16'h0100, 16'h4000, 16'h7FFC, 16'hC000, 16'hFFFC};
    workload = find_case("workload");

    // reset values
    step::check_reg(CTRL, 32'h0000_0001, 32'hFFFF_FFFF, "reset value");
    step::check_reg(NOISE_SEL, 32'h0000_0003, 32'h0000_0007, "reset value");
    step::check_reg(SIGMA2, 32'h0000_0100, 32'h0000_FFFF, "reset value");
    step::check_reg(CONV_THRESH, 32'h0000_1000, 32'hFFFF_FFFF, "reset value");
    step::check_reg(STATUS, 32'h0, 32'hFFFF_FFFF, "reset value");
    step::check_reg(AXI_STATUS, 32'h0, 32'hFFFF_FFFF, "reset value");
    step::check_reg(COUNTS, 32'h0, 32'hFFFF_FFFF, "reset value");
    step::check_reg(MODEL_C0, 32'h0, 32'hFFFF_FFFF, "reset value");
    step::check_reg(MODEL_C1, 32'h0, 32'hFFFF_FFFF, "reset value");
    step::check_reg(MODEL_C2, 32'h0, 32'hFFFF_FFFF, "reset value");
    step::check_reg(LAST_CORRECTION, 32'h0, 32'hFFFF_FFFF, "reset value");

    // unmapped addresses and the window before the first commit
    foreach (unmapped[i]) begin
      step::read_reg(unmapped[i], data, response);
      if (response !== SLVERR)
        fail($sformatf("read of unmapped 0x%04h: rresp %b", unmapped[i], response));
      step::write_reg(unmapped[i], 32'hFFFF_FFFF, 4'hF, SLVERR);
    end
    step::check_slverr(COEF, "window before the first commit");
    step::check_slverr(COEF + 16'h0004, "window before the first commit");
    step::check_slverr(16'hBFF8, "window before the first commit");
    step::write_reg(COEF + 16'h0010, 32'h1234_5678, 4'hF, SLVERR);

    // read-write registers and byte strobes
    for (int round = 0; round < 3; round++) begin
      pattern = $urandom;
      step::write_reg(CONV_THRESH, pattern);
      step::check_reg(CONV_THRESH, pattern, 32'hFFFF_FFFF, "RW");
      step::write_reg(SIGMA2, ~pattern);
      step::check_reg(SIGMA2, ~pattern, 32'h0000_FFFF, "RW");
      step::write_reg(NOISE_SEL, pattern >> 3);
      step::check_reg(NOISE_SEL, pattern >> 3, 32'h0000_0007, "RW");
    end
    step::write_reg(CTRL, 32'h0);
    step::check_reg(CTRL, 32'h0, 32'h1, "RW");
    step::write_reg(CTRL, 32'h1);
    step::check_reg(CTRL, 32'h1, 32'h1, "RW");
    step::write_reg(CONV_THRESH, 32'h0000_0000);
    for (int lane = 0; lane < 4; lane++) begin
      step::write_reg(CONV_THRESH, 32'hA5A5_A5A5 ^ (32'h11 << (8 * lane)), 4'(1 << lane));
      pattern = (32'hA5A5_A5A5 ^ (32'h11 << (8 * lane))) & (32'hFF << (8 * lane));
      for (int lower = 0; lower < lane; lower++)
        pattern |= (32'hA5A5_A5A5 ^ (32'h11 << (8 * lower))) & (32'hFF << (8 * lower));
      step::check_reg(CONV_THRESH, pattern, 32'hFFFF_FFFF, $sformatf("strobe 0x%0h", 1 << lane));
    end
    step::write_reg(CONV_THRESH, 32'hFFFF_FFFF, 4'h0);
    step::check_reg(CONV_THRESH, pattern, 32'hFFFF_FFFF, "strobe 0x0");

    // a write reaches its own register only
    // Each value differs, in its register's fields, from every value written after it. The
    // second round writes CTRL first and clears bit 0 in the later values.
    for (int round = 0; round < 2; round++) begin
      logic [15:0] addresses[4];
      logic [31:0] values[4];
      logic [31:0] masks[4];
      if (round == 0) begin
        addresses = '{CONV_THRESH, SIGMA2, NOISE_SEL, CTRL};
        values = '{32'hA5A5_5A5C, 32'h0000_C3C2, 32'h0000_0006, 32'h0000_0001};
        masks = '{32'hFFFF_FFFF, 32'h0000_FFFF, 32'h0000_0007, 32'h0000_0001};
      end else begin
        addresses = '{CTRL, NOISE_SEL, SIGMA2, CONV_THRESH};
        values = '{32'h0000_0001, 32'h0000_0002, 32'h0000_3C34, 32'h5A5A_A5A6};
        masks = '{32'h0000_0001, 32'h0000_0007, 32'h0000_FFFF, 32'hFFFF_FFFF};
      end
      foreach (addresses[i])
        step::write_reg(addresses[i], values[i]);
      foreach (addresses[i])
        step::check_reg(addresses[i], values[i], masks[i], $sformatf("after writes to the others, round %0d", round));
    end

    step::write_reg(SIGMA2, 32'h0000_3344, 4'h3);
    step::write_reg(SIGMA2, 32'h0000_9900, 4'h2);
    step::check_reg(SIGMA2, 32'h0000_9944, 32'h0000_FFFF, "strobe 0x2");

    // address and data in either order, slow response ready
    for (int order = 0; order < 3; order++)
      for (int gap = 1; gap < 4; gap += 2) begin
        pattern = $urandom;
        step::axi_write(CONV_THRESH, pattern, 4'hF, response, order, gap, gap, aborted);
        if (response !== OKAY)
          fail($sformatf("write with order %0d gap %0d: bresp %b", order, gap, response));
        step::axi_read(CONV_THRESH, data, response, gap, aborted);
        if (response !== OKAY || data !== pattern)
          fail($sformatf("write with order %0d gap %0d: read back 0x%08h, expected 0x%08h", order, gap, data, pattern));
      end

    // a write and a read at once
    fork
      step::write_reg(SIGMA2, 32'h0000_0ACE);
      step::check_reg(CONV_THRESH, data, 32'hFFFF_FFFF, "read beside a write");
    join
    step::check_reg(SIGMA2, 32'h0000_0ACE, 32'h0000_FFFF, "write beside a read");
    step::write_settings(workload);

    // an orphan Y and a stray beat set two W1C bits
    begin
      longint last;
      step::send_symbol(set_of(workload, 1), 1'b1, cycle + 4, 64, 0, last);
      step::send_stray(1, cycle + 4);
    end
    step::wait_cycles(8);
    step::read_status(status);
    if ((status & ERROR_BITS) !== ((32'h1 << ERR_ORPHAN_Y) | (32'h1 << ERR_LONG)))
      fail($sformatf("orphan Y and stray beat: STATUS 0x%08h", status));
    step::write_reg(STATUS, 32'h0000_000F | (32'h1 << ERR_ORPHAN_Y));
    step::read_status(status);
    if ((status & ERROR_BITS) !== (32'h1 << ERR_LONG) || (status & 32'hF) !== 32'h0)
      fail($sformatf("W1C of ERR_ORPHAN_Y: STATUS 0x%08h, expected only ERR_LONG", status));
    step::write_reg(STATUS, 32'h0);
    step::check_reg(STATUS, 32'h1 << ERR_LONG, 32'hFFFF_FFFF, "W1C of nothing");
    step::write_reg(STATUS, 32'h1 << ERR_LONG);
    step::check_reg(STATUS, 32'h0, 32'hFFFF_FFFF, "W1C of ERR_LONG");

    // first set, then the window and the read-only registers
    pair_last = cycle + 200;
    step::send_pair(set_of(workload, 0), pair_last, 64);
    step::wait_sets(1);
    step::check_commit(set_of(workload, 0));
    for (int index = 0; index < 6; index++)
      step::check_bin((index == 0) ? 0 : (index == 1) ? 1023 : $urandom_range(1023), set_of(workload, 0), "window");
    step::read_reg(COUNTS, pattern, response);
    step::write_reg(AXI_STATUS, 32'hFFFF_FFFF);
    step::write_reg(COUNTS, 32'h0);
    step::write_reg(MODEL_C0, ~{{8{model_store[0][23]}}, model_store[0][23:0]});
    step::write_reg(MODEL_C1, 32'h0);
    step::write_reg(MODEL_C2, 32'h0);
    step::write_reg(LAST_CORRECTION, ~status_store[0][31:0]);
    step::write_reg(COEF, 32'h0, 4'hF, SLVERR);
    step::write_reg(STATUS, 32'h0000_00F0);
    step::write_reg(STATUS, 32'h0000_000F);
    step::check_reg(STATUS, 32'h1, 32'hFFFF_FFF5, "write to the RO bits of STATUS");
    step::check_reg(AXI_STATUS, 32'h0, 32'hFFFF_FFFF, "write to RO");
    step::check_reg(COUNTS, pattern, 32'hFFFF_FFFF, "write to RO");
    step::check_reg(MODEL_C0, {{8{model_store[0][23]}}, model_store[0][23:0]}, 32'hFFFF_FFFF, "write to RO");
    step::check_reg(MODEL_C1, {{8{model_store[0][47]}}, model_store[0][47:24]}, 32'hFFFF_FFFF, "write to RO");
    step::check_reg(MODEL_C2, {{8{model_store[0][71]}}, model_store[0][71:48]}, 32'hFFFF_FFFF, "write to RO");
    step::check_reg(LAST_CORRECTION, status_store[0][31:0], 32'hFFFF_FFFF, "write to RO");
    step::check_bin(5, set_of(workload, 0), "window after a write to it");

    // window reads while the next set's words leave, then a read straddling its commit
    old_set = set_of(workload, 0);
    new_set = set_of(workload, 1);
    pair_last = next_pair_end(pair_last);
    fork
      step::send_pair(new_set, pair_last, 64);
      begin
        step::wait_until(pair_last + 1000);
        while (!fresh_active)
          next_clk();
        for (int index = 0; index < 4; index++)
          step::check_bin($urandom_range(1023), old_set, "window during a fresh set");
        bin = 0;
        for (int candidate = 1; candidate < 1024 && bin == 0; candidate++)
          if (expected_word(old_set, candidate)[95:32] != expected_word(new_set, candidate)[95:32])
            bin = candidate;
        step::read_reg(COEF + 16'(16 * bin), data, response);
        if (response !== OKAY || data !== expected_word(old_set, bin)[31:0])
          fail($sformatf("straddle: word 0 of bin %0d: 0x%08h rresp %b", bin, data, response));
        step::read_status(status);
        if (status[SET_BUSY] !== 1'b1 || status[ACTIVE_SET] !== active_set_bit[0])
          fail($sformatf("straddle: STATUS 0x%08h after word 0, expected the set still in progress", status));
        do
          step::read_status(status);
        while (status[ACTIVE_SET] === active_set_bit[0] && cycle < pair_last + SET_LIMIT + 200);
        if (status[ACTIVE_SET] === active_set_bit[0])
          fail("straddle: the commit never came");
        for (int index = 1; index < 3; index++) begin
          step::read_reg(COEF + 16'(16 * bin + 4 * index), data, response);
          if (response !== OKAY || data !== expected_word(old_set, bin)[32 * index +: 32])
            fail($sformatf("straddle: word %0d of bin %0d: 0x%08h, expected 0x%08h of the old set", index, bin,
                           data, expected_word(old_set, bin)[32 * index +: 32]));
        end
        step::read_reg(COEF + 16'(16 * ((bin + 1) % 1024) + 4), data, response);
        if (response !== OKAY || data !== expected_word(new_set, (bin + 1) % 1024)[63:32])
          fail($sformatf("word 1 of bin %0d after the commit: 0x%08h, expected the new set", (bin + 1) % 1024, data));
        step::check_bin(bin, new_set, "window after the commit");
      end
    join
    step::wait_sets(2);
    step::check_commit(new_set);

    // window reads beside a replay
    // Each read names a new bin a few bins ahead of the replay and steps the bank pair, so
    // that some fetches land on the pair that the replay reads in the same cycle.
    step::request_replay(cycle + 2);
    while (!replay_active)
      next_clk();
    count = 0;
    while (replay_active) begin
      int word;
      bin = (((replay_next + 4 + 4 * $urandom_range(3)) & ~3) | (count % 4)) % 1024;
      word = count % 3;
      step::read_reg(COEF + 16'(16 * bin + 4 * word), data, response);
      if (response !== OKAY || data !== expected_word(new_set, bin)[32 * word +: 32])
        fail($sformatf("window read of bin %0d word %0d beside a replay: rresp %b data 0x%08h, expected 0x%08h",
                       bin, word, response, data, expected_word(new_set, bin)[32 * word +: 32]));
      count++;
    end
    $display("cycle %0d: %0d window reads beside the replay", cycle, count);
    step::check_bin($urandom_range(1023), new_set, "window after a replay");
    step::wait_replays(1);
    step::check_errors(0, "axi");

    // check window reads against commits
    test_fetch_commit();
  endtask

  // ------------------------------------------------------------------
  // test: fetch_commit

  // clk cycles from the address edge to the bank read, and from the last fresh word to the new set
  localparam int FETCH_READ_DELAY = 4;
  localparam int ACTIVE_DELAY = 2;

  // address edges from 8 cycles before to 5 after the last fresh word
  // The count of offsets must be even, or the next word's sweep starts on the wrong aclk phase.
  localparam int SWEEP_FIRST = -8;
  localparam int SWEEP_LAST = 5;

  task automatic test_fetch_commit();
    int workload;
    int sweep;
    int reads;
    int previous_bin;
    int done;
    int last_old[3];
    int first_new[3];
    longint first_last;
    longint latency;
    workload = find_case("workload");
    sweep = SWEEP_LAST - SWEEP_FIRST + 1;
    reads = 3 * sweep;
    done = sets_done;
    step::write_settings(workload);

    // commit a first set and measure its latency
    first_last = cycle + 200;
    step::send_pair(set_of(workload, 0), first_last, 64);
    step::wait_sets(done + 1);
    step::check_commit(set_of(workload, 0));
    latency = set_last_word(done + 1) - first_last;

    // put the first address edge on an aclk rising edge
    // Pairs then come PAIR_SPACING + 1 cycles apart, so the last fresh word moves to the
    // other aclk phase from one set to the next while the offset steps by one.
    next_aclk();
    first_last = cycle + 200;
    if ((first_last + latency + SWEEP_FIRST - cycle) % 2 != 0)
      first_last++;

    foreach (last_old[i]) begin
      last_old[i] = SWEEP_FIRST - 1;
      first_new[i] = SWEEP_LAST + 1;
    end
    previous_bin = -1;
    fork
      for (int read = 0; read < reads; read++)
        step::send_pair(set_of(workload, (read + 1) % 2), first_last + read * (PAIR_SPACING + 1), 64);
      for (int read = 0; read < reads; read++) begin
        int offset;
        int word;
        int old_set;
        int new_set;
        int first_bin;
        int bin;
        int seen;
        longint planned;
        longint address_cycle;
        longint last_word;
        logic [31:0] data;
        logic [1:0] response;
        logic [31:0] old_word;
        logic [31:0] new_word;
        logic [31:0] expected;
        bit expect_new;
        string got;
        offset = SWEEP_FIRST + read % sweep;
        word = read / sweep;
        old_set = set_of(workload, read % 2);
        new_set = set_of(workload, (read + 1) % 2);
        planned = first_last + read * (PAIR_SPACING + 1) + latency + offset;

        // pick a bin that the two sets tell apart and that the held copy does not hold
        first_bin = $urandom_range(1023);
        bin = -1;
        for (int index = 0; index < 1024 && bin < 0; index++) begin
          int candidate;
          candidate = (first_bin + index) % 1024;
          if (candidate != previous_bin
              && expected_word(old_set, candidate)[32 * word +: 32] != expected_word(new_set, candidate)[32 * word +: 32])
            bin = candidate;
        end
        if (bin < 0) begin
          fail($sformatf("read %0d: no bin tells set %0d from set %0d in word %0d", read, old_set, new_set, word));
          bin = (previous_bin + 1) % 1024;
        end
        previous_bin = bin;
        old_word = expected_word(old_set, bin)[32 * word +: 32];
        new_word = expected_word(new_set, bin)[32 * word +: 32];

        // send the address one aclk cycle ahead of its edge
        step::wait_until(planned - 4);
        step::read_reg(COEF + 16'(16 * bin + 4 * word), data, response);
        address_cycle = read_address_cycle;
        step::wait_sets(done + read + 2);
        last_word = set_last_word(done + read + 2);
        seen = int'(address_cycle - last_word);
        if (seen != offset)
          fail($sformatf("read %0d: address taken %0d cycles from the last fresh word, planned %0d", read, seen,
                         offset));

        // compare with the set active in the bank read cycle
        expect_new = (address_cycle + FETCH_READ_DELAY >= last_word + ACTIVE_DELAY);
        expected = expect_new ? new_word : old_word;
        if (data === old_word)
          got = $sformatf("the old set's 0x%08h", data);
        else if (data === new_word)
          got = $sformatf("the new set's 0x%08h", data);
        else
          got = $sformatf("0x%08h of neither set", data);
        if (response !== OKAY)
          fail($sformatf("read %0d: bin %0d word %0d at offset %0d: rresp %b", read, bin, word, seen, response));
        else if (data !== expected)
          fail($sformatf("read %0d: bin %0d word %0d at offset %0d returned %s, expected the %s set's 0x%08h", read,
                         bin, word, seen, got, expect_new ? "new" : "old", expected));
        $display("cycle %0d: read %0d, bin %0d word %0d at offset %0d returned %s", cycle, read, bin, word, seen, got);
        if (data === old_word && seen > last_old[word])
          last_old[word] = seen;
        if (data === new_word && seen < first_new[word])
          first_new[word] = seen;
        step::check_commit(new_set);
      end
    join

    // report the step of each word
    foreach (last_old[i])
      $display("word %0d: old set up to offset %0d, new set from offset %0d", i, last_old[i], first_new[i]);
    step::check_errors(0, "fetch_commit end");
  endtask

  // ------------------------------------------------------------------
  // test: framing

  // check a set's commit while the stimulus goes on
  task automatic commit_later(int count, int set);
    fork
      begin
        step::wait_sets(count);
        step::check_commit(set);
      end
    join_none
  endtask

  task automatic test_framing();
    int workload;
    longint last;
    longint reference;
    longint y_last;
    longint start;
    int set;
    int replays;
    workload = find_case("workload");
    step::write_settings(workload);
    idle_random = 1'b1;

    // beats after reset without pil_first, then a pair while ENABLE is low
    step::send_stray(10, cycle + 2);
    step::wait_cycles(4);
    step::check_errors(0, "beats after reset");
    step::write_reg(CTRL, 32'h0);
    step::send_pair(set_of(workload, 4), cycle + 200, 64, 1'b0);
    step::wait_cycles(20);
    step::check_reg(STATUS, 32'h0, 32'hFFFF_FFFF, "pair while ENABLE is low");
    step::write_reg(CTRL, 32'h1);
    step::send_stray(5, cycle + 2);
    step::wait_cycles(4);
    step::check_errors(0, "beats after ENABLE rises");

    // X cut short, then stray beats after the full X (the bit is set once a symbol)
    step::send_symbol(set_of(workload, 3), 1'b0, cycle + 20, 20, 0, last);
    step::send_symbol(set_of(workload, 1), 1'b0, last + 1, 64, 0, last);
    step::check_errors(32'h1 << ERR_SHORT, "X symbol cut short");
    step::send_stray(1, cycle + 2);
    step::wait_cycles(4);
    step::check_errors(32'h1 << ERR_LONG, "beat after a symbol");
    step::send_stray(2, cycle + 2);
    step::wait_cycles(4);
    step::check_errors(0, "second stray beat after the same symbol");
    step::send_symbol(set_of(workload, 1), 1'b1, cycle + 10, 64, 0, last);
    step::expect_set(set_of(workload, 1), last);
    reference = last;
    commit_later(1, set_of(workload, 1));

    // a short Y after set 1 abandons the pair, and a request inside it starts a replay at once
    step::send_symbol(set_of(workload, 2), 1'b0, reference + FIRST_BEAT_GAP + 100, 64, 0, last);
    start = reference + SET_LIMIT + 50;
    fork
      step::send_symbol(set_of(workload, 4), 1'b1, start, 40, 0, last);
      step::request_replay(start + 10);
    join
    replays = replays_done;
    step::send_symbol(set_of(workload, 2), 1'b0, last + 3, 64, 0, last);
    start = replay_start_after(reference + SET_LIMIT + 60, set);
    if (start < 0 || start > last - 63 + START_ALLOWANCE || set != set_of(workload, 1))
      fail($sformatf("abandoned pair: replay of set %0d started at %0d, the new X began at %0d", set, start,
                     last - 63));
    step::check_errors(32'h1 << ERR_SHORT, "Y symbol cut short");
    start = (last + 200 > reference + PAIR_SPACING - 63) ? last + 200 : reference + PAIR_SPACING - 63;
    step::send_symbol(set_of(workload, 2), 1'b1, start, 64, 0, last);
    step::expect_set(set_of(workload, 2), last);
    reference = last;
    commit_later(2, set_of(workload, 2));

    // orphan Y, then a repeated X, all with gaps between beats
    step::send_symbol(set_of(workload, 0), 1'b1, reference + 200, 64, 3, last);
    step::check_errors(32'h1 << ERR_ORPHAN_Y, "orphan Y");
    step::send_symbol(set_of(workload, 0), 1'b0, reference + FIRST_BEAT_GAP + 300, 64, 3, last);
    step::send_symbol(set_of(workload, 3), 1'b0, last + 50, 64, 3, last);
    step::check_errors(32'h1 << ERR_REPEATED_X, "repeated X");
    step::send_symbol(set_of(workload, 3), 1'b1, reference + PAIR_SPACING - 63, 64, 3, last);
    step::expect_set(set_of(workload, 3), last);
    reference = last;
    commit_later(3, set_of(workload, 3));

    // an X 599 cycles after the pair is dropped while set 3 completes unchanged
    y_last = reference + PAIR_SPACING + 10;
    fork
      step::send_pair(set_of(workload, 4), y_last, int'(y_last - (reference + FIRST_BEAT_GAP - 1) - 63), 1'b0);
      step::request_replay(y_last - 50);
    join
    drops_expected++;

    // the dropped pair does not count, so a pair may follow it at once
    step::send_symbol(set_of(workload, 5), 1'b0, y_last + 1, 64, 0, last);
    step::send_symbol(set_of(workload, 5), 1'b1, last + 1, 64, 0, last);
    step::expect_set(set_of(workload, 5), last);
    reference = last;
    start = replay_start_after(y_last - 50, set);
    if (start < 0 || start > y_last + START_ALLOWANCE || set != set_of(workload, 3))
      fail($sformatf("dropped pair: replay of set %0d started at %0d, the pair ended at %0d", set, start, y_last));
    step::check_errors(32'h1 << ERR_OVERRUN, "X 599 cycles after the pair");
    step::check_errors(0, "pair right after a dropped pair");
    commit_later(4, set_of(workload, 5));

    // exactly 600 and 3,328 cycles are accepted
    step::send_symbol(set_of(workload, 0), 1'b0, reference + FIRST_BEAT_GAP, 64, 0, last);
    step::send_symbol(set_of(workload, 0), 1'b1, reference + PAIR_SPACING - 63, 64, 0, last);
    step::expect_set(set_of(workload, 0), last);
    reference = last;
    step::check_errors(0, "pair at exactly 600 and 3,328 cycles");
    commit_later(5, set_of(workload, 0));

    // a Y ending 3,327 cycles after the pair is dropped and the active set stays
    step::send_pair(set_of(workload, 1), reference + PAIR_SPACING - 1, 1000, 1'b0);
    drops_expected++;
    step::check_errors(32'h1 << ERR_OVERRUN, "Y 3,327 cycles after the pair");
    step::check_bin(17, set_of(workload, 0), "active set after a dropped pair");
    step::check_bin(1000, set_of(workload, 0), "active set after a dropped pair");
    step::check_reg(STATUS, 32'h0, 32'h1 << SET_BUSY, "after a dropped pair");

    // the next pair counts from the last accepted one
    step::send_symbol(set_of(workload, 2), 1'b0, cycle + 5, 64, 0, last);
    step::send_symbol(set_of(workload, 2), 1'b1, last + 1, 64, 0, last);
    step::expect_set(set_of(workload, 2), last);
    step::wait_sets(6);
    step::check_commit(set_of(workload, 2));
    step::check_errors(0, "framing end");
    drop_stream(workload, last);
  endtask

  // send pairs back to back until 1,024 are dropped, then check the count exactly
  // Of every 26 pairs the 25 after an accepted one end within 3,328 cycles of it and are
  // dropped. The count is read at 1,023 and 1,024 so that the carry into bit 10 shows.
  task automatic drop_stream(int workload, longint reference);
    longint y_last;
    int pairs;
    int accepted_pairs;
    int last_set;
    int sets_before;
    y_last = next_pair_end(reference);
    reference = y_last - PAIR_SPACING;
    pairs = 0;
    accepted_pairs = 0;
    sets_before = sets_done;
    $display("cycle %0d: back-to-back pairs from %0d dropped pairs", cycle, drops_expected);
    while (drops_expected < 1024) begin
      bit accepted;
      accepted = y_last >= reference + PAIR_SPACING;
      step::send_pair(set_of(workload, pairs % 6), y_last, 64, accepted);
      if (accepted) begin
        reference = y_last;
        last_set = set_of(workload, pairs % 6);
        accepted_pairs++;
      end else begin
        drops_expected++;
      end
      pairs++;

      // read the count just below the carry, with time left for the next drop
      if (drops_expected == 1023) begin
        step::wait_cycles(4);
        step::check_reg(COUNTS, 32'(1023) << 16, 32'hFFFF_0000, "1,023 dropped pairs");
        $display("cycle %0d: COUNTS read at 1,023 dropped pairs", cycle);
        y_last = cycle + 2 + 127;
        if (y_last >= reference + PAIR_SPACING)
          fail($sformatf("drop stream: a pair ending at %0d would be accepted, not dropped", y_last));
      end else begin
        y_last = y_last + 128;
      end
    end
    $display("cycle %0d: %0d pairs sent, %0d accepted, %0d dropped pairs in all", cycle, pairs, accepted_pairs,
             drops_expected);
    step::wait_cycles(4);
    step::check_reg(COUNTS, 32'(1024) << 16, 32'hFFFF_0000, "1,024 dropped pairs");
    step::wait_sets(sets_before + accepted_pairs);
    step::check_commit(last_set);
    step::check_errors(32'h1 << ERR_OVERRUN, "drop stream");
  endtask

  // ------------------------------------------------------------------
  // test: reset_core

  task automatic window_read_under_reset(int offset, int set);
    string outcome;
    logic [31:0] data;
    logic [1:0] response;
    bit aborted;
    int bin;
    bin = $urandom_range(1023);
    fork
      begin
        next_aclk();
        step::axi_read(COEF + 16'(16 * bin), data, response, 0, aborted);
      end
      begin
        next_aclk();
        step::wait_until(cycle + 2 + offset);
        rst_n = 1'b0;
        step::wait_cycles(CORE_RESET_CYCLES);
        rst_n = 1'b1;
      end
    join
    if (response === OKAY) begin
      if (data !== expected_word(set, bin)[31:0])
        fail($sformatf("reset %0d cycles into a window read: OKAY with 0x%08h, expected 0x%08h", offset, data,
                       expected_word(set, bin)[31:0]));
    end else if (response !== SLVERR || data !== 32'h0)
      fail($sformatf("reset %0d cycles into a window read: rresp %b data 0x%08h", offset, response, data));
    outcome = (response === OKAY) ? "OKAY" : "SLVERR";
    $display("cycle %0d: core reset %0d cycles into a window read: %s", cycle, offset, outcome);
  endtask

  // write STATUS with all ones in a core reset, then cut a symbol short at the release
  // ERR_SHORT from pil_first beats in the first two cycles after the synchronizer releases is
  // the earliest sticky event, so a clear that the write carried past the release removes it.
  task automatic status_write_in_reset(int offset, int reference_cycles, int set);
    logic [1:0] response;
    bit aborted;
    longint fall;
    longint release_cycle;
    longint issued;
    longint finished;
    longint last;
    string what;
    fall = cycle;
    release_cycle = fall + STATUS_RESET_CYCLES;
    fork
      begin
        rst_n = 1'b0;
        step::wait_until(release_cycle);
        rst_n = 1'b1;
      end
      begin
        step::wait_cycles(offset);
        next_aclk();
        issued = cycle;
        step::axi_write(STATUS, 32'hFFFF_FFFF, 4'hF, response, 0, 0, 0, aborted);
        finished = cycle;
      end
      begin
        step::send_symbol(set, 1'b0, release_cycle + 2, 1, 0, last);
        step::send_symbol(set, 1'b0, release_cycle + 3, 1, 0, last);
      end
    join
    commits_expected = 0;
    active_set_bit = -1;
    what = $sformatf("STATUS write %0d cycles into a core reset", issued - fall);
    if (aborted)
      fail($sformatf("%s was cut short", what));
    else if (response !== OKAY)
      fail($sformatf("%s: bresp %b, expected OKAY", what, response));
    if (finished - issued > reference_cycles)
      fail($sformatf("%s took %0d clk cycles, %0d outside the reset", what, finished - issued, reference_cycles));
    if (finished > release_cycle)
      fail($sformatf("%s ended in cycle %0d, after the release in cycle %0d", what, finished, release_cycle));
    step::wait_cycles(4);
    step::check_errors(32'h1 << ERR_SHORT, $sformatf("%s, then a symbol cut short after the release", what));
    $display("cycle %0d: %s: bresp %b after %0d clk cycles", cycle, what, response, finished - issued);
  endtask

  task automatic test_reset_core();
    int workload;
    longint pair_last;
    longint release_cycle;
    logic [31:0] data;
    logic [1:0] response;
    longint reference_cycles;
    longint issued;
    int round;
    int held_bin;
    workload = find_case("workload");
    step::write_settings(workload);

    // a committed set, a sticky bit and a register value to keep
    pair_last = cycle + 200;
    step::send_pair(set_of(workload, 0), pair_last, 64);
    step::send_stray(1, pair_last + 10);
    step::wait_sets(1);
    step::check_commit(set_of(workload, 0));
    step::write_reg(CONV_THRESH, 32'h0BAD_F00D);

    // hold word 0 of a bin whose bits 63:32 differ in the set committed after the reset
    held_bin = -1;
    for (int candidate = 600; candidate < 1024 && held_bin < 0; candidate++)
      if (expected_word(set_of(workload, 0), candidate)[63:32] != expected_word(set_of(workload, 2), candidate)[63:32])
        held_bin = candidate;
    if (held_bin < 0)
      fail("no bin tells the held copy from the new set");
    step::read_reg(COEF + 16'(16 * held_bin), data, response);
    if (response !== OKAY || data !== expected_word(set_of(workload, 0), held_bin)[31:0])
      fail($sformatf("word 0 of bin %0d before the core reset: rresp %b data 0x%08h", held_bin, response, data));

    // rst_n at its minimum length while set 1's words leave
    pair_last = next_pair_end(pair_last);
    step::send_pair(set_of(workload, 1), pair_last, 64);
    step::wait_until(pair_last + 1500);
    if (!fresh_active)
      fail("core reset: set 1 is not leaving at its midpoint");
    fork
      begin
        next_clk();
        rst_n = 1'b0;
        repeat (CORE_RESET_CYCLES) next_clk();
        rst_n = 1'b1;
        release_cycle = cycle;
      end
      begin
        step::wait_cycles(4);
        step::read_reg(STATUS, data, response);
        if (response !== SLVERR || data !== 32'h0)
          fail($sformatf("STATUS read in core reset: rresp %b data 0x%08h", response, data));
      end
    join
    commits_expected = 0;
    active_set_bit = -1;

    // a pair, a replay request and a register read in the first cycle out of reset
    step::wait_until(release_cycle + 2);
    if (aclk)
      $display("cycle %0d: core reset released on an aclk rising edge", cycle);
    fork
      begin
        longint last;
        step::send_symbol(set_of(workload, 2), 1'b0, release_cycle + 2, 64, 0, last);
        step::send_symbol(set_of(workload, 2), 1'b1, last + 1, 64, 0, last);
        step::expect_set(set_of(workload, 2), last);
        pair_last = last;
      end
      step::request_replay(release_cycle + 2);
      begin
        step::check_reg(STATUS, 32'h0, 32'hFFFF_FF01, "first read after the core reset");
        step::check_reg(COUNTS, 32'h0, 32'hFFFF_FFFF, "after the core reset");
        step::check_reg(MODEL_C0, 32'h0, 32'hFFFF_FFFF, "after the core reset");
        step::check_reg(MODEL_C1, 32'h0, 32'hFFFF_FFFF, "after the core reset");
        step::check_reg(MODEL_C2, 32'h0, 32'hFFFF_FFFF, "after the core reset");
        step::check_reg(LAST_CORRECTION, 32'h0, 32'hFFFF_FFFF, "after the core reset");
        step::check_reg(CONV_THRESH, 32'h0BAD_F00D, 32'hFFFF_FFFF, "register file over a core reset");
        step::check_slverr(COEF + 16'h0010, "window after the core reset");
        step::write_reg(CONV_THRESH, cases[workload].conv_thresh);
      end
    join
    if (!rpl_busy)
      fail("replay request in the first cycle out of reset was not taken");
    step::wait_sets(2);
    step::check_commit(set_of(workload, 2));

    // the core reset dropped the held copy, so word 1 fetches the new set
    step::read_reg(COEF + 16'(16 * held_bin + 4), data, response);
    if (response !== OKAY || data !== expected_word(set_of(workload, 2), held_bin)[63:32])
      fail($sformatf("word 1 of bin %0d after the core reset and a commit: rresp %b data 0x%08h, expected 0x%08h",
                     held_bin, response, data, expected_word(set_of(workload, 2), held_bin)[63:32]));
    else
      $display("cycle %0d: word 1 of bin %0d after the core reset comes from the new set", cycle, held_bin);
    step::wait_replays(1);
    if (replay_log_set.size() != 1 || replay_log_set[0] != set_of(workload, 2))
      fail("the request held over the core reset did not replay the new set");

    // measure a window read, then reset in each of its cycles
    issued = cycle;
    next_aclk();
    issued = cycle;
    step::read_reg(COEF + 16'h0020, data, response);
    reference_cycles = cycle - issued;
    $display("window read takes %0d clk cycles from arvalid to the end of the R handshake", reference_cycles);
    for (int offset = 0; offset <= reference_cycles + 1; offset++) begin
      window_read_under_reset(offset, active_set);
      commits_expected = 0;
      active_set_bit = -1;
      step::wait_cycles(4);
      step::check_slverr(COEF, "window after the core reset");
      round = (offset + 3) % cases[workload].sets;
      pair_last = cycle + 140;
      step::send_pair(set_of(workload, round), pair_last, 64);
      step::wait_sets(sets_done + 1);
      step::check_commit(set_of(workload, round));
    end

    // measure a STATUS write outside the reset
    next_aclk();
    issued = cycle;
    step::write_reg(STATUS, 32'h0);
    reference_cycles = cycle - issued;
    $display("STATUS write takes %0d clk cycles outside the core reset", reference_cycles);

    // write STATUS with all ones at each aclk edge of a core reset, then set a bit at once
    for (int offset = 0; offset + reference_cycles + 2 <= STATUS_RESET_CYCLES; offset += 2)
      status_write_in_reset(offset, int'(reference_cycles), set_of(workload, 0));
    step::check_errors(0, "reset_core end");
  endtask

  // ------------------------------------------------------------------
  // test: reset_axi

  task automatic check_register_reset_values(string what);
    step::check_reg(CTRL, 32'h1, 32'h1, what);
    step::check_reg(NOISE_SEL, 32'h3, 32'h7, what);
    step::check_reg(SIGMA2, 32'h100, 32'hFFFF, what);
    step::check_reg(CONV_THRESH, 32'h1000, 32'hFFFF_FFFF, what);
    step::check_reg(AXI_STATUS, 32'h0, 32'hFFFF_FFFF, what);
  endtask

  task automatic test_reset_axi();
    int workload;
    int noisy;
    longint pair_last;
    logic [31:0] data;
    logic [1:0] response;
    bit aborted;
    longint last;
    int held_bin;
    int waited;
    workload = find_case("workload");
    noisy = find_case("high_noise");

    // a set with settings other than the reset values
    step::write_settings(noisy);
    pair_last = cycle + 200;
    step::send_pair(set_of(noisy, 0), pair_last, 64);
    step::send_stray(1, pair_last + 5);

    // aresetn at its minimum length with a read in flight
    step::wait_until(pair_last + 400);
    fork
      begin
        step::axi_read(COEF, data, response, 6, aborted);
        if (!aborted)
          fail("read in flight across the register reset was not cut short");
      end
      begin
        repeat (3) next_aclk();
        pulse_axi_reset(AXI_RESET_CYCLES);
      end
    join
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;

    // an access in the first aclk cycle after the synchronizer releases
    next_aclk();
    step::check_reg(NOISE_SEL, 32'h3, 32'h7, "first read after the register reset");
    check_register_reset_values("after the register reset");
    step::check_reg(STATUS, 32'h1 << ERR_LONG, ERROR_BITS, "core status over the register reset");
    step::wait_sets(1);
    step::check_commit(set_of(noisy, 0));
    step::check_errors(32'h1 << ERR_LONG, "reset_axi");

    // hold word 0 of a bin whose bits 63:32 differ in the next set
    held_bin = -1;
    for (int candidate = 300; candidate < 1024 && held_bin < 0; candidate++)
      if (expected_word(set_of(noisy, 0), candidate)[63:32] != expected_word(set_of(workload, 1), candidate)[63:32])
        held_bin = candidate;
    if (held_bin < 0)
      fail("no bin tells the held copy from the next set");
    step::read_reg(COEF + 16'(16 * held_bin), data, response);
    if (response !== OKAY || data !== expected_word(set_of(noisy, 0), held_bin)[31:0])
      fail($sformatf("word 0 of bin %0d before the register reset: rresp %b data 0x%08h", held_bin, response, data));

    // a set that starts while aresetn is asserted takes the reset values
    step::write_settings(noisy);
    pair_last = next_pair_end(pair_last);
    fork
      step::send_pair(set_of(workload, 1), pair_last, 64);
      begin
        step::wait_until(pair_last - 8);
        next_aclk();
        aresetn = 1'b0;
        repeat (AXI_RESET_CYCLES) next_aclk();
        aresetn = 1'b1;
      end
    join
    next_aclk();
    next_aclk();
    step::write_reg(CTRL, 32'h1);
    check_register_reset_values("after the second register reset");
    step::wait_sets(2);
    step::check_commit(set_of(workload, 1));

    // the register reset dropped the held copy, so word 1 fetches the new set
    step::read_reg(COEF + 16'(16 * held_bin + 4), data, response);
    if (response !== OKAY || data !== expected_word(set_of(workload, 1), held_bin)[63:32])
      fail($sformatf("word 1 of bin %0d after the register reset and a commit: rresp %b data 0x%08h, expected 0x%08h",
                     held_bin, response, data, expected_word(set_of(workload, 1), held_bin)[63:32]));

    // aresetn between the address and the data of a write discards the half-taken write
    for (int order = 1; order < 3; order++) begin
      fork
        begin
          step::axi_write(CONV_THRESH, 32'h5A5A_0F0F, 4'hF, response, order, 24, 0, aborted);
          if (!aborted)
            fail($sformatf("write with order %0d across the register reset was not cut short", order));
        end
        begin
          repeat (4) next_aclk();
          pulse_axi_reset(AXI_RESET_CYCLES);
        end
      join
      next_aclk();
      step::write_reg(SIGMA2, 32'h0000_0BEE);
      step::check_reg(CONV_THRESH, 32'h0000_1000, 32'hFFFF_FFFF, $sformatf("half write with order %0d", order));
      step::check_reg(SIGMA2, 32'h0000_0BEE, 32'h0000_FFFF, $sformatf("write after a half write with order %0d", order));
    end

    // aresetn while a write response waits for bready loses the response
    fork
      begin
        step::axi_write(CONV_THRESH, 32'h0BAD_F00D, 4'hF, response, 0, 0, 40, aborted);
        if (!aborted)
          fail("write whose response waited over the register reset was not cut short");
      end
      begin
        waited = 0;
        do begin
          aclk_sample();
          waited++;
        end while (s_axi_bvalid !== 1'b1 && waited < 20);
        if (s_axi_bvalid !== 1'b1)
          fail("write response never came before the register reset");
        repeat (3) next_aclk();
        pulse_axi_reset(AXI_RESET_CYCLES);
      end
    join
    next_aclk();
    s_axi_bready = 1'b1;
    for (int index = 0; index < 24; index++) begin
      aclk_sample();
      if (s_axi_bvalid !== 1'b0) begin
        fail($sformatf("bvalid %b in aclk cycle %0d after the register reset, for a lost write", s_axi_bvalid,
                       index));
        break;
      end
      next_aclk();
    end
    s_axi_bready = 1'b0;
    $display("cycle %0d: no response after the register reset for the write it cut short", cycle);
    step::write_reg(SIGMA2, 32'h0000_0CAB);
    step::check_reg(CONV_THRESH, 32'h0000_1000, 32'hFFFF_FFFF, "write lost with its response");
    step::check_reg(SIGMA2, 32'h0000_0CAB, 32'h0000_FFFF, "write after a lost response");
    step::check_errors(0, "reset_axi end");
  endtask

  // ------------------------------------------------------------------
  // test: reset_both

  task automatic reset_both_at(int offset, int order);
    fork
      begin
        if (order == 2)
          step::wait_cycles(offset);
        rst_n = 1'b0;
        step::wait_cycles(CORE_RESET_CYCLES + 1);
        rst_n = 1'b1;
      end
      begin
        if (order == 1)
          step::wait_cycles(offset);
        while (!aclk)
          #(period_ns / 4.0);
        aresetn = 1'b0;
        repeat (AXI_RESET_CYCLES + 1) next_aclk();
        aresetn = 1'b1;
      end
    join
  endtask

  task automatic test_reset_both();
    int workload;
    longint pair_last;
    logic [31:0] data;
    logic [1:0] response;
    bit aborted;
    longint issued;
    longint span;
    int offset;
    workload = find_case("workload");

    // together and offset, from the state after the start
    for (int order = 0; order < 3; order++) begin
      offset = $urandom_range(1, 24);
      $display("cycle %0d: both resets, order %0d, offset %0d", cycle, order, offset);
      next_clk();
      #(period_ns * 0.3);
      reset_both_at(offset, order);
      step::wait_cycles(6);
      check_register_reset_values("after both resets");
      step::check_reg(STATUS, 32'h0, 32'hFFFF_FFFF, "after both resets");
      step::check_reg(COUNTS, 32'h0, 32'hFFFF_FFFF, "after both resets");
      step::check_slverr(COEF, "after both resets");
    end
    commits_expected = 0;
    active_set_bit = -1;

    // measure a register write, then reset in each of its cycles
    next_aclk();
    issued = cycle;
    step::write_reg(NOISE_SEL, 32'h5);
    span = cycle - issued;
    $display("register write takes %0d clk cycles", span);
    for (offset = 0; offset <= span + 2; offset++) begin
      fork
        begin
          step::axi_write(STATUS, 32'h0000_1F00, 4'hF, response, 0, 0, 0, aborted);
          s_axi_awvalid = 1'b0;
          s_axi_wvalid = 1'b0;
          s_axi_bready = 1'b0;
        end
        begin
          next_aclk();
          step::wait_cycles(offset);
          reset_both_at(0, 0);
        end
      join
      step::wait_cycles(6);
      step::check_reg(CTRL, 32'h1, 32'h1, $sformatf("after both resets %0d cycles into a write", offset));
      step::check_reg(STATUS, 32'h0, 32'hFFFF_FFFF, $sformatf("after both resets %0d cycles into a write", offset));
    end

    // a coefficient fetch needs a commit before each reset
    step::write_settings(workload);
    pair_last = cycle + 150;
    step::send_pair(set_of(workload, 0), pair_last, 64);
    step::wait_sets(sets_done + 1);
    step::check_commit(set_of(workload, 0));
    next_aclk();
    issued = cycle;
    step::read_reg(COEF + 16'h0030, data, response);
    span = cycle - issued;
    $display("window read takes %0d clk cycles", span);
    for (offset = 0; offset <= span + 1; offset += 1) begin
      int round;
      round = (offset + 1) % cases[workload].sets;
      fork
        begin
          step::axi_read(COEF + 16'(16 * $urandom_range(1023) + 4), data, response, 0, aborted);
          s_axi_arvalid = 1'b0;
          s_axi_rready = 1'b0;
        end
        begin
          next_aclk();
          step::wait_cycles(offset);
          reset_both_at($urandom_range(0, 3), $urandom_range(0, 2));
        end
      join
      commits_expected = 0;
      active_set_bit = -1;
      step::wait_cycles(6);
      check_register_reset_values($sformatf("after both resets %0d cycles into a window read", offset));
      step::check_slverr(COEF, "window after both resets");
      step::write_settings(workload);
      pair_last = cycle + 140;
      step::send_pair(set_of(workload, round), pair_last, 64);
      step::wait_sets(sets_done + 1);
      step::check_commit(set_of(workload, round));
    end
    step::check_errors(0, "reset_both end");
  endtask

  // ------------------------------------------------------------------
  // test: cases

  task automatic test_cases();
    string names[] = '{"delay_one", "edge_phase", "high_noise", "no_converge", "ripple", "rounding", "full_scale",
                       "taps_2", "taps_5", "extreme", "reciprocal"};
    int indices[11];
    longint pair_last;
    int count;
    foreach (names[i])
      indices[i] = find_case(names[i]);
    step::write_settings(indices[0]);
    pair_last = cycle + 150;
    count = 0;
    foreach (indices[i])
      for (int pair = 0; pair < cases[indices[i]].sets; pair++) begin
        int next_case;
        int set;
        set = set_of(indices[i], pair);
        next_case = (pair + 1 < cases[indices[i]].sets) ? indices[i] : (i + 1 < $size(indices)) ? indices[i + 1]
                                                                                          : indices[i];
        step::send_pair(set, pair_last, 64);
        count++;

        // other settings in mid-set must not reach it
        step::wait_until(pair_last + 40);
        step::write_garbage_settings();
        step::wait_sets(count);
        step::write_settings(next_case);
        step::check_commit(set);
        $display("cycle %0d: case %s pair %0d checked", cycle, cases[indices[i]].name, pair);
        pair_last = next_pair_end(pair_last);
      end
    step::check_errors(0, "cases end");
  endtask

  // hold the design's assertions until the core reset has acted
  // A random or unknown start state is not judged before reset, and the synchronized
  // reset takes two clk edges to assert.
  initial begin
    $assertoff;
    repeat (4) @(posedge clk);
    $asserton;
  end

  // ------------------------------------------------------------------
  // run

  initial begin
    int limit;
    errors = 0;
    first_error = "";
    idle_random = 1'b0;
    rst_n = 1'b0;
    aresetn = 1'b0;
    pil_valid = 1'b0;
    pil_first = 1'b0;
    pil_ypol = 1'b0;
    pil_data = '0;
    rpl_req = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = '0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_bready = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    s_axi_rready = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    commits_expected = 0;
    drops_expected = 0;
    active_set_bit = -1;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("cases=%s", cases_dir))
      cases_dir = "tests/cases";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    $display("run %s: LANES %0d, seed %0d, clk period %0.6f ns", test_name, LANES, seed, period_ns);

    // every case, so that a missing file fails every run
    foreach (case_names[i]) begin
      int index;
      load_case(case_names[i], index);
    end

    // watchdog
    case (test_name)
      "workload": limit = 26000;
      "replay": limit = 48000;
      "axi": limit = 172000;
      "fetch_commit": limit = 160000;
      "framing": limit = 120000;
      "reset_core": limit = 60000;
      "reset_axi": limit = 11000;
      "reset_both": limit = 56000;
      "cases": limit = 120000;
      default: limit = 0;
    endcase
    if (LANES == 1)
      limit = limit * 3 / 2;
    if (limit == 0) begin
      $display("BENCH FAIL unknown test '%s'", test_name);
      $finish;
    end
    fork
      begin
        step::wait_cycles(limit);
        finish_run($sformatf("watchdog: %0d cycles", limit));
      end
    join_none

    reset_both((test_name == "reset_both") ? CORE_RESET_CYCLES : 2 * CORE_RESET_CYCLES);
    case (test_name)
      "workload": test_workload();
      "replay": test_replay();
      "axi": test_axi();
      "fetch_commit": test_fetch_commit();
      "framing": test_framing();
      "reset_core": test_reset_core();
      "reset_axi": test_reset_axi();
      "reset_both": test_reset_both();
      "cases": test_cases();
      default: ;
    endcase
    step::drain();
    step::wait_cycles(20);
    if (expect_queue.size() != 0 || fresh_active)
      fail("an accepted pair gave no complete set");
    if (request_held || replay_active)
      fail("a replay request was never served");
    finish_run("");
  end

endmodule
