// Read side of one uplink FIFO. Words are packed in pairs into a one-cell
// buffer of 8 x 64 bits, the header's label is sent to the lookup and replaced
// by the outgoing label, and a complete cell with a usable entry is written to
// a bank and then enqueued. A start-of-cell or abort word realigns the buffer.
// During a link reset the words left in the FIFO are popped and discarded, and
// every cell that they begin or end is counted as partial, once.
module cell_assembler #(
  parameter  int NUM_BEAMS  = 16,
  localparam int LABEL_BITS = 26 - NUM_BEAMS
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic [33:0]           fifo_data,
  input  logic                  fifo_valid,
  output logic                  fifo_pop,

  output logic                  lookup_request,
  output logic [8:0]            lookup_index,
  input  logic                  lookup_grant,
  input  logic                  lookup_valid,
  input  logic [NUM_BEAMS-1:0]  lookup_mask,
  input  logic [LABEL_BITS-1:0] lookup_label,
  input  logic                  lookup_error,

  input  logic [9:0]            free_cells,
  input  logic [10:0]           free_descriptors,

  output logic                  write_request,
  input  logic                  write_grant,
  input  logic [8:0]            write_cell,
  input  logic [2:0]            buffer_index,
  input  logic                  buffer_read,
  output logic [63:0]           buffer_word,
  input  logic                  write_done,

  output logic                  enqueue_request,
  output logic [8:0]            enqueue_cell,
  output logic [NUM_BEAMS-1:0]  enqueue_mask,
  input  logic                  enqueue_accept,

  input  logic                  link_in_reset_core,
  input  logic                  datapath_stop,
  output logic                  idle,

  output logic                  count_partial,
  output logic                  count_empty,
  output logic                  count_uncorrectable,
  output logic                  count_pool,

  input  logic                  scan_en
);

  // NUM_BEAMS range check
  if (NUM_BEAMS < 12 || NUM_BEAMS > 17) begin : g_num_beams_outside_12_to_17
    num_beams_outside_12_to_17 u_num_beams_check ();
  end

  localparam int COUNT_BITS = $clog2(NUM_BEAMS + 1);

  // FIFO word fields
  logic        word_abort;
  logic        word_start;
  logic        word_cut;
  logic [31:0] word_value;

  assign word_abort = fifo_data[33];
  assign word_start = fifo_data[32];
  assign word_cut   = fifo_data[3];
  assign word_value = fifo_data[31:0];

  // Cell state
  logic [4:0]  word_count;
  logic        cell_partial;
  logic        cell_complete;
  logic        writing;
  logic        write_finished;
  logic        header_waiting;
  logic        lookup_pending;
  logic        lookup_current;
  logic        result_accepted;

  assign cell_partial  = word_count != 5'd0 && word_count != 5'd16;
  assign cell_complete = word_count == 5'd16;

  // Pop and drop
  // One cell is counted a cycle, so a partial cell is dropped before a flushed word or a cut record is
  // popped. cut_counted marks a cell counted by the flush, whose own abort word must not count it again.
  logic flushing;
  logic cut_waits;
  logic cut_counted;
  logic pop_allowed;
  logic pop_abort;
  logic pop_start;
  logic pop_data;
  logic flush_start;
  logic drop_partial;

  assign flushing    = link_in_reset_core;
  assign cut_waits   = fifo_valid && word_abort && word_cut && cell_partial;
  assign pop_allowed = !cell_complete && !datapath_stop && !(flushing && cell_partial) && !cut_waits;
  assign fifo_pop    = fifo_valid && pop_allowed;
  assign pop_abort   = fifo_pop && word_abort && (word_cut || !cut_counted);
  assign pop_start   = fifo_pop && !word_abort && word_start && !flushing;
  assign pop_data    = fifo_pop && !word_abort && !word_start && word_count != 5'd0 && !flushing;
  assign flush_start = fifo_pop && !word_abort && word_start && flushing;

  assign drop_partial = pop_abort
                     || flush_start
                     || (pop_start && cell_partial)
                     || (cell_partial && (flushing || datapath_stop))
                     || cut_waits;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cut_counted <= 1'b0;
    end
    else if ((cell_partial && flushing) || flush_start) begin
      cut_counted <= 1'b1;
    end
    else if (pop_start || (fifo_pop && word_abort && !word_cut)) begin
      cut_counted <= 1'b0;
    end
  end

  // Decision on a complete cell
  logic                  result_known;
  logic                  entry_error;
  logic [NUM_BEAMS-1:0]  entry_mask;
  logic [COUNT_BITS-1:0] destination_count;
  logic                  decide;
  logic                  entry_usable;
  logic                  pool_short;
  logic                  drop_uncorrectable;
  logic                  drop_empty;
  logic                  drop_pool;
  logic                  accept_cell;
  logic                  pool_lost;

  assign decide = cell_complete && result_known && !write_request && !writing && !enqueue_request;

  assign entry_usable = !entry_error && entry_mask != '0;
  assign pool_short   = free_cells == 10'd0 || free_descriptors < 11'(destination_count);

  assign drop_uncorrectable = decide && entry_error;
  assign drop_empty         = decide && !entry_error && entry_mask == '0;
  assign drop_pool          = (decide && entry_usable && pool_short) || pool_lost;
  assign accept_cell        = decide && entry_usable && !pool_short;

  // The crossbar grants no bank while every bank is empty, so a waiting cell
  // is dropped then rather than held until cells come free.
  assign pool_lost = write_request && !write_grant && free_cells == 10'd0;

  // Word count
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_count <= '0;
    end
    else if (pop_start) begin
      word_count <= 5'd1;
    end
    else if (drop_partial || drop_uncorrectable || drop_empty || drop_pool || write_finished) begin
      word_count <= '0;
    end
    else if (pop_data) begin
      word_count <= word_count + 5'd1;
    end
  end

  // Cell buffer, word 2k in the upper half of buffer word k. Each byte has a
  // clock gate of its own, which drives its eight flops as a leaf of the clock
  // tree. The two low bytes of half 0 also take the outgoing label.
  logic [7:0]       buffer_byte [16][4];
  logic [15:0]      half_write;
  logic [15:0]      label_value;
  logic [7:0][63:0] buffer;
  logic [3:0]       word_slot;

  assign word_slot   = pop_start ? 4'd0 : word_count[3:0];
  assign label_value = 16'(lookup_label);

  for (genvar h = 0; h < 16; h++) begin : g_half
    assign half_write[h] = (pop_start || pop_data) && word_slot == 4'(h);

    for (genvar b = 0; b < 4; b++) begin : g_byte
      logic       byte_write;
      logic [7:0] byte_value;
      logic       byte_clk;

      if (h == 0 && b < 2) begin : g_label
        assign byte_write = half_write[h] || result_accepted;
        assign byte_value = result_accepted ? label_value[8 * b +: 8] : word_value[8 * b +: 8];
      end
      else begin : g_data
        assign byte_write = half_write[h];
        assign byte_value = word_value[8 * b +: 8];
      end

      clock_gate u_byte_gate (
        .clk         (clk),
        .enable      (byte_write),
        .scan_enable (scan_en),
        .gated_clk   (byte_clk)
      );

      always_ff @(posedge byte_clk or negedge rst_n) begin
        if (!rst_n) begin
          buffer_byte[h][b] <= '0;
        end
        else begin
          buffer_byte[h][b] <= byte_value;
        end
      end
    end
  end

  for (genvar k = 0; k < 8; k++) begin : g_buffer_word
    assign buffer[k] = {buffer_byte[2 * k][3], buffer_byte[2 * k][2], buffer_byte[2 * k][1], buffer_byte[2 * k][0],
                        buffer_byte[2 * k + 1][3], buffer_byte[2 * k + 1][2], buffer_byte[2 * k + 1][1],
                        buffer_byte[2 * k + 1][0]};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_word <= '0;
    end
    else if (buffer_read) begin
      buffer_word <= buffer[buffer_index];
    end
  end

  // Lookup handshake. Only one lookup is in flight, and the result of a
  // lookup whose cell was dropped meanwhile is thrown away.
  logic lookup_in_flight;
  logic cell_dropped;

  assign lookup_request   = header_waiting && !lookup_pending;
  assign lookup_index     = buffer[0][40:32];
  assign lookup_in_flight = (lookup_pending && !lookup_valid) || lookup_grant;
  assign cell_dropped     = drop_partial || drop_uncorrectable || drop_empty || drop_pool;
  assign result_accepted  = lookup_valid && lookup_current && !cell_dropped && !pop_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_waiting <= 1'b0;
      lookup_pending <= 1'b0;
      lookup_current <= 1'b0;
    end
    else begin
      lookup_pending <= lookup_in_flight;
      if (pop_start) begin
        header_waiting <= 1'b1;
      end
      else if (lookup_grant || cell_dropped) begin
        header_waiting <= 1'b0;
      end
      if (lookup_grant && !cell_dropped && !pop_start) begin
        lookup_current <= 1'b1;
      end
      else if (lookup_valid || cell_dropped || pop_start) begin
        lookup_current <= 1'b0;
      end
    end
  end

  // Lookup result
  logic [COUNT_BITS-1:0] mask_count;

  always_comb begin
    mask_count = '0;
    for (int b = 0; b < NUM_BEAMS; b++) begin
      mask_count = mask_count + COUNT_BITS'(lookup_mask[b]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_known      <= 1'b0;
      entry_error       <= 1'b0;
      entry_mask        <= '0;
      destination_count <= '0;
    end
    else begin
      if (result_accepted) begin
        result_known      <= 1'b1;
        entry_error       <= lookup_error;
        entry_mask        <= lookup_mask;
        destination_count <= mask_count;
      end
      else if (cell_dropped || pop_start || write_finished) begin
        result_known <= 1'b0;
      end
    end
  end

  // Bank write
  logic [8:0] cell_address;

  assign write_finished = writing && write_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_request <= 1'b0;
      writing       <= 1'b0;
      cell_address  <= '0;
    end
    else begin
      if (accept_cell) begin
        write_request <= 1'b1;
      end
      else if (write_request && write_grant) begin
        write_request <= 1'b0;
        writing       <= 1'b1;
        cell_address  <= write_cell;
      end
      else if (pool_lost) begin
        write_request <= 1'b0;
      end
      else if (write_finished) begin
        writing <= 1'b0;
      end
    end
  end

  // Enqueue
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enqueue_request <= 1'b0;
      enqueue_cell    <= '0;
      enqueue_mask    <= '0;
    end
    else if (write_finished) begin
      enqueue_request <= 1'b1;
      enqueue_cell    <= cell_address;
      enqueue_mask    <= entry_mask;
    end
    else if (enqueue_accept) begin
      enqueue_request <= 1'b0;
    end
  end

  // Counter events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_partial       <= 1'b0;
      count_empty         <= 1'b0;
      count_uncorrectable <= 1'b0;
      count_pool          <= 1'b0;
    end
    else begin
      count_partial       <= drop_partial;
      count_empty         <= drop_empty;
      count_uncorrectable <= drop_uncorrectable;
      count_pool          <= drop_pool;
    end
  end

  assign idle = word_count == 5'd0 && !lookup_pending && !header_waiting
             && !write_request && !writing && !enqueue_request;

endmodule
