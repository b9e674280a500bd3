// Top-level testbench of the cell switch: pins only, configuration over the ring
`timescale 1ns/1ps

module cell_switch_tb;
  import cell_switch_model_pkg::*;
  import cell_switch_bench_pkg::*;

  // run selection
  string test_name;
  int    seed;
  real   core_period_ns;
  model_random rng;
  model_random drive_rng;
  switch_model model;
  int    num_beams;

  // results
  int    errors;
  int    error_lines;
  int    checks;
  counter_snapshot last_counts;
  bit    last_counts_valid;

  // pins
  logic       core_clk;
  logic       link_clk;
  logic       ring_clk;
  logic       core_rst_n_drive;
  logic       link_rst_n_drive;
  logic       ring_rst_n_drive;
  logic       test_mode_drive;
  logic       ring_in_drive;
  logic [3:0] ul_data_drive [4];
  logic       ul_valid_drive [4];
  logic       ul_sof_drive [4];
  logic       dl_hold_drive [4];

  // Pins are written by module processes only: the simulator does not always propagate a write
  // made inside a class task to the logic behind the pin. Class code sets the requests and the
  // event, or the next values that the uplink process then drives.
  logic       core_rst_request;
  logic       link_rst_request;
  logic       ring_rst_request;
  logic       test_mode_request;
  logic       hold_request [4];
  logic [3:0] ul_data_next [4];
  logic       ul_valid_next [4];
  logic       ul_sof_next [4];
  event       pins_event;

  wire        core_rst_n = core_rst_n_drive;
  wire        link_rst_n = link_rst_n_drive;
  wire        ring_rst_n = ring_rst_n_drive;
  wire        ring_in = ring_in_drive;
  wire        test_mode = test_mode_drive;
  wire        scan_en = 1'b0;
  wire        ring_out;
  wire [3:0]  ul_data [4];
  wire        ul_valid [4];
  wire        ul_sof [4];
  wire        dl_hold [4];
  wire        ul0_ready;
  wire        ul1_ready;
  wire        ul2_ready;
  wire        ul3_ready;
  wire        dl0_clk;
  wire        dl1_clk;
  wire        dl2_clk;
  wire        dl3_clk;
  wire [3:0]  dl0_data;
  wire [3:0]  dl1_data;
  wire [3:0]  dl2_data;
  wire [3:0]  dl3_data;
  wire        dl0_valid;
  wire        dl1_valid;
  wire        dl2_valid;
  wire        dl3_valid;
  wire        dl0_sof;
  wire        dl1_sof;
  wire        dl2_sof;
  wire        dl3_sof;

  cell_switch dut (
    .core_clk   (core_clk),
    .link_clk   (link_clk),
    .ring_clk   (ring_clk),
    .core_rst_n (core_rst_n),
    .link_rst_n (link_rst_n),
    .ring_rst_n (ring_rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .ring_in    (ring_in),
    .ring_out   (ring_out),
    .ul0_data   (ul_data[0]),
    .ul0_valid  (ul_valid[0]),
    .ul0_sof    (ul_sof[0]),
    .ul0_ready  (ul0_ready),
    .ul1_data   (ul_data[1]),
    .ul1_valid  (ul_valid[1]),
    .ul1_sof    (ul_sof[1]),
    .ul1_ready  (ul1_ready),
    .ul2_data   (ul_data[2]),
    .ul2_valid  (ul_valid[2]),
    .ul2_sof    (ul_sof[2]),
    .ul2_ready  (ul2_ready),
    .ul3_data   (ul_data[3]),
    .ul3_valid  (ul_valid[3]),
    .ul3_sof    (ul_sof[3]),
    .ul3_ready  (ul3_ready),
    .dl0_clk    (dl0_clk),
    .dl0_data   (dl0_data),
    .dl0_valid  (dl0_valid),
    .dl0_sof    (dl0_sof),
    .dl0_hold   (dl_hold[0]),
    .dl1_clk    (dl1_clk),
    .dl1_data   (dl1_data),
    .dl1_valid  (dl1_valid),
    .dl1_sof    (dl1_sof),
    .dl1_hold   (dl_hold[1]),
    .dl2_clk    (dl2_clk),
    .dl2_data   (dl2_data),
    .dl2_valid  (dl2_valid),
    .dl2_sof    (dl2_sof),
    .dl2_hold   (dl_hold[2]),
    .dl3_clk    (dl3_clk),
    .dl3_data   (dl3_data),
    .dl3_valid  (dl3_valid),
    .dl3_sof    (dl3_sof),
    .dl3_hold   (dl_hold[3])
  );

  // output pins by index
  function automatic logic ul_ready(int u);
    case (u)
      0: return ul0_ready;
      1: return ul1_ready;
      2: return ul2_ready;
      default: return ul3_ready;
    endcase
  endfunction

  function automatic logic dl_valid(int c);
    case (c)
      0: return dl0_valid;
      1: return dl1_valid;
      2: return dl2_valid;
      default: return dl3_valid;
    endcase
  endfunction

  function automatic logic dl_sof(int c);
    case (c)
      0: return dl0_sof;
      1: return dl1_sof;
      2: return dl2_sof;
      default: return dl3_sof;
    endcase
  endfunction

  function automatic logic [3:0] dl_data(int c);
    case (c)
      0: return dl0_data;
      1: return dl1_data;
      2: return dl2_data;
      default: return dl3_data;
    endcase
  endfunction

  // clock periods and phases
  int core_high_ps;
  int core_low_ps;
  real core_phase_ns;
  real link_phase_ns;
  real ring_phase_ns;

  // In test mode the chip takes every domain from core_clk, so the bench drives link_clk and ring_clk as copies
  // of it, and its uplink drivers and ring master keep to the edges that the chip uses.
  bit  clocks_joined;
  real dl_period_ns;

  // uplink drivers
  localparam int READY_CREDIT = 16;

  uplink_item tx_queue [4][$];
  uplink_item tx_current [4];
  uplink_item tx_recent [4][$];
  int         tx_gap_left [4];
  int         tx_credit [4];
  bit         ready_seen [4];
  bit         honour_ready [4];
  int         tx_cells [4];
  int         next_sequence [4];
  bit         measuring;
  realtime    uplink_start_times [4][$];
  int         nibbles_after_low [4];
  int         max_nibbles_after_low [4];
  int         partial_allowance [4];

  // downlink receivers
  cell_bytes_t rx_data [4];
  int          rx_position [4];
  int          rx_cells [4];
  int          valid_nibbles [4];
  realtime     rx_start [4];
  realtime     channel_sof_times [4][$];
  bit          downlink_quiet;
  bit          reset_in_cell [4];
  int          reset_cuts [4];
  bit          monitors_on;
  int          hold_valid_count [4];
  int          hold_low_edges [4];
  realtime     last_delivery;
  int          beam_deliveries [32];
  int          quiet_reports;

  // downlink timing at the receiver
  wire [5:0]   dl_pins [4];
  wire         dl_clocks [4];
  realtime     dl_change_time [4];
  realtime     dl_rise_time [4];
  realtime     reset_release_time;
  int          timing_reports;

  // core_clk edges since core_rst_n rose, a fixed offset from the bank slot count modulo 8
  int          core_edges;

  // ready monitors
  bit ready_forbidden [4];
  int ready_reports;

  // ring master
  ring_frame ring_tx [$];
  ring_frame ring_flight [$];
  bit        ring_sender_paused;
  bit        ring_trace;
  bit        ring_collecting;
  int        ring_bit_count;
  bit [50:0] ring_shift;
  realtime   ring_reply_start;
  int        ring_latency_cycles;

  // watchdog
  real watchdog_us;

  // background traffic
  int traffic_entries [4][$];
  int traffic_left [4];
  int traffic_gap;
  int traffic_idle;
  bit hold_toggling;
  bit cut_traffic_on;

  // ready watch of the backpressure run
  int cells_at_first_low;
  bit watch_ready;

  // Checks, stimulus and ring accesses live in a class, so that the compiler keeps one copy of each.
  class bench_env;

    // reporting
    function automatic void fail(string message);
      errors++;
      if (error_lines < 40) begin
        $display("[%0.3f ns] ERROR %s: %s", $realtime, test_name, message);
        error_lines++;
      end
    endfunction

    function automatic void check(bit condition, string message);
      checks++;
      if (!condition)
        fail(message);
    endfunction

    function automatic void note(string message);
      $display("[%0.3f ns] %s: %s", $realtime, test_name, message);
    endfunction

    // one link cycle of an uplink driver
    task automatic uplink_step(int u);
      uplink_item item;
      byte unsigned value;
      ul_valid_next[u] = 0;
      ul_sof_next[u] = 0;
      ul_data_next[u] = drive_rng.next() & 4'hF;
      if (ready_seen[u]) begin
        tx_credit[u] = READY_CREDIT;
        nibbles_after_low[u] = 0;
      end
      if (tx_current[u] == null && tx_queue[u].size() > 0) begin
        tx_current[u] = tx_queue[u].pop_front();
        tx_gap_left[u] = tx_current[u].gap;
      end
      item = tx_current[u];
      if (item == null)
        return;
      if (tx_gap_left[u] > 0) begin
        tx_gap_left[u]--;
        return;
      end
      if (item.position > 0 && item.idle_percent > 0 && drive_rng.below(100) < item.idle_percent)
        return;
      if (honour_ready[u] && !ready_seen[u]) begin
        if (tx_credit[u] == 0)
          return;
        tx_credit[u]--;
      end
      if (!ready_seen[u]) begin
        nibbles_after_low[u]++;
        if (nibbles_after_low[u] > max_nibbles_after_low[u])
          max_nibbles_after_low[u] = nibbles_after_low[u];
      end

      value = item.sent_cell.data[item.position / 2];
      ul_data_next[u] = (item.position % 2 == 0) ? value[7:4] : value[3:0];
      ul_valid_next[u] = 1;
      ul_sof_next[u] = (item.position == 0) && item.sof;
      if (item.position == 0)
        item.start_time = $realtime;
      item.position++;
      if (item.position == item.nibbles) begin
        item.end_time = $realtime;
        if (item.expected) begin
          void'(model.expect_cell(item.sent_cell));
          tx_cells[u]++;
          if (measuring)
            uplink_start_times[u].push_back(item.start_time);
        end
        tx_recent[u].push_back(item);
        if (tx_recent[u].size() > 8)
          void'(tx_recent[u].pop_front());
        tx_current[u] = null;
      end
    endtask

    // uplink idle and nothing queued
    function automatic bit uplinks_idle();
      for (int u = 0; u < 4; u++)
        if (tx_current[u] != null || tx_queue[u].size() > 0 || traffic_left[u] != 0)
          return 0;
      return 1;
    endfunction

    // Drop what an uplink is sending: its cut cell may be lost, queued items go
    function automatic int abort_uplink(int u, realtime since);
      int cut;
      cut = 0;
      // nested, because the simulator evaluated the handle on both sides of &&
      if (tx_current[u] != null) begin
        if (tx_current[u].position > 0) begin
          cut = tx_current[u].position;
          partial_allowance[u] = 1;
        end
      end
      tx_current[u] = null;
      tx_queue[u].delete();
      for (int i = 0; i < tx_recent[u].size(); i++)
        if (tx_recent[u][i].expected && tx_recent[u][i].end_time >= since)
          model.mark_uncertain(tx_recent[u][i].sent_cell);
      return cut;
    endfunction

    // cells with their uplink and number in the reserved bits
    function automatic switch_cell new_cell(int u, int index, int pattern);
      switch_cell sent_cell;
      bit [31:0] header;
      int number;
      sent_cell = new();
      number = next_sequence[u];
      next_sequence[u]++;
      sent_cell.uplink = u;
      sent_cell.number = number;
      header[31:27] = rng.next();
      header[26:25] = u;
      header[24:16] = number;
      header[15:9] = rng.next();
      header[8:0] = index;
      sent_cell.data[0] = header[31:24];
      sent_cell.data[1] = header[23:16];
      sent_cell.data[2] = header[15:8];
      sent_cell.data[3] = header[7:0];
      for (int i = 4; i < 64; i++) begin
        if (pattern == 1)
          sent_cell.data[i] = ((i / 8) % 2 == 0) ? 8'hAA : 8'h55;
        else
          sent_cell.data[i] = rng.next();
      end
      if (pattern != 1) begin
        sent_cell.data[4] = u;
        sent_cell.data[5] = number >> 16;
        sent_cell.data[6] = number >> 8;
        sent_cell.data[7] = number;
      end
      return sent_cell;
    endfunction

    function automatic uplink_item send_cell(int u, int index, int pattern = 0, int gap = 0, int idle_percent = 0, bit sof = 1);
      uplink_item item;
      item = new(new_cell(u, index, pattern), 128, sof, 1);
      item.gap = gap;
      item.idle_percent = idle_percent;
      tx_queue[u].push_back(item);
      return item;
    endfunction

    // a cell cut after some nibbles; the next frame's sof drops it as partial
    function automatic void send_cut(int u, int index, int nibbles, bit sof = 1, int idle_percent = 0, int gap = 0);
      uplink_item item;
      item = new(new_cell(u, index, 0), nibbles, sof, 0);
      item.idle_percent = idle_percent;
      item.gap = gap;
      tx_queue[u].push_back(item);
      model.expect_partial(u);
    endfunction

    // Only core_rst_n and link_rst_n may cut a cell, so a cut is excused when one of them fell after its sof.
    function automatic bit cut_by_reset(int c);
      return reset_in_cell[c] || core_rst_n !== 1'b1 || link_rst_n !== 1'b1;
    endfunction

    // one nibble of a downlink receiver
    task automatic receive_step(int c);
      if (!monitors_on)
        return;
      if (dl_hold_drive[c])
        hold_low_edges[c] = 0;
      else if (hold_low_edges[c] < 1000)
        hold_low_edges[c]++;

      if (dl_valid(c) !== 1'b1) begin
        if (dl_valid(c) !== 1'b0)
          fail($sformatf("dl%0d_valid is unknown", c));
        if (rx_position[c] != 0 && hold_low_edges[c] > 4) begin
          if (cut_by_reset(c))
            reset_cuts[c]++;
          else
            fail($sformatf("dl%0d_valid fell inside a cell after %0d of 128 nibbles while hold is low", c, rx_position[c]));
          rx_position[c] = 0;
        end
        return;
      end
      valid_nibbles[c]++;

      if (downlink_quiet && quiet_reports < 4) begin
        fail($sformatf("dl%0d sends a nibble while no cell may leave", c));
        quiet_reports++;
      end
      if (dl_hold_drive[c]) begin
        hold_valid_count[c]++;
        if (hold_valid_count[c] == 4)
          fail($sformatf("dl%0d sent more than 3 nibbles after hold rose", c));
      end

      if (dl_sof(c) === 1'b1) begin
        if (rx_position[c] != 0) begin
          if (cut_by_reset(c))
            reset_cuts[c]++;
          else
            fail($sformatf("dl%0d started a cell after only %0d nibbles of the previous one", c, rx_position[c]));
        end
        if (core_rst_n === 1'b1 && link_rst_n === 1'b1)
          reset_in_cell[c] = 0;
        rx_position[c] = 0;
        rx_start[c] = $realtime;
      end else if (rx_position[c] == 0) begin
        if (!cut_by_reset(c))
          fail($sformatf("dl%0d sends a nibble outside a cell (no sof)", c));
        return;
      end

      if (rx_position[c] % 2 == 0)
        rx_data[c][rx_position[c] / 2] = {dl_data(c), 4'h0};
      else
        rx_data[c][rx_position[c] / 2][3:0] = dl_data(c);
      rx_position[c]++;
      if (rx_position[c] == 128) begin
        rx_position[c] = 0;
        rx_cells[c]++;
        last_delivery = $realtime;
        if (!model.receive(c, rx_data[c]))
          fail(model.last_error);
        else
          beam_deliveries[rx_data[c][0] >> 3]++;
        if (measuring)
          channel_sof_times[c].push_back(rx_start[c]);
      end
    endtask

    // Data must change at least 1.0 ns after and settle 3.5 ns before each rising edge of dlN_clk.
    // Edges near a reset pin are left out, because a reset changes the outputs at once.
    function automatic bit timing_watched();
      return monitors_on && core_rst_n === 1'b1 && link_rst_n === 1'b1 && $realtime - reset_release_time > 200.0;
    endfunction

    function automatic void downlink_changed(int c);
      if (timing_watched() && $realtime - dl_rise_time[c] < 1.0 && timing_reports < 8) begin
        fail($sformatf("dl%0d data changed %0.3f ns after the rising edge of dl%0d_clk", c, $realtime - dl_rise_time[c], c));
        timing_reports++;
      end
      dl_change_time[c] = $realtime;
    endfunction

    function automatic void downlink_rose(int c);
      if (timing_watched() && $realtime - dl_change_time[c] < 3.5 && timing_reports < 8) begin
        fail($sformatf("dl%0d data changed %0.3f ns before the rising edge of dl%0d_clk", c, $realtime - dl_change_time[c], c));
        timing_reports++;
      end
      if (timing_watched() && $realtime - dl_rise_time[c] > dl_period_ns + 0.001 && dl_rise_time[c] > reset_release_time && timing_reports < 8) begin
        fail($sformatf("dl%0d_clk rose %0.3f ns after its previous edge, its clock runs at %0.1f ns", c, $realtime - dl_rise_time[c],
                       dl_period_ns));
        timing_reports++;
      end
      dl_rise_time[c] = $realtime;
    endfunction

    // reset pins, through the pin process
    function automatic void set_core_reset(bit value);
      core_rst_request = value;
      -> pins_event;
    endfunction

    function automatic void set_link_reset(bit value);
      link_rst_request = value;
      -> pins_event;
    endfunction

    function automatic void set_ring_reset(bit value);
      ring_rst_request = value;
      -> pins_event;
    endfunction

    function automatic void set_test_mode(bit value);
      test_mode_request = value;
      -> pins_event;
    endfunction

    // hold rises: count the nibbles that still leave
    task automatic set_hold(int c, bit value);
      if (value && !dl_hold_drive[c])
        hold_valid_count[c] = 0;
      hold_request[c] = value;
      -> pins_event;
    endtask

    task automatic set_holds(bit value);
      for (int c = 0; c < 4; c++)
        set_hold(c, value);
    endtask

    task automatic forbid_ready_after(real delay_ns);
      fork
        begin
          #(delay_ns);
          for (int u = 0; u < 4; u++)
            ready_forbidden[u] = 1;
        end
      join_none
    endtask

    // a reply frame back from ring_out
    task automatic ring_deliver(bit [50:0] bits);
      ring_frame frame;
      if (ring_flight.size() == 0) begin
        fail($sformatf("ring_out returned a frame that was never sent (%013h)", bits));
        return;
      end
      frame = ring_flight.pop_front();
      if (bits[49:46] != frame.node || bits[45:44] != frame.op || bits[43:34] != frame.address)
        fail($sformatf("ring frame came back with node %0d op %0d address %03h, sent node %0d op %0d address %03h",
                       bits[49:46], bits[45:44], bits[43:34], frame.node, frame.op, frame.address));
      frame.reply_data = bits[33:2];
      frame.reply_status = bits[1:0];
      if (frame.reply_status == STATUS_BUSY || frame.reply_status == STATUS_FAILED)
        check(frame.reply_data == 0, $sformatf("ring node %0d replied status %b with data %08h, a busy or failed reply carries 0",
                                               frame.node, frame.reply_status, frame.reply_data));
      frame.reply_time = ring_reply_start;
      frame.replied = 1;
      ring_latency_cycles = $rtoi((ring_reply_start - frame.sent_time) / 40.0);
    endtask

    // frames in flight are gone after a ring reset
    function automatic void ring_flush();
      foreach (ring_flight[i])
        ring_flight[i].lost = 1;
      foreach (ring_tx[i])
        ring_tx[i].lost = 1;
      ring_flight.delete();
      ring_tx.delete();
    endfunction

    task automatic ring_wait(ring_frame frame, int frames_ahead);
      int cycles;
      cycles = 0;
      while (!frame.replied && !frame.lost) begin
        @(posedge ring_clk);
        cycles++;
        if (cycles > 60 * frames_ahead + 400) begin
          fail($sformatf("no reply from ring node %0d after %0d ring cycles", frame.node, cycles));
          ring_flush();
          return;
        end
      end
    endtask

    // One access: its frame, then no-operation frames until the result is there
    task automatic ring_access(input int node, input bit [1:0] op, input int address, input bit [31:0] data,
                               output bit [31:0] result, output bit [1:0] status);
      ring_frame request;
      ring_frame fetch;
      result = 0;
      status = STATUS_NONE;
      for (int attempt = 0; attempt < 10; attempt++) begin
        request = new(node, op, address, data);
        fetch = new(node, RING_NOP, 0, 0);
        ring_tx.push_back(request);
        ring_tx.push_back(fetch);
        ring_wait(fetch, ring_tx.size() + ring_flight.size());
        if (request.lost || fetch.lost || !fetch.replied)
          return;
        if (request.reply_status == STATUS_BUSY)
          continue;
        if (request.reply_status == STATUS_NONE) begin
          fail($sformatf("no ring node matched node %0d", node));
          return;
        end
        for (int tries = 0; tries < 20 && fetch.reply_status == STATUS_BUSY; tries++) begin
          fetch = new(node, RING_NOP, 0, 0);
          ring_tx.push_back(fetch);
          ring_wait(fetch, ring_tx.size() + ring_flight.size());
          if (fetch.lost || !fetch.replied)
            return;
        end
        result = fetch.reply_data;
        status = fetch.reply_status;
        if (ring_trace)
          note($sformatf("ring node %0d op %0d address %03h data %08h: %08h status %b", node, op, address, data, result, status));
        return;
      end
      fail($sformatf("ring node %0d stayed busy for 10 attempts", node));
    endtask

    // one frame alone: its own reply is the result of the node's previous access
    task automatic ring_post(int node, bit [1:0] op, int address, bit [31:0] data);
      ring_frame frame;
      frame = new(node, op, address, data);
      ring_tx.push_back(frame);
      ring_wait(frame, ring_tx.size() + ring_flight.size());
      check(frame.replied && frame.reply_status == STATUS_OK,
            $sformatf("frame to ring node %0d alone gave status %b", node, frame.reply_status));
    endtask

    task automatic ring_write(int node, int address, bit [31:0] data);
      bit [31:0] result;
      bit [1:0] status;
      ring_access(node, RING_WRITE, address, data, result, status);
      check(status == STATUS_OK, $sformatf("ring write node %0d address %03h gave status %b", node, address, status));
      check(status != STATUS_OK || result == 0, $sformatf("ring write node %0d address %03h returned data %08h, not 0", node, address, result));
    endtask

    task automatic ring_read(input int node, input int address, output bit [31:0] data);
      bit [1:0] status;
      ring_access(node, RING_READ, address, 0, data, status);
      check(status == STATUS_OK, $sformatf("ring read node %0d address %03h gave status %b", node, address, status));
    endtask

    // Many accesses in one stream: each result comes back in the next frame to the same node
    task automatic ring_many(ring_frame operations[$]);
      ring_frame stream[$];
      ring_frame by_node[16][$];
      ring_frame tail[16];
      bit [15:0] used;
      int remaining;
      bit redo;

      used = 0;
      foreach (operations[i]) begin
        by_node[operations[i].node].push_back(operations[i]);
        used[operations[i].node] = 1;
      end
      remaining = operations.size();
      while (remaining > 0)
        for (int n = 0; n < 16; n++)
          if (by_node[n].size() > 0) begin
            stream.push_back(by_node[n].pop_front());
            remaining--;
          end
      for (int n = 0; n < 16; n++)
        if (used[n]) begin
          tail[n] = new(n, RING_NOP, 0, 0);
          stream.push_back(tail[n]);
        end
      foreach (stream[i])
        ring_tx.push_back(stream[i]);
      ring_wait(stream[stream.size() - 1], ring_tx.size() + ring_flight.size());

      redo = 0;
      foreach (stream[i]) begin
        if (!stream[i].replied || stream[i].reply_status == STATUS_BUSY || stream[i].reply_status == STATUS_NONE)
          redo = 1;
      end
      if (!redo) begin
        foreach (stream[i]) begin
          if (stream[i].op != RING_NOP) begin
            for (int j = i + 1; j < stream.size(); j++)
              if (stream[j].node == stream[i].node) begin
                stream[i].reply_data = stream[j].reply_data;
                stream[i].reply_status = stream[j].reply_status;
                break;
              end
          end
        end
      end else begin
        foreach (operations[i]) begin
          bit [31:0] result;
          bit [1:0] status;
          ring_access(operations[i].node, operations[i].op, operations[i].address, operations[i].data, result, status);
          operations[i].reply_data = result;
          operations[i].reply_status = status;
        end
      end
      if (ring_trace)
        foreach (operations[i])
          note($sformatf("ring node %0d op %0d address %03h data %08h: %08h status %b", operations[i].node, operations[i].op,
                         operations[i].address, operations[i].data, operations[i].reply_data, operations[i].reply_status));
      foreach (operations[i])
        check(operations[i].reply_status == STATUS_OK,
              $sformatf("ring %s node %0d address %03h gave status %b", operations[i].op == RING_READ ? "read" : "write",
                        operations[i].node, operations[i].address, operations[i].reply_status));
    endtask

    // configuration
    task automatic write_entries(int indices[$], bit [31:0] masks[$], bit [31:0] labels[$]);
      ring_frame operations[$];
      foreach (indices[i]) begin
        ring_frame frame;
        frame = new(NODE_TABLE, RING_WRITE, indices[i], model.entry_word(masks[i], labels[i]));
        operations.push_back(frame);
        model.set_entry(indices[i], masks[i], labels[i]);
      end
      ring_many(operations);
    endtask

    task automatic write_entry(int index, bit [31:0] mask, bit [31:0] label);
      int indices[$];
      bit [31:0] masks[$];
      bit [31:0] labels[$];
      indices.push_back(index);
      masks.push_back(mask);
      labels.push_back(label);
      write_entries(indices, masks, labels);
    endtask

    task automatic write_maps(bit [31:0] maps[4]);
      ring_frame operations[$];
      for (int c = 0; c < 4; c++) begin
        ring_frame frame;
        frame = new(NODE_CHANNEL + c, RING_WRITE, 0, maps[c] & model.beam_mask_all());
        operations.push_back(frame);
        model.set_map(c, maps[c]);
      end
      ring_many(operations);
    endtask

    task automatic write_limits(int limit);
      ring_frame operations[$];
      for (int b = 0; b < num_beams; b++) begin
        ring_frame frame;
        frame = new(NODE_BEAMS, RING_WRITE, b, limit);
        operations.push_back(frame);
        model.beam_limit[b] = limit;
      end
      ring_many(operations);
    endtask

    task automatic write_limit(int beam, int limit);
      ring_write(NODE_BEAMS, beam, limit);
      model.beam_limit[beam] = limit;
    endtask

    task automatic enable_uplinks(bit [3:0] mask);
      for (int u = 0; u < 4; u++)
        if (mask[u])
          ready_forbidden[u] = 0;
      downlink_quiet = 0;
      ring_write(NODE_CHIP, 1, mask);
    endtask

    // beams b with b % 4 == c on channel c
    function automatic bit [31:0] default_map(int c);
      bit [31:0] map;
      map = 0;
      for (int b = c; b < num_beams; b += 4)
        map[b] = 1;
      return map;
    endfunction

    task automatic write_default_maps();
      bit [31:0] maps[4];
      for (int c = 0; c < 4; c++)
        maps[c] = default_map(c);
      write_maps(maps);
    endtask

    // entry 16 + b sends to beam b alone
    function automatic int unicast_entry(int beam);
      return 16 + beam;
    endfunction

    function automatic bit [31:0] label_for(int index);
      return (index * 37 + 5) & ((1 << model.label_bits()) - 1);
    endfunction

    task automatic write_unicast_entries();
      int indices[$];
      bit [31:0] masks[$];
      bit [31:0] labels[$];
      for (int b = 0; b < num_beams; b++) begin
        indices.push_back(unicast_entry(b));
        masks.push_back(32'd1 << b);
        labels.push_back(label_for(unicast_entry(b)));
      end
      write_entries(indices, masks, labels);
    endtask

    task automatic wait_init_done(int timeout_us);
      bit [31:0] value;
      realtime limit;
      limit = $realtime + timeout_us * 1000.0;
      forever begin
        ring_read(NODE_CHIP, 2, value);
        if (value[0])
          return;
        if ($realtime > limit) begin
          fail("initialization done never set");
          return;
        end
      end
    endtask

    // start-up: all resets low together, released at random phases
    task automatic start_chip();
      bit [31:0] value;
      downlink_quiet = 1;
      #300.0;
      monitors_on = 1;
      for (int u = 0; u < 4; u++)
        ready_forbidden[u] = 1;
      #400.0;
      fork
        begin
          #(rng.below(60000) / 1000.0);
          set_core_reset(1);
        end
        begin
          #(rng.below(60000) / 1000.0);
          set_link_reset(1);
        end
        begin
          #(rng.below(60000) / 1000.0);
          set_ring_reset(1);
        end
      join
      repeat (3)
        @(posedge ring_clk);

      ring_read(NODE_CHIP, 0, value);
      check(value[31:16] == 16'h4353, $sformatf("identity reads %08h", value));
      num_beams = value[7:0];
      if (num_beams < 12 || num_beams > 17) begin
        fail($sformatf("identity gives %0d beams, outside 12 to 17", num_beams));
        num_beams = 16;
      end
      model = new(num_beams);
      last_counts = new();
      last_counts_valid = 1;
      wait_init_done(40);
      ring_read(NODE_CHIP, 1, value);
      check(value == 0, $sformatf("control reads %08h after reset, uplinks must be disabled", value));
      ring_read(NODE_CHIP, 2, value);
      check(value[1] == 0, "status shows memory BIST running after reset");
    endtask

    // counters
    task automatic read_counters(counter_snapshot snapshot, bit uplinks, bit channels, bit beams, bit lengths, bit ecc);
      ring_frame operations[$];
      ring_frame frame;
      if (uplinks)
        for (int u = 0; u < 4; u++)
          for (int a = 0; a < 6; a++) begin
            frame = new(NODE_UPLINK + u, RING_READ, a, 0);
            operations.push_back(frame);
          end
      if (channels)
        for (int c = 0; c < 4; c++) begin
          frame = new(NODE_CHANNEL + c, RING_READ, 1, 0);
          operations.push_back(frame);
        end
      if (beams)
        for (int b = 0; b < num_beams; b++) begin
          frame = new(NODE_BEAMS, RING_READ, 'h80 + b, 0);
          operations.push_back(frame);
        end
      if (lengths)
        for (int b = 0; b < num_beams; b++) begin
          frame = new(NODE_BEAMS, RING_READ, 'h40 + b, 0);
          operations.push_back(frame);
        end
      if (ecc)
        for (int a = 1; a <= 9; a++) begin
          frame = new(NODE_ECC, RING_READ, a, 0);
          operations.push_back(frame);
        end
      ring_many(operations);
      foreach (operations[i]) begin
        frame = operations[i];
        if (frame.node >= NODE_UPLINK && frame.node < NODE_UPLINK + 4)
          snapshot.uplink[frame.node - NODE_UPLINK][frame.address] = frame.reply_data;
        else if (frame.node >= NODE_CHANNEL && frame.node < NODE_CHANNEL + 4)
          snapshot.channel[frame.node - NODE_CHANNEL] = frame.reply_data;
        else if (frame.node == NODE_BEAMS && frame.address >= 'h80)
          snapshot.skips[frame.address - 'h80] = frame.reply_data;
        else if (frame.node == NODE_BEAMS)
          snapshot.length[frame.address - 'h40] = frame.reply_data;
        else if (frame.node == NODE_ECC)
          snapshot.ecc[frame.address - 1] = frame.reply_data;
      end
    endtask

    function automatic int delta(int end_counts, int start_counts);
      return (end_counts - start_counts) & 'hFFFF;
    endfunction

    // every count exactly as the model has it
    task automatic check_counters_exact(counter_snapshot start_counts, string phase);
      counter_snapshot end_counts;
      end_counts = new();
      read_counters(end_counts, 1, 1, 1, 1, 0);
      for (int u = 0; u < 4; u++) begin
        int good;
        good = model.sent[u] - model.empty_sent[u] - model.uncorrectable_sent[u];
        check(delta(end_counts.uplink[u][UPLINK_CELLS], start_counts.uplink[u][UPLINK_CELLS]) == good,
              $sformatf("%s: uplink %0d cells counter %0d, expected %0d", phase, u,
                        delta(end_counts.uplink[u][UPLINK_CELLS], start_counts.uplink[u][UPLINK_CELLS]), good));
        // a cell cut by a core reset or BIST may still be counted when the next frame starts
        check(delta(end_counts.uplink[u][UPLINK_PARTIAL], start_counts.uplink[u][UPLINK_PARTIAL]) >= model.partial_sent[u] &&
              delta(end_counts.uplink[u][UPLINK_PARTIAL], start_counts.uplink[u][UPLINK_PARTIAL]) <= model.partial_sent[u] + partial_allowance[u],
              $sformatf("%s: uplink %0d partial counter %0d, expected %0d", phase, u,
                        delta(end_counts.uplink[u][UPLINK_PARTIAL], start_counts.uplink[u][UPLINK_PARTIAL]), model.partial_sent[u]));
        partial_allowance[u] = 0;
        check(delta(end_counts.uplink[u][UPLINK_EMPTY], start_counts.uplink[u][UPLINK_EMPTY]) == model.empty_sent[u],
              $sformatf("%s: uplink %0d empty counter %0d, expected %0d", phase, u,
                        delta(end_counts.uplink[u][UPLINK_EMPTY], start_counts.uplink[u][UPLINK_EMPTY]), model.empty_sent[u]));
        check(delta(end_counts.uplink[u][UPLINK_UNCORRECTABLE], start_counts.uplink[u][UPLINK_UNCORRECTABLE]) == model.uncorrectable_sent[u],
              $sformatf("%s: uplink %0d uncorrectable counter %0d, expected %0d", phase, u,
                        delta(end_counts.uplink[u][UPLINK_UNCORRECTABLE], start_counts.uplink[u][UPLINK_UNCORRECTABLE]), model.uncorrectable_sent[u]));
        check(delta(end_counts.uplink[u][UPLINK_POOL], start_counts.uplink[u][UPLINK_POOL]) == 0,
              $sformatf("%s: uplink %0d pool counter %0d, expected 0", phase, u,
                        delta(end_counts.uplink[u][UPLINK_POOL], start_counts.uplink[u][UPLINK_POOL])));
        check(delta(end_counts.uplink[u][UPLINK_LIMIT], start_counts.uplink[u][UPLINK_LIMIT]) == 0,
              $sformatf("%s: uplink %0d limit counter %0d, expected 0", phase, u,
                        delta(end_counts.uplink[u][UPLINK_LIMIT], start_counts.uplink[u][UPLINK_LIMIT])));
      end
      for (int c = 0; c < 4; c++)
        check(delta(end_counts.channel[c], start_counts.channel[c]) == model.channel_received[c],
              $sformatf("%s: channel %0d cells counter %0d, %0d cells received", phase, c,
                        delta(end_counts.channel[c], start_counts.channel[c]), model.channel_received[c]));
      for (int b = 0; b < num_beams; b++) begin
        check(delta(end_counts.skips[b], start_counts.skips[b]) == 0,
              $sformatf("%s: beam %0d skips %0d, expected 0", phase, b, delta(end_counts.skips[b], start_counts.skips[b])));
        check(end_counts.length[b] == model.pending_count(b),
              $sformatf("%s: beam %0d length %0d, expected %0d", phase, b, end_counts.length[b], model.pending_count(b)));
      end
      last_counts = end_counts;
      last_counts_valid = 1;
    endtask

    // Drops under oversubscription: every copy is delivered or counted as a skip, every cell once
    task automatic check_counters_conserved(counter_snapshot start_counts, string phase, bit limit_losses = 1);
      counter_snapshot end_counts;
      end_counts = new();
      read_counters(end_counts, 1, 1, 1, 1, 0);
      for (int u = 0; u < 4; u++) begin
        int cells;
        int limit;
        int pool;
        int delivered;
        int lost;
        cells = delta(end_counts.uplink[u][UPLINK_CELLS], start_counts.uplink[u][UPLINK_CELLS]);
        limit = delta(end_counts.uplink[u][UPLINK_LIMIT], start_counts.uplink[u][UPLINK_LIMIT]);
        pool = delta(end_counts.uplink[u][UPLINK_POOL], start_counts.uplink[u][UPLINK_POOL]);
        delivered = model.cells_delivered(u);
        lost = model.cells_lost(u);
        check(cells == delivered || cells == delivered + limit,
              $sformatf("%s: uplink %0d cells counter %0d, %0d cells delivered and %0d dropped at the limit", phase, u, cells, delivered, limit));
        check(limit + pool + delta(end_counts.uplink[u][UPLINK_PARTIAL], start_counts.uplink[u][UPLINK_PARTIAL]) - model.partial_sent[u] == lost,
              $sformatf("%s: uplink %0d limit %0d and pool %0d counters, %0d cells lost whole", phase, u, limit, pool, lost));
        check(delta(end_counts.uplink[u][UPLINK_EMPTY], start_counts.uplink[u][UPLINK_EMPTY]) == model.empty_sent[u],
              $sformatf("%s: uplink %0d empty counter wrong", phase, u));
        check(delta(end_counts.uplink[u][UPLINK_UNCORRECTABLE], start_counts.uplink[u][UPLINK_UNCORRECTABLE]) == model.uncorrectable_sent[u],
              $sformatf("%s: uplink %0d uncorrectable counter wrong", phase, u));
      end
      for (int c = 0; c < 4; c++)
        check(delta(end_counts.channel[c], start_counts.channel[c]) == model.channel_received[c],
              $sformatf("%s: channel %0d cells counter %0d, %0d cells received", phase, c,
                        delta(end_counts.channel[c], start_counts.channel[c]), model.channel_received[c]));
      for (int b = 0; b < num_beams; b++) begin
        // copies go missing at the limits only, unless whole cells were lost as partial
        if (limit_losses)
          check(delta(end_counts.skips[b], start_counts.skips[b]) == model.missed[b],
                $sformatf("%s: beam %0d skips %0d, %0d copies missing", phase, b, delta(end_counts.skips[b], start_counts.skips[b]), model.missed[b]));
        else
          check(delta(end_counts.skips[b], start_counts.skips[b]) == 0,
                $sformatf("%s: beam %0d skips %0d, no queue was at its limit", phase, b, delta(end_counts.skips[b], start_counts.skips[b])));
        check(end_counts.length[b] == model.pending_count(b),
              $sformatf("%s: beam %0d length %0d, expected %0d", phase, b, end_counts.length[b], model.pending_count(b)));
      end
      last_counts = end_counts;
      last_counts_valid = 1;
    endtask

    // the last counters read back stand while nothing has moved them since
    task automatic snapshot_now(output counter_snapshot snapshot);
      if (last_counts_valid) begin
        snapshot = last_counts;
        return;
      end
      snapshot = new();
      read_counters(snapshot, 1, 1, 1, 0, 0);
    endtask

    // waiting for traffic
    task automatic wait_sent(int timeout_us);
      realtime limit;
      limit = $realtime + timeout_us * 1000.0;
      while (!uplinks_idle()) begin
        #100.0;
        if ($realtime > limit) begin
          fail($sformatf("uplinks still sending after %0d us: %0d %0d %0d %0d items left", timeout_us,
                         tx_queue[0].size(), tx_queue[1].size(), tx_queue[2].size(), tx_queue[3].size()));
          for (int u = 0; u < 4; u++)
            void'(abort_uplink(u, $realtime));
          return;
        end
      end
    endtask

    // every copy on a served beam delivered, then a little more to catch extra copies
    task automatic wait_delivered(int timeout_us, string phase);
      realtime limit;
      wait_sent(timeout_us);
      limit = $realtime + timeout_us * 1000.0;
      while (model.pending_served() > 0) begin
        #200.0;
        if ($realtime > limit) begin
          string text;
          text = "";
          for (int b = 0; b < num_beams; b++)
            if (model.pending_count(b) > 0)
              text = {text, $sformatf(" beam %0d: %0d", b, model.pending_count(b))};
          fail($sformatf("%s: copies still missing after %0d us:%s", phase, timeout_us, text));
          return;
        end
      end
      #3000.0;
    endtask

    // end of run
    function automatic void finish_run();
      $display("%s: %0d checks, %0d errors, %0d cells sent, %0d cells received, %0d cut by resets, ended at %0.1f us", test_name,
               checks, errors, tx_cells[0] + tx_cells[1] + tx_cells[2] + tx_cells[3], rx_cells[0] + rx_cells[1] + rx_cells[2] + rx_cells[3],
               reset_cuts[0] + reset_cuts[1] + reset_cuts[2] + reset_cuts[3], $realtime / 1000.0);
      if (errors == 0 && checks > 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL %s: %0d errors", test_name, errors);
      $finish;
    endfunction

    `include "cell_switch_tests.svh"

  endclass

  bench_env env = new();

  always @(pins_event) begin
    core_rst_n_drive = core_rst_request;
    link_rst_n_drive = link_rst_request;
    ring_rst_n_drive = ring_rst_request;
    test_mode_drive = test_mode_request;
    for (int c = 0; c < 4; c++)
      dl_hold_drive[c] = hold_request[c];
  end

  for (genvar i = 0; i < 4; i++) begin : g_pins
    assign ul_data[i] = ul_data_drive[i];
    assign ul_valid[i] = ul_valid_drive[i];
    assign ul_sof[i] = ul_sof_drive[i];
    assign dl_hold[i] = dl_hold_drive[i];
  end

  initial begin
    core_clk = 0;
    link_clk = 0;
    ring_clk = 0;
    core_rst_n_drive = 0;
    link_rst_n_drive = 0;
    ring_rst_n_drive = 0;
    core_rst_request = 0;
    link_rst_request = 0;
    ring_rst_request = 0;
    test_mode_drive = 0;
    test_mode_request = 0;
    clocks_joined = 0;
    dl_period_ns = 10.0;
    ring_in_drive = 0;
    for (int i = 0; i < 4; i++) begin
      ul_data_drive[i] = 0;
      ul_valid_drive[i] = 0;
      ul_sof_drive[i] = 0;
      dl_hold_drive[i] = 0;
      hold_request[i] = 0;
      ul_data_next[i] = 0;
      ul_valid_next[i] = 0;
      ul_sof_next[i] = 0;
    end
    errors = 0;
    error_lines = 0;
    checks = 0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 8.333;
    rng = new(seed);
    drive_rng = new(seed + 1000);
    core_high_ps = $rtoi(core_period_ns * 1000.0 + 0.5) / 2;
    core_low_ps = $rtoi(core_period_ns * 1000.0 + 0.5) - core_high_ps;
    core_phase_ns = 0.3 + rng.below(8000) / 1000.0;
    link_phase_ns = 0.7 + rng.below(9000) / 1000.0;
    ring_phase_ns = 1.1 + rng.below(39000) / 1000.0;
    num_beams = 16;
    model = new(num_beams);
  end

  initial begin : core_clock
    #0.001;
    #(core_phase_ns);
    forever begin
      core_clk = 1;
      #(core_high_ps / 1000.0);
      core_clk = 0;
      #(core_low_ps / 1000.0);
    end
  end

  initial begin : link_clock
    #0.001;
    #(link_phase_ns);
    forever begin
      if (clocks_joined) begin
        @(core_clk);
        link_clk = core_clk;
      end else begin
        link_clk = 1;
        #5.0;
        link_clk = 0;
        #5.0;
      end
    end
  end

  initial begin : ring_clock
    #0.001;
    #(ring_phase_ns);
    forever begin
      if (clocks_joined) begin
        @(core_clk);
        ring_clk = core_clk;
      end else begin
        ring_clk = 1;
        #20.0;
        ring_clk = 0;
        #20.0;
      end
    end
  end

  initial begin
    for (int u = 0; u < 4; u++) begin
      tx_current[u] = null;
      tx_gap_left[u] = 0;
      tx_credit[u] = 0;
      ready_seen[u] = 0;
      partial_allowance[u] = 0;
      honour_ready[u] = 1;
      tx_cells[u] = 0;
      next_sequence[u] = 0;
      nibbles_after_low[u] = 0;
      max_nibbles_after_low[u] = 0;
    end
    measuring = 0;
  end

  always @(negedge link_clk)
    for (int u = 0; u < 4; u++) begin
      if (ring_trace && ready_seen[u] != (ul_ready(u) === 1'b1))
        env.note($sformatf("ul%0d_ready %b", u, ul_ready(u)));
      ready_seen[u] <= (ul_ready(u) === 1'b1);
    end

  always begin
    @(posedge link_clk);
    #2.0;
    for (int u = 0; u < 4; u++) begin
      env.uplink_step(u);
      ul_data_drive[u] = ul_data_next[u];
      ul_valid_drive[u] = ul_valid_next[u];
      ul_sof_drive[u] = ul_sof_next[u];
    end
  end

  initial begin
    for (int c = 0; c < 4; c++) begin
      rx_position[c] = 0;
      rx_cells[c] = 0;
      valid_nibbles[c] = 0;
      hold_valid_count[c] = 0;
      hold_low_edges[c] = 0;
      reset_in_cell[c] = 0;
      reset_cuts[c] = 0;
    end
    downlink_quiet = 0;
    monitors_on = 0;
    last_delivery = 0;
    quiet_reports = 0;
  end

  assign dl_pins[0] = {dl0_sof, dl0_valid, dl0_data};
  assign dl_pins[1] = {dl1_sof, dl1_valid, dl1_data};
  assign dl_pins[2] = {dl2_sof, dl2_valid, dl2_data};
  assign dl_pins[3] = {dl3_sof, dl3_valid, dl3_data};
  assign dl_clocks[0] = dl0_clk;
  assign dl_clocks[1] = dl1_clk;
  assign dl_clocks[2] = dl2_clk;
  assign dl_clocks[3] = dl3_clk;

  initial begin
    for (int c = 0; c < 4; c++) begin
      dl_change_time[c] = 0;
      dl_rise_time[c] = 0;
    end
    reset_release_time = 0;
    timing_reports = 0;
  end

  always @(posedge core_rst_n or posedge link_rst_n)
    reset_release_time = $realtime;

  always @(negedge core_rst_n or negedge link_rst_n)
    for (int c = 0; c < 4; c++)
      reset_in_cell[c] = 1;

  initial
    core_edges = 0;

  always @(posedge core_clk)
    core_edges++;

  always @(posedge core_rst_n)
    core_edges = 0;

  for (genvar c = 0; c < 4; c++) begin : g_downlink_timing
    always @(dl_pins[c])
      env.downlink_changed(c);

    always @(posedge dl_clocks[c])
      env.downlink_rose(c);
  end

  always @(posedge dl0_clk)
    env.receive_step(0);

  always @(posedge dl1_clk)
    env.receive_step(1);

  always @(posedge dl2_clk)
    env.receive_step(2);

  always @(posedge dl3_clk)
    env.receive_step(3);

  initial begin
    for (int u = 0; u < 4; u++)
      ready_forbidden[u] = 0;
    ready_reports = 0;
  end

  always @(negedge link_clk)
    if (monitors_on)
      for (int u = 0; u < 4; u++) begin
        if (ul_ready(u) !== 1'b0 && ul_ready(u) !== 1'b1)
          env.fail($sformatf("ul%0d_ready is unknown", u));
        else if (ul_ready(u) === 1'b1 && ready_forbidden[u] && ready_reports < 8) begin
          env.fail($sformatf("ul%0d_ready is high while the uplink may take nothing", u));
          ready_reports++;
        end
      end

  initial begin
    ring_sender_paused = 0;
    ring_trace = $test$plusargs("ring_trace");
    ring_collecting = 0;
    ring_bit_count = 0;
    ring_latency_cycles = -1;
  end

  always begin
    ring_frame frame;
    bit [50:0] bits;
    @(posedge ring_clk);
    #5.0;
    if (!ring_sender_paused && ring_tx.size() > 0) begin
      frame = ring_tx.pop_front();
      bits = frame.bits();
      frame.sent_time = $realtime;
      ring_flight.push_back(frame);
      // a frame cut by ring_rst_n is not continued
      for (int i = 50; i >= 0; i--) begin
        if (ring_rst_n !== 1'b1)
          break;
        ring_in_drive = bits[i];
        if (i > 0) begin
          @(posedge ring_clk);
          #5.0;
        end
      end
      @(posedge ring_clk);
      #5.0;
      ring_in_drive = 0;
    end
  end

  always @(negedge ring_clk) begin
    if (ring_rst_n !== 1'b1) begin
      ring_collecting = 0;
    end else if (!ring_collecting) begin
      if (ring_out === 1'b1) begin
        ring_collecting = 1;
        ring_bit_count = 1;
        ring_shift = 51'd1;
        ring_reply_start = $realtime;
      end
    end else begin
      ring_shift = {ring_shift[49:0], ring_out === 1'b1};
      ring_bit_count++;
      if (ring_bit_count == 51) begin
        ring_collecting = 0;
        env.ring_deliver(ring_shift);
      end
    end
  end

  initial begin
    if (!$value$plusargs("watchdog_us=%f", watchdog_us))
      watchdog_us = 4000.0;
    #(watchdog_us * 1000.0);
    env.fail($sformatf("watchdog: run did not end within %0.0f us", watchdog_us));
    env.finish_run();
  end

  initial begin
    #0.01;
    case (test_name)
      "workload":     env.test_workload();
      "multicast":    env.test_multicast();
      "oversub":      env.test_oversub();
      "backpressure": env.test_backpressure();
      "malformed":    env.test_malformed();
      "ecc":          env.test_ecc();
      "reset_link":   env.test_reset_link();
      "reset_core":   env.test_reset_core();
      "reset_ring":   env.test_reset_ring();
      "bist":         env.test_bist();
      "broadcast":    env.test_broadcast();
      default:        env.fail($sformatf("unknown test %s", test_name));
    endcase
    env.finish_run();
  end

  initial begin
    for (int u = 0; u < 4; u++)
      traffic_left[u] = 0;
    traffic_gap = 0;
    traffic_idle = 0;
    hold_toggling = 0;
    cut_traffic_on = 0;
    for (int b = 0; b < 32; b++)
      beam_deliveries[b] = 0;
  end

  always begin
    @(posedge link_clk);
    for (int u = 0; u < 4; u++)
      if (traffic_left[u] != 0 && tx_queue[u].size() < 2 && traffic_entries[u].size() > 0) begin
        void'(env.send_cell(u, traffic_entries[u][rng.below(traffic_entries[u].size())], 0, traffic_gap, traffic_idle));
        if (traffic_left[u] > 0)
          traffic_left[u]--;
      end
  end

endmodule
