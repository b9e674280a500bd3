// Cell assemblers, connection lookup and scrubber against models of the FIFOs, crossbar and queue manager
module lookup_tb #(
  parameter int NUM_BEAMS = 16
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int LABEL_BITS = 26 - NUM_BEAMS;

  typedef struct packed {
    logic [15:0][31:0]      words;
    logic [NUM_BEAMS-1:0]   mask;
    logic                   alternative;
    logic [31:0]            other_header;
    logic [NUM_BEAMS-1:0]   other_mask;
  } expected_t;

  // Clock and reset
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   cycle = 0;
  int   errors = 0;

  always #4.1665 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Uplink side
  logic [33:0] fifo_data [4];
  logic        fifo_valid [4];
  logic        fifo_pop [4];
  logic [33:0] fifo_queue [4][$];
  logic        fifo_gate [4];
  int          fifo_gap = 0;

  logic [3:0]                  lookup_request;
  logic [3:0][8:0]             lookup_index;
  logic [3:0]                  lookup_grant;
  logic [3:0]                  lookup_valid;
  logic [NUM_BEAMS-1:0]        lookup_mask;
  logic [LABEL_BITS-1:0]       lookup_label;
  logic                        lookup_error;

  logic [9:0]                  free_cells = 10'd400;
  logic [10:0]                 free_descriptors = 11'd1000;

  logic                        write_request [4];
  logic                        write_grant [4];
  logic [8:0]                  write_cell [4];
  logic [2:0]                  buffer_index [4];
  logic                        buffer_read [4];
  logic [63:0]                 buffer_word [4];
  logic                        write_done [4];
  logic                        crossbar_hold = 1'b0;

  logic                        enqueue_request [4];
  logic [8:0]                  enqueue_cell [4];
  logic [NUM_BEAMS-1:0]        enqueue_mask [4];
  logic                        enqueue_accept [4];

  logic                        link_in_reset_core = 1'b0;
  logic                        datapath_stop = 1'b0;
  logic                        assembler_idle [4];
  logic                        count_partial [4];
  logic                        count_empty [4];
  logic                        count_uncorrectable [4];
  logic                        count_pool [4];

  // Ring, scrub, injection
  logic        table_request = 1'b0;
  logic        table_write = 1'b0;
  logic [8:0]  table_index = '0;
  logic [25:0] table_write_data = '0;
  logic        table_grant;
  logic        table_error;
  logic        table_read_valid;
  logic [25:0] table_read_data;
  logic        table_read_corrected;
  logic        table_read_uncorrectable;

  logic        scrub_enable = 1'b0;
  logic [11:0] scrub_interval = 12'd64;
  logic        init_done;
  logic [3:0]  scrub_request;
  logic [8:0]  scrub_address;
  logic [3:0]  scrub_done;

  logic        inject_armed = 1'b0;
  logic [31:0] inject_flip = '0;
  logic        inject_used;
  logic        count_corrected;
  logic        count_uncorrectable_table;
  logic        table_init_done;
  logic        lookup_idle;
  logic        bist_fail;

  // Bench state
  logic [25:0]      entry_model [512];
  int               entry_flips [512];
  logic [7:0][63:0] bank_store [512];
  int               next_cell = 0;
  expected_t        expected_queue [4][$];
  bit               pool_short = 1'b0;
  bit               last_partial [4];

  int expected_partial [4];
  int expected_empty [4];
  int expected_uncorrectable [4];
  int expected_pool [4];
  int seen_partial [4];
  int seen_empty [4];
  int seen_uncorrectable [4];
  int seen_pool [4];
  int cells_accepted [4];
  int seen_corrected = 0;
  int seen_table_uncorrectable = 0;
  int injections = 0;

  int pop_cycle [4];
  int last_latency [4];
  int worst_latency = 0;
  bit seen_old = 1'b0;
  bit seen_new = 1'b0;

  assign init_done = table_init_done;

  // Design
  for (genvar u = 0; u < 4; u++) begin : g_uplink
    cell_assembler #(
      .NUM_BEAMS (NUM_BEAMS)
    ) u_assembler (
      .clk                 (clk),
      .rst_n               (rst_n),
      .fifo_data           (fifo_data[u]),
      .fifo_valid          (fifo_valid[u]),
      .fifo_pop            (fifo_pop[u]),
      .lookup_request      (lookup_request[u]),
      .lookup_index        (lookup_index[u]),
      .lookup_grant        (lookup_grant[u]),
      .lookup_valid        (lookup_valid[u]),
      .lookup_mask         (lookup_mask),
      .lookup_label        (lookup_label),
      .lookup_error        (lookup_error),
      .free_cells          (free_cells),
      .free_descriptors    (free_descriptors),
      .write_request       (write_request[u]),
      .write_grant         (write_grant[u]),
      .write_cell          (write_cell[u]),
      .buffer_index        (buffer_index[u]),
      .buffer_read         (buffer_read[u]),
      .buffer_word         (buffer_word[u]),
      .write_done          (write_done[u]),
      .enqueue_request     (enqueue_request[u]),
      .enqueue_cell        (enqueue_cell[u]),
      .enqueue_mask        (enqueue_mask[u]),
      .enqueue_accept      (enqueue_accept[u]),
      .link_in_reset_core  (link_in_reset_core),
      .datapath_stop       (datapath_stop),
      .idle                (assembler_idle[u]),
      .count_partial       (count_partial[u]),
      .count_empty         (count_empty[u]),
      .count_uncorrectable (count_uncorrectable[u]),
      .count_pool          (count_pool[u]),
      .scan_en             (1'b0)
    );

    // FIFO model: a word once shown stays until popped
    initial begin
      fifo_valid[u] = 1'b0;
      fifo_data[u]  = '0;
      fifo_gate[u]  = 1'b1;
      forever begin
        bit popped;
        bit show;
        @(negedge clk);
        popped = fifo_pop[u] && fifo_valid[u];
        if (fifo_pop[u] && !fifo_valid[u]) begin
          errors++;
          $display("%0d: uplink %0d pops an empty FIFO", cycle, u);
        end
        next_cycle();
        if (popped) begin
          void'(fifo_queue[u].pop_front());
        end
        show = fifo_queue[u].size() != 0 && fifo_gate[u]
            && ((fifo_valid[u] && !popped) || $urandom_range(99) >= fifo_gap);
        fifo_valid[u] <= show;
        fifo_data[u]  <= show ? fifo_queue[u][0] : 34'h0;
      end
    end

    // A cell is never offered while no buffer cell is free
    bit request_seen = 1'b0;

    always @(negedge clk) begin
      if (write_request[u] && !request_seen && free_cells == 10'd0) begin
        errors++;
        $display("%0d: uplink %0d requests a bank with no free cell", cycle, u);
      end
      request_seen = write_request[u];
    end

    // Write crossbar model
    initial begin
      write_grant[u]  = 1'b0;
      write_cell[u]   = '0;
      buffer_read[u]  = 1'b0;
      buffer_index[u] = '0;
      write_done[u]   = 1'b0;
      forever begin
        @(negedge clk);
        if (write_request[u] && !crossbar_hold && $urandom_range(3) == 0) begin
          int slot_cell;
          slot_cell = next_cell;
          next_cell = (next_cell + 1) % 512;
          next_cycle();
          write_grant[u] <= 1'b1;
          write_cell[u]  <= 9'(slot_cell);
          next_cycle();
          write_grant[u]  <= 1'b0;
          buffer_read[u]  <= 1'b1;
          buffer_index[u] <= 3'd0;
          for (int k = 1; k <= 8; k++) begin
            next_cycle();
            buffer_read[u]  <= k < 8;
            buffer_index[u] <= 3'(k);
            @(negedge clk);
            bank_store[slot_cell][k-1] = buffer_word[u];
          end
          next_cycle();
          write_done[u] <= 1'b1;
          next_cycle();
          write_done[u] <= 1'b0;
        end
      end
    end

    // Queue manager model and cell check
    initial begin
      enqueue_accept[u] = 1'b0;
      forever begin
        @(negedge clk);
        if (enqueue_request[u] && $urandom_range(2) == 0) begin
          check_cell(u, enqueue_cell[u], enqueue_mask[u]);
          next_cycle();
          enqueue_accept[u] <= 1'b1;
          next_cycle();
          enqueue_accept[u] <= 1'b0;
        end
      end
    end

    // Counter events and latency
    always @(negedge clk) begin
      if (count_partial[u]) seen_partial[u]++;
      if (count_empty[u]) seen_empty[u]++;
      if (count_uncorrectable[u]) seen_uncorrectable[u]++;
      if (count_pool[u]) seen_pool[u]++;
      if (fifo_pop[u] && fifo_data[u][33:32] == 2'b01) begin
        pop_cycle[u] = cycle;
      end
      if (lookup_valid[u]) begin
        last_latency[u] = cycle - pop_cycle[u] + 1;
      end
    end
  end

  conn_lookup #(
    .NUM_BEAMS (NUM_BEAMS)
  ) u_lookup (
    .clk                      (clk),
    .rst_n                    (rst_n),
    .lookup_request           (lookup_request),
    .lookup_index             (lookup_index),
    .lookup_grant             (lookup_grant),
    .lookup_valid             (lookup_valid),
    .lookup_mask              (lookup_mask),
    .lookup_label             (lookup_label),
    .lookup_error             (lookup_error),
    .table_request            (table_request),
    .table_write              (table_write),
    .table_index              (table_index),
    .table_write_data         (table_write_data),
    .table_grant              (table_grant),
    .table_error              (table_error),
    .table_read_valid         (table_read_valid),
    .table_read_data          (table_read_data),
    .table_read_corrected     (table_read_corrected),
    .table_read_uncorrectable (table_read_uncorrectable),
    .scrub_request            (scrub_request[0]),
    .scrub_address            (scrub_address),
    .scrub_done               (scrub_done[0]),
    .inject_armed             (inject_armed),
    .inject_flip              (inject_flip),
    .inject_used              (inject_used),
    .count_corrected          (count_corrected),
    .count_uncorrectable      (count_uncorrectable_table),
    .datapath_stop            (datapath_stop),
    .table_init_done          (table_init_done),
    .idle                     (lookup_idle),
    .bist_command             (17'd0),
    .bist_fail                (bist_fail)
  );

  mem_scrubber u_scrubber (
    .clk            (clk),
    .rst_n          (rst_n),
    .scrub_enable   (scrub_enable),
    .scrub_interval (scrub_interval),
    .init_done      (init_done),
    .datapath_stop  (datapath_stop),
    .scrub_request  (scrub_request),
    .scrub_address  (scrub_address),
    .scrub_done     (scrub_done)
  );

  // Owners of the other three memories answer after a few cycles
  for (genvar m = 1; m < 4; m++) begin : g_owner
    initial begin
      scrub_done[m] = 1'b0;
      forever begin
        @(negedge clk);
        if (scrub_request[m]) begin
          repeat ($urandom_range(1, 4)) next_cycle();
          scrub_done[m] <= 1'b1;
          next_cycle();
          scrub_done[m] <= 1'b0;
          @(negedge clk);
        end
      end
    end
  end

  // Register block model: the armed bit clears when used
  bit inject_used_seen = 1'b0;

  always @(negedge clk) begin
    inject_used_seen = inject_used;
    if (inject_used) injections++;
    if (count_corrected) seen_corrected++;
    if (count_uncorrectable_table) seen_table_uncorrectable++;
  end

  always @(posedge clk) begin
    #1;
    if (inject_used_seen) begin
      inject_armed <= 1'b0;
    end
  end

  // Watchdog
  initial begin
    #3ms;
    $display("watchdog at cycle %0d", cycle);
    $display("BENCH FAIL");
    $finish;
  end

  // Tasks. Inputs change 1 ns after the rising edge and outputs are
  // sampled at the falling edge, so no input races a register.
  task automatic next_cycle();
    @(posedge clk);
    #1;
  endtask

  function automatic logic [31:0] expected_header(input logic [31:0] header, input logic [25:0] entry);
    logic [LABEL_BITS-1:0] label;
    label = entry[25:NUM_BEAMS];
    return {header[31:16], 16'(label)};
  endfunction

  task automatic check_cell(input int u, input logic [8:0] cell_number, input logic [NUM_BEAMS-1:0] mask);
    expected_t        expected;
    logic [7:0][63:0] words;
    logic [31:0]      header;
    if (expected_queue[u].size() == 0) begin
      errors++;
      $display("%0d: uplink %0d enqueues an unexpected cell %0d", cycle, u, cell_number);
      return;
    end
    expected = expected_queue[u].pop_front();
    words    = bank_store[cell_number];
    header   = words[0][63:32];
    for (int k = 0; k < 8; k++) begin
      logic [63:0] want;
      want = {expected.words[2*k], expected.words[2*k+1]};
      if (k == 0) begin
        want[31:0] = expected.words[1];
      end
      if (k != 0 && words[k] != want) begin
        errors++;
        $display("%0d: uplink %0d cell word %0d is %h, expected %h", cycle, u, k, words[k], want);
      end
      if (k == 0 && words[0][31:0] != want[31:0]) begin
        errors++;
        $display("%0d: uplink %0d cell word 0 low half is %h, expected %h", cycle, u, words[0][31:0], want[31:0]);
      end
    end
    if (header == expected.words[0] && mask == expected.mask) begin
      seen_old = 1'b1;
    end
    else if (expected.alternative && header == expected.other_header && mask == expected.other_mask) begin
      seen_new = 1'b1;
    end
    else begin
      errors++;
      $display("%0d: uplink %0d header %h mask %h, expected %h mask %h", cycle, u, header, mask,
               expected.words[0], expected.mask);
    end
    cells_accepted[u]++;
  endtask

  task automatic ring_access(input bit write, input logic [8:0] index, input logic [25:0] data,
                             output logic [25:0] read_data, output bit corrected,
                             output bit uncorrectable, output bit refused);
    next_cycle();
    table_request    <= 1'b1;
    table_write      <= write;
    table_index      <= index;
    table_write_data <= data;
    do @(negedge clk); while (!table_grant);
    refused          = table_error;
    next_cycle();
    table_request    <= 1'b0;
    read_data        = '0;
    corrected        = 1'b0;
    uncorrectable    = 1'b0;
    if (!write && !refused) begin
      do @(negedge clk); while (!table_read_valid);
      read_data     = table_read_data;
      corrected     = table_read_corrected;
      uncorrectable = table_read_uncorrectable;
    end
  endtask

  task automatic write_entry(input logic [8:0] index, input logic [25:0] data, input logic [31:0] flip);
    logic [25:0] unused_data;
    bit          corrected;
    bit          uncorrectable;
    bit          refused;
    int          injections_before;
    injections_before = injections;
    if (flip != 0) begin
      next_cycle();
      inject_armed <= 1'b1;
      inject_flip  <= flip;
    end
    ring_access(1'b1, index, data, unused_data, corrected, uncorrectable, refused);
    if (refused) begin
      errors++;
      $display("%0d: ring write of entry %0d refused", cycle, index);
    end
    @(negedge clk);
    next_cycle();
    if (flip != 0 && injections != injections_before + 1) begin
      errors++;
      $display("%0d: injection into entry %0d not used once", cycle, index);
    end
    entry_model[index] = data;
    entry_flips[index] = $countones(flip);
  endtask

  task automatic read_entry(input logic [8:0] index, input bit expect_refused);
    logic [25:0] data;
    bit          corrected;
    bit          uncorrectable;
    bit          refused;
    ring_access(1'b0, index, '0, data, corrected, uncorrectable, refused);
    if (refused != expect_refused) begin
      errors++;
      $display("%0d: ring read of entry %0d refused %b", cycle, index, refused);
    end
    else if (!refused) begin
      if (uncorrectable != (entry_flips[index] == 2)
          || (entry_flips[index] >= 0 && corrected != (entry_flips[index] == 1))) begin
        errors++;
        $display("%0d: entry %0d flags corrected %b uncorrectable %b, flips %0d", cycle, index,
                 corrected, uncorrectable, entry_flips[index]);
      end
      if (!uncorrectable && data != entry_model[index]) begin
        errors++;
        $display("%0d: entry %0d reads %h, expected %h", cycle, index, data, entry_model[index]);
      end
    end
  endtask

  function automatic logic [25:0] random_entry(input bit empty);
    logic [NUM_BEAMS-1:0] mask;
    mask = NUM_BEAMS'({$urandom, $urandom});
    if (mask == '0) begin
      mask = 1;
    end
    return {LABEL_BITS'($urandom), empty ? {NUM_BEAMS{1'b0}} : mask};
  endfunction

  // Push a cell of count words; a full cell gets its expected outcome
  task automatic send_cell(input int u, input logic [8:0] index, input int count);
    expected_t expected;
    logic [15:0][31:0] words;
    logic [25:0] entry;
    for (int k = 0; k < 16; k++) begin
      words[k] = $urandom;
    end
    words[0][8:0] = index;
    for (int k = 0; k < count; k++) begin
      fifo_queue[u].push_back({1'b0, k == 0, words[k]});
    end
    if (last_partial[u]) begin
      expected_partial[u]++;
    end
    last_partial[u] = count < 16;
    if (count < 16) begin
      return;
    end
    entry = entry_model[index];
    if (entry_flips[index] >= 2) begin
      expected_uncorrectable[u]++;
    end
    else if (entry[NUM_BEAMS-1:0] == '0) begin
      expected_empty[u]++;
    end
    else if (pool_short) begin
      expected_pool[u]++;
    end
    else begin
      expected          = '0;
      expected.words    = words;
      expected.words[0] = expected_header(words[0], entry);
      expected.mask     = entry[NUM_BEAMS-1:0];
      expected_queue[u].push_back(expected);
    end
  endtask

  task automatic send_abort(input int u, input int junk);
    fifo_queue[u].push_back({1'b1, 1'b0, 32'h2});
    expected_partial[u]++;
    last_partial[u] = 1'b0;
    for (int k = 0; k < junk; k++) begin
      fifo_queue[u].push_back({1'b0, 1'b0, $urandom});
    end
  endtask

  task automatic drain(input int limit);
    int waited;
    waited = 0;
    forever begin
      bit busy;
      @(negedge clk);
      busy = !lookup_idle;
      for (int u = 0; u < 4; u++) begin
        if (fifo_queue[u].size() != 0 || !assembler_idle[u] || expected_queue[u].size() != 0) begin
          busy = 1'b1;
        end
      end
      if (!busy) begin
        break;
      end
      waited++;
      if (waited > limit) begin
        errors++;
        $display("%0d: drain did not finish", cycle);
        for (int u = 0; u < 4; u++) begin
          $display("  uplink %0d: fifo %0d, idle %b, expected %0d", u, fifo_queue[u].size(),
                   assembler_idle[u], expected_queue[u].size());
        end
        break;
      end
    end
    repeat (4) next_cycle();
  endtask

  task automatic check_counters(input string phase);
    for (int u = 0; u < 4; u++) begin
      if (seen_partial[u] != expected_partial[u] || seen_empty[u] != expected_empty[u]
          || seen_uncorrectable[u] != expected_uncorrectable[u] || seen_pool[u] != expected_pool[u]) begin
        errors++;
        $display("%s: uplink %0d counters partial %0d/%0d empty %0d/%0d uncorrectable %0d/%0d pool %0d/%0d",
                 phase, u, seen_partial[u], expected_partial[u], seen_empty[u], expected_empty[u],
                 seen_uncorrectable[u], expected_uncorrectable[u], seen_pool[u], expected_pool[u]);
      end
    end
  endtask

  // Ring reads beside the traffic
  bit ring_reader = 1'b0;
  bit ring_reads_busy = 1'b0;
  int ring_reads = 0;

  initial begin
    forever begin
      next_cycle();
      if (ring_reader) begin
        ring_reads_busy = 1'b1;
        read_entry(9'($urandom_range(63)), 1'b0);
        ring_reads++;
        repeat ($urandom_range(6)) next_cycle();
        ring_reads_busy = 1'b0;
      end
    end
  end

  // Test sequence
  initial begin
    int walk_cycles;
    int start;
    int corrected_before;
    int uncorrectable_before;

    for (int i = 0; i < 512; i++) begin
      entry_model[i] = '0;
      entry_flips[i] = 0;
    end
    for (int u = 0; u < 4; u++) begin
      last_partial[u] = 1'b0;
      expected_partial[u] = 0;
      expected_empty[u] = 0;
      expected_uncorrectable[u] = 0;
      expected_pool[u] = 0;
      seen_partial[u] = 0;
      seen_empty[u] = 0;
      seen_uncorrectable[u] = 0;
      seen_pool[u] = 0;
      cells_accepted[u] = 0;
      pop_cycle[u] = 0;
      last_latency[u] = 0;
    end

    repeat (8) next_cycle();
    rst_n <= 1'b1;
    start = cycle;

    // Table walk, ring refused meanwhile
    repeat (4) next_cycle();
    read_entry(9'd7, 1'b1);
    while (!table_init_done) @(negedge clk);
    walk_cycles = cycle - start;
    $display("table walk: %0d cycles", walk_cycles);
    if (walk_cycles < 512 || walk_cycles > 516) begin
      errors++;
      $display("walk length %0d out of range", walk_cycles);
    end
    for (int i = 0; i < 512; i++) begin
      read_entry(9'(i), 1'b0);
    end
    if (seen_corrected != 0 || seen_table_uncorrectable != 0) begin
      errors++;
      $display("walk left %0d corrected and %0d uncorrectable entries", seen_corrected, seen_table_uncorrectable);
    end

    // Entries: 10 and 20 empty, 30 uncorrectable, 40 and 41 with one flipped bit
    for (int i = 0; i < 64; i++) begin
      write_entry(9'(i), random_entry(i == 10 || i == 20), 32'h0);
    end
    write_entry(9'd30, random_entry(1'b0), 32'h0000_0201);
    write_entry(9'd40, random_entry(1'b0), 32'h0000_0010);
    write_entry(9'd41, random_entry(1'b0), 32'h1000_0000);
    corrected_before     = seen_corrected;
    uncorrectable_before = seen_table_uncorrectable;
    for (int i = 0; i < 64; i++) begin
      read_entry(9'(i), 1'b0);
    end
    next_cycle();
    if (seen_corrected != corrected_before + 2 || seen_table_uncorrectable != uncorrectable_before + 1) begin
      errors++;
      $display("table error events %0d corrected, %0d uncorrectable", seen_corrected - corrected_before,
               seen_table_uncorrectable - uncorrectable_before);
    end

    // Lookup latency without contention
    send_cell(0, 9'd1, 16);
    drain(2000);
    $display("lookup latency, pop to result: %0d cycles", last_latency[0]);
    if (last_latency[0] > 6 || last_latency[0] < 2) begin
      errors++;
      $display("lookup latency %0d over the budget of 6", last_latency[0]);
    end

    // Four headers in one cycle
    for (int u = 0; u < 4; u++) begin
      fifo_gate[u] <= 1'b0;
    end
    next_cycle();
    for (int u = 0; u < 4; u++) begin
      send_cell(u, 9'(2 + u), 16);
    end
    next_cycle();
    for (int u = 0; u < 4; u++) begin
      fifo_gate[u] <= 1'b1;
    end
    drain(2000);
    for (int u = 0; u < 4; u++) begin
      if (last_latency[u] > worst_latency) begin
        worst_latency = last_latency[u];
      end
    end
    $display("lookup latency with four uplinks at once: %0d %0d %0d %0d cycles",
             last_latency[0], last_latency[1], last_latency[2], last_latency[3]);
    if (worst_latency > 9) begin
      errors++;
      $display("contended lookup latency %0d", worst_latency);
    end

    // Round robin: after a lookup of uplink 2, uplink 3 goes first
    send_cell(2, 9'd6, 16);
    drain(2000);
    for (int u = 0; u < 4; u++) begin
      fifo_gate[u] <= 1'b0;
    end
    next_cycle();
    for (int u = 0; u < 4; u++) begin
      send_cell(u, 9'(2 + u), 16);
    end
    next_cycle();
    for (int u = 0; u < 4; u++) begin
      fifo_gate[u] <= 1'b1;
    end
    drain(2000);
    $display("lookup latency after uplink 2: %0d %0d %0d %0d cycles",
             last_latency[0], last_latency[1], last_latency[2], last_latency[3]);
    for (int u = 0; u < 4; u++) begin
      if (last_latency[u] != 6 + (u + 1) % 4) begin
        errors++;
        $display("uplink %0d waited %0d cycles, round robin expects %0d", u, last_latency[u], 6 + (u + 1) % 4);
      end
    end
    check_counters("latency");

    // Mixed traffic with realignment, drops and the scrubber running
    fifo_gap       = 40;
    scrub_interval = 12'd8;
    entry_flips[40] = -1;
    entry_flips[41] = -1;
    scrub_enable   <= 1'b1;
    for (int n = 0; n < 80; n++) begin
      for (int u = 0; u < 4; u++) begin
        int choice;
        logic [8:0] index;
        choice = $urandom_range(99);
        index  = 9'($urandom_range(63));
        if (choice < 8) begin
          send_cell(u, index, $urandom_range(1, 15));
        end
        else if (choice < 12) begin
          send_cell(u, index, $urandom_range(1, 15));
          send_abort(u, $urandom_range(3));
        end
        else if (choice < 14) begin
          send_abort(u, $urandom_range(2));
        end
        else if (choice < 18) begin
          send_cell(u, 9'd10, 16);
        end
        else if (choice < 21) begin
          send_cell(u, 9'd30, 16);
        end
        else if (choice < 25) begin
          send_cell(u, 9'(40 + (choice & 1)), 16);
        end
        else begin
          send_cell(u, index, 16);
        end
      end
    end
    for (int u = 0; u < 4; u++) begin
      if (last_partial[u]) begin
        send_abort(u, 0);
      end
    end
    ring_reader = 1'b1;
    drain(60000);
    ring_reader = 1'b0;
    while (ring_reads_busy) next_cycle();
    check_counters("traffic");
    $display("traffic: %0d ring reads beside it", ring_reads);
    scrub_enable <= 1'b0;
    fifo_gap = 0;
    $display("traffic: cells accepted %0d %0d %0d %0d", cells_accepted[0], cells_accepted[1],
             cells_accepted[2], cells_accepted[3]);

    // Ring write racing a lookup of the same entry
    for (int offset = -6; offset <= 4; offset++) begin
      logic [25:0] old_entry;
      logic [25:0] new_entry;
      logic [25:0] unused_data;
      bit          corrected;
      bit          uncorrectable;
      bit          refused;
      expected_t   expected;
      logic [15:0][31:0] words;
      old_entry = random_entry(1'b0);
      new_entry = random_entry(1'b0);
      write_entry(9'd50, old_entry, 32'h0);
      fifo_gate[0] <= 1'b0;
      next_cycle();
      send_cell(0, 9'd50, 16);
      expected              = expected_queue[0][$];
      words                 = expected.words;
      expected.alternative  = 1'b1;
      expected.other_header = {words[0][31:16], 16'(new_entry[25:NUM_BEAMS])};
      expected.other_mask   = new_entry[NUM_BEAMS-1:0];
      expected_queue[0][expected_queue[0].size() - 1] = expected;
      if (offset < 0) begin
        fifo_gate[0] <= 1'b1;
        repeat (-offset) next_cycle();
        ring_access(1'b1, 9'd50, new_entry, unused_data, corrected, uncorrectable, refused);
      end
      else begin
        fork
          ring_access(1'b1, 9'd50, new_entry, unused_data, corrected, uncorrectable, refused);
          begin
            repeat (offset) next_cycle();
            fifo_gate[0] <= 1'b1;
          end
        join
      end
      entry_model[50] = new_entry;
      drain(2000);
    end
    if (!seen_old || !seen_new) begin
      errors++;
      $display("race sweep saw old %b new %b", seen_old, seen_new);
    end

    // Scrubber corrects a single error and leaves an uncorrectable one
    scrub_interval = 12'd0;
    write_entry(9'd200, random_entry(1'b0), 32'h0000_0004);
    write_entry(9'd201, random_entry(1'b0), 32'h0000_0003);
    next_cycle();
    scrub_enable <= 1'b1;
    start = cycle;
    while (!(scrub_request[0] && scrub_address == 9'd190) && cycle - start < 20000) @(negedge clk);
    while (!(scrub_request[0] && scrub_address == 9'd205) && cycle - start < 20000) @(negedge clk);
    if (cycle - start >= 20000) begin
      errors++;
      $display("scrubber never reached entry 205");
    end
    scrub_enable <= 1'b0;
    while (scrub_request != 4'd0) @(negedge clk);
    entry_flips[200] = 0;
    read_entry(9'd200, 1'b0);
    read_entry(9'd201, 1'b0);

    // Scrub write-back against a ring write to the same entry
    for (int offset = 0; offset <= 9; offset++) begin
      logic [8:0]  target;
      logic [25:0] new_entry;
      logic [25:0] unused_data;
      bit          corrected;
      bit          uncorrectable;
      bit          refused;
      target = 9'(300 + 2 * offset);
      write_entry(target, random_entry(1'b0), 32'h0000_0100);
      new_entry = random_entry(1'b0);
      next_cycle();
      scrub_enable <= 1'b1;
      start = cycle;
      while (!(scrub_request[0] && scrub_address == target) && cycle - start < 20000) @(negedge clk);
      if (cycle - start >= 20000) begin
        errors++;
        $display("scrubber never reached entry %0d", target);
      end
      scrub_enable <= 1'b0;
      repeat (offset) next_cycle();
      ring_access(1'b1, target, new_entry, unused_data, corrected, uncorrectable, refused);
      entry_model[target] = new_entry;
      entry_flips[target] = 0;
      while (scrub_request != 4'd0) @(negedge clk);
      repeat (4) next_cycle();
      read_entry(target, 1'b0);
    end

    // Pool: no free cell, too few descriptors, exact fit, cells gone while waiting
    write_entry(9'd60, {LABEL_BITS'(5), NUM_BEAMS'(3'b111)}, 32'h0);
    free_cells <= 10'd0;
    pool_short = 1'b1;
    next_cycle();
    send_cell(1, 9'd60, 16);
    drain(2000);
    free_cells       <= 10'd100;
    free_descriptors <= 11'd2;
    next_cycle();
    send_cell(1, 9'd60, 16);
    drain(2000);
    pool_short = 1'b0;
    free_descriptors <= 11'd3;
    next_cycle();
    send_cell(1, 9'd60, 16);
    drain(2000);
    crossbar_hold = 1'b1;
    send_cell(2, 9'd60, 16);
    while (!write_request[2]) @(negedge clk);
    repeat (5) next_cycle();
    free_cells <= 10'd0;
    void'(expected_queue[2].pop_back());
    expected_pool[2]++;
    next_cycle();
    next_cycle();
    crossbar_hold = 1'b0;
    free_cells       <= 10'd400;
    free_descriptors <= 11'd1000;
    drain(2000);
    check_counters("pool");

    // Link reset with a partial cell and words left in the FIFO: the tail of that cell and the head of the next.
    // Both cells count once, the next cell's own abort after the reset does not count again, a cut record does,
    // and a good cell follows.
    send_cell(3, 9'd5, 7);
    while (fifo_queue[3].size() != 0) next_cycle();
    repeat (2) next_cycle();
    link_in_reset_core <= 1'b1;
    for (int k = 0; k < 3; k++) begin
      fifo_queue[3].push_back({1'b0, 1'b0, $urandom});
    end
    fifo_queue[3].push_back({1'b0, 1'b1, 23'd0, 9'd6});
    fifo_queue[3].push_back({1'b0, 1'b0, $urandom});
    expected_partial[3] += 2;
    last_partial[3] = 1'b0;
    repeat (12) next_cycle();
    if (fifo_queue[3].size() != 0) begin
      errors++;
      $display("uplink 3 kept words in its FIFO during link reset");
    end
    if (seen_partial[3] != expected_partial[3] || !assembler_idle[3]) begin
      errors++;
      $display("uplink 3 partial %0d/%0d after link reset, idle %b", seen_partial[3], expected_partial[3],
               assembler_idle[3]);
    end
    link_in_reset_core <= 1'b0;
    next_cycle();
    fifo_queue[3].push_back({1'b1, 1'b0, 32'h2});
    fifo_queue[3].push_back({1'b1, 1'b0, 32'h8});
    expected_partial[3]++;
    send_cell(3, 9'd6, 16);
    drain(2000);
    check_counters("link reset");

    // A cut record behind a partial cell counts both cells
    send_cell(3, 9'd5, 9);
    while (fifo_queue[3].size() != 0) next_cycle();
    repeat (2) next_cycle();
    fifo_queue[3].push_back({1'b1, 1'b0, 32'h8});
    expected_partial[3] += 2;
    last_partial[3] = 1'b0;
    send_cell(3, 9'd6, 16);
    drain(2000);
    check_counters("cut record");

    // Stop with a partial cell drops it and refuses the ring
    send_cell(1, 9'd7, 5);
    while (fifo_queue[1].size() != 0) next_cycle();
    repeat (2) next_cycle();
    datapath_stop <= 1'b1;
    expected_partial[1]++;
    last_partial[1] = 1'b0;
    next_cycle();
    read_entry(9'd7, 1'b1);
    send_cell(1, 9'd8, 16);
    repeat (10) next_cycle();
    if (fifo_queue[1].size() != 16) begin
      errors++;
      $display("uplink 1 popped while stopped");
    end
    if (seen_partial[1] != expected_partial[1] || !assembler_idle[1]) begin
      errors++;
      $display("uplink 1 kept its partial cell while stopped");
    end
    datapath_stop <= 1'b0;
    drain(2000);

    // Stop with a complete cell lets it finish
    crossbar_hold = 1'b1;
    send_cell(2, 9'd9, 16);
    while (!write_request[2]) @(negedge clk);
    next_cycle();
    datapath_stop <= 1'b1;
    repeat (5) next_cycle();
    crossbar_hold = 1'b0;
    while (expected_queue[2].size() != 0 && cycle < 1000000) @(negedge clk);
    next_cycle();
    datapath_stop <= 1'b0;
    drain(2000);
    check_counters("stop");
    for (int u = 0; u < 4; u++) begin
      $display("uplink %0d: partial %0d empty %0d uncorrectable %0d pool %0d accepted %0d", u,
               seen_partial[u], seen_empty[u], seen_uncorrectable[u], seen_pool[u], cells_accepted[u]);
    end
    $display("table events: corrected %0d uncorrectable %0d, injections %0d, race old %b new %b",
             seen_corrected, seen_table_uncorrectable, injections, seen_old, seen_new);

    // Ring table image after everything
    for (int i = 0; i < 64; i++) begin
      read_entry(9'(i), 1'b0);
    end

    $display("lookup bench: %0d errors, walk %0d, latency %0d, contended %0d, cells %0d %0d %0d %0d",
             errors, walk_cycles, last_latency[0], worst_latency, cells_accepted[0], cells_accepted[1],
             cells_accepted[2], cells_accepted[3]);
    if (errors == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
