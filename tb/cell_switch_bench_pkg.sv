// Stimulus items of the cell switch testbench
package cell_switch_bench_pkg;
  timeunit 1ns;
  timeprecision 1ps;
  import cell_switch_model_pkg::*;

  // What one uplink sends next: a cell, a cut cell or the start of a frame
  class uplink_item;
    switch_cell sent_cell;
    int         nibbles;
    bit         sof;
    int         gap;
    int         idle_percent;
    bit         expected;
    realtime    start_time;
    realtime    end_time;
    int         position;

    function new(switch_cell sent_cell, int nibbles, bit sof, bit expected);
      this.sent_cell = sent_cell;
      this.nibbles = nibbles;
      this.sof = sof;
      this.expected = expected;
      gap = 0;
      idle_percent = 0;
      position = 0;
      start_time = 0;
      end_time = 0;
    endfunction
  endclass

  // One 51-bit ring frame and the frame that came back for it
  class ring_frame;
    bit [3:0]  node;
    bit [1:0]  op;
    bit [9:0]  address;
    bit [31:0] data;
    bit [31:0] reply_data;
    bit [1:0]  reply_status;
    bit        replied;
    bit        lost;
    realtime   sent_time;
    realtime   reply_time;

    function new(bit [3:0] node, bit [1:0] op, bit [9:0] address, bit [31:0] data);
      this.node = node;
      this.op = op;
      this.address = address;
      this.data = data;
      replied = 0;
      lost = 0;
      reply_data = 0;
      reply_status = 0;
      sent_time = 0;
      reply_time = 0;
    endfunction

    function bit [50:0] bits();
      return {1'b1, node, op, address, data, 2'b00};
    endfunction
  endclass

  localparam bit [1:0] RING_NOP = 2'b00;
  localparam bit [1:0] RING_READ = 2'b01;
  localparam bit [1:0] RING_WRITE = 2'b10;

  localparam bit [1:0] STATUS_NONE = 2'b00;
  localparam bit [1:0] STATUS_OK = 2'b01;
  localparam bit [1:0] STATUS_BUSY = 2'b10;
  localparam bit [1:0] STATUS_FAILED = 2'b11;

  // nodes of the register ring
  // capacity in use: every linked list keeps one entry at its tail
  localparam int BUFFER_CELLS = 504;
  localparam int POOL_DESCRIPTORS_BESIDE_QUEUES = 1020;

  localparam int NODE_CHIP = 0;
  localparam int NODE_UPLINK = 1;
  localparam int NODE_CHANNEL = 5;
  localparam int NODE_BEAMS = 9;
  localparam int NODE_TABLE = 10;
  localparam int NODE_BIST = 11;
  localparam int NODE_ECC = 12;

  // uplink counters
  localparam int UPLINK_CELLS = 0;
  localparam int UPLINK_PARTIAL = 1;
  localparam int UPLINK_EMPTY = 2;
  localparam int UPLINK_UNCORRECTABLE = 3;
  localparam int UPLINK_POOL = 4;
  localparam int UPLINK_LIMIT = 5;

  // registers read back together
  class counter_snapshot;
    int uplink [4][6];
    int channel [4];
    int skips [32];
    int length [32];
    int ecc [9];
  endclass

endpackage
