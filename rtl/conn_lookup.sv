// Connection table and its single access port. Every cycle one access is chosen
// among the init walk, the four uplink lookups (round robin), the ring and the
// scrubber, and reads come back decoded four cycles after their grant. The
// scrubber's write-back is dropped when a ring write reaches the same entry
// first, because that write already carries fresh check bits.
module conn_lookup #(
  parameter  int NUM_BEAMS  = 16,
  localparam int LABEL_BITS = 26 - NUM_BEAMS
) (
  input  logic                       clk,
  input  logic                       rst_n,

  input  logic [3:0]                 lookup_request,
  input  logic [3:0][8:0]            lookup_index,
  output logic [3:0]                 lookup_grant,
  output logic [3:0]                 lookup_valid,
  output logic [NUM_BEAMS-1:0]       lookup_mask,
  output logic [LABEL_BITS-1:0]      lookup_label,
  output logic                       lookup_error,

  input  logic                       table_request,
  input  logic                       table_write,
  input  logic [8:0]                 table_index,
  input  logic [25:0]                table_write_data,
  output logic                       table_grant,
  output logic                       table_error,
  output logic                       table_read_valid,
  output logic [25:0]                table_read_data,
  output logic                       table_read_corrected,
  output logic                       table_read_uncorrectable,

  input  logic                       scrub_request,
  input  logic [8:0]                 scrub_address,
  output logic                       scrub_done,

  input  logic                       inject_armed,
  input  logic [31:0]                inject_flip,
  output logic                       inject_used,
  output logic                       count_corrected,
  output logic                       count_uncorrectable,

  input  logic                       datapath_stop,
  output logic                       table_init_done,
  output logic                       idle,

  input  logic [16:0]                bist_command,
  output logic                       bist_fail
);

  // NUM_BEAMS range check
  if (NUM_BEAMS < 12 || NUM_BEAMS > 17) begin : g_num_beams_outside_12_to_17
    num_beams_outside_12_to_17 u_num_beams_check ();
  end

  localparam logic [2:0] SOURCE_RING  = 3'd4;
  localparam logic [2:0] SOURCE_SCRUB = 3'd5;

  typedef enum logic [1:0] {
    SCRUB_IDLE,
    SCRUB_WAIT,
    SCRUB_WRITE,
    SCRUB_DONE
  } scrub_state_t;

  // Init walk
  logic       walk_active;
  logic [8:0] walk_address;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_active  <= 1'b1;
      walk_address <= '0;
    end
    else if (walk_active) begin
      walk_address <= walk_address + 9'd1;
      if (walk_address == 9'd511) begin
        walk_active <= 1'b0;
      end
    end
  end

  assign table_init_done = !walk_active;

  // Ring accesses are refused while the table is not in service
  logic ring_refused;
  logic ring_wanted;

  assign ring_refused = table_request && (walk_active || datapath_stop);
  assign ring_wanted  = table_request && !walk_active && !datapath_stop;

  // Uplink round robin
  logic [1:0] uplink_first;
  logic [1:0] uplink_offset;
  logic [1:0] uplink_chosen;
  logic [3:0] request_rotated;
  logic       uplink_wanted;

  assign request_rotated = 4'((8'({lookup_request, lookup_request}) >> uplink_first));
  assign uplink_wanted   = !walk_active && (lookup_request != 4'd0);

  always_comb begin
    uplink_offset = 2'd0;
    for (int i = 3; i >= 0; i--) begin
      if (request_rotated[i]) begin
        uplink_offset = 2'(i);
      end
    end
  end

  assign uplink_chosen = uplink_first + uplink_offset;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      uplink_first <= 2'd0;
    end
    else if (uplink_wanted) begin
      uplink_first <= uplink_chosen + 2'd1;
    end
  end

  // Access choice
  scrub_state_t scrub_state;
  logic [8:0]   scrub_entry;
  logic [25:0]  scrub_data;
  logic         scrub_stale;
  logic         scrub_read_wanted;
  logic         scrub_write_wanted;

  logic         ring_taken;
  logic         scrub_read_taken;
  logic         scrub_write_taken;
  logic         access;
  logic         access_write;
  logic [8:0]   access_address;
  logic [25:0]  access_data;
  logic [2:0]   access_source;

  assign scrub_read_wanted  = scrub_state == SCRUB_IDLE && scrub_request;
  assign scrub_write_wanted = scrub_state == SCRUB_WRITE && !scrub_stale;

  assign ring_taken        = ring_wanted && !uplink_wanted;
  assign scrub_read_taken  = scrub_read_wanted && !walk_active && !uplink_wanted && !ring_wanted;
  assign scrub_write_taken = scrub_write_wanted && !uplink_wanted && !ring_wanted;

  always_comb begin
    access         = 1'b0;
    access_write   = 1'b0;
    access_address = walk_address;
    access_data    = '0;
    access_source  = {1'b0, uplink_chosen};
    if (walk_active) begin
      access       = 1'b1;
      access_write = 1'b1;
    end
    else if (uplink_wanted) begin
      access         = 1'b1;
      access_address = lookup_index[uplink_chosen];
    end
    else if (ring_taken) begin
      access         = 1'b1;
      access_write   = table_write;
      access_address = table_index;
      access_data    = table_write_data;
      access_source  = SOURCE_RING;
    end
    else if (scrub_read_taken) begin
      access         = 1'b1;
      access_address = scrub_address;
      access_source  = SOURCE_SCRUB;
    end
    else if (scrub_write_taken) begin
      access         = 1'b1;
      access_write   = 1'b1;
      access_address = scrub_entry;
      access_data    = scrub_data;
      access_source  = SOURCE_SCRUB;
    end
  end

  always_comb begin
    lookup_grant = 4'd0;
    if (uplink_wanted) begin
      lookup_grant[uplink_chosen] = 1'b1;
    end
  end

  assign table_grant = ring_taken || ring_refused;
  assign table_error = ring_refused;

  // Write encoding and error injection
  logic [31:0] encoded_word;
  logic [31:0] write_word;

  secded_encode u_encode (
    .data (access_data),
    .word (encoded_word)
  );

  // The pin registers take no write while the unit is in reset, although the walk requests one then.
  assign inject_used = access && access_write && inject_armed && rst_n;
  assign write_word  = inject_used ? encoded_word ^ inject_flip : encoded_word;

  // Table macro
  logic [31:0] read_word;
  logic        read_valid;

  sram_512x32 u_conn_table (
    .clk          (clk),
    .rst_n        (rst_n),
    .request      (access),
    .write        (access_write),
    .address      (access_address),
    .write_data   (write_word),
    .read_data    (read_word),
    .read_valid   (read_valid),
    .bist_command (bist_command),
    .bist_fail    (bist_fail)
  );

  // Read tags, in step with the macro pipeline
  logic [2:0]      tag_valid;
  logic [2:0][2:0] tag_source;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid  <= '0;
      tag_source <= '0;
    end
    else begin
      tag_valid     <= {tag_valid[1:0], access && !access_write};
      tag_source[0] <= access_source;
      tag_source[1] <= tag_source[0];
      tag_source[2] <= tag_source[1];
    end
  end

  // Decode into the result register
  logic [25:0] decoded_data;
  logic        decoded_corrected;
  logic        decoded_uncorrectable;
  logic        result_valid;
  logic [2:0]  result_source;
  logic [25:0] result_data;
  logic        result_corrected;
  logic        result_uncorrectable;

  secded_decode u_decode (
    .word          (read_word),
    .data          (decoded_data),
    .corrected     (decoded_corrected),
    .uncorrectable (decoded_uncorrectable)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid         <= 1'b0;
      result_source        <= '0;
      result_data          <= '0;
      result_corrected     <= 1'b0;
      result_uncorrectable <= 1'b0;
    end
    else begin
      result_valid <= read_valid && tag_valid[2];
      if (read_valid) begin
        result_source        <= tag_source[2];
        result_data          <= decoded_data;
        result_corrected     <= decoded_corrected;
        result_uncorrectable <= decoded_uncorrectable;
      end
    end
  end

  // Results to the requesters
  always_comb begin
    lookup_valid = 4'd0;
    if (result_valid && !result_source[2]) begin
      lookup_valid[result_source[1:0]] = 1'b1;
    end
  end

  assign lookup_mask  = result_data[NUM_BEAMS-1:0];
  assign lookup_label = result_data[25:NUM_BEAMS];
  assign lookup_error = result_uncorrectable;

  assign table_read_valid         = result_valid && result_source == SOURCE_RING;
  assign table_read_data          = result_data;
  assign table_read_corrected     = result_corrected;
  assign table_read_uncorrectable = result_uncorrectable;

  assign count_corrected     = result_valid && result_corrected;
  assign count_uncorrectable = result_valid && result_uncorrectable;

  // Scrub sequence
  logic scrub_result;
  logic ring_write_hit;

  assign scrub_result   = result_valid && result_source == SOURCE_SCRUB;
  assign ring_write_hit = ring_taken && table_write && table_index == scrub_entry;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scrub_state <= SCRUB_IDLE;
      scrub_entry <= '0;
      scrub_data  <= '0;
      scrub_stale <= 1'b0;
    end
    else begin
      case (scrub_state)
        SCRUB_IDLE: begin
          scrub_stale <= 1'b0;
          if (scrub_read_taken) begin
            scrub_entry <= scrub_address;
            scrub_state <= SCRUB_WAIT;
          end
        end
        SCRUB_WAIT: begin
          if (ring_write_hit) begin
            scrub_stale <= 1'b1;
          end
          if (scrub_result) begin
            scrub_data <= result_data;
            if (result_corrected) begin
              scrub_state <= SCRUB_WRITE;
            end
            else begin
              scrub_state <= SCRUB_DONE;
            end
          end
        end
        SCRUB_WRITE: begin
          if (ring_write_hit) begin
            scrub_stale <= 1'b1;
          end
          if (scrub_write_taken || scrub_stale) begin
            scrub_state <= SCRUB_DONE;
          end
        end
        default: begin
          scrub_state <= SCRUB_IDLE;
        end
      endcase
    end
  end

  assign scrub_done = scrub_state == SCRUB_DONE;

  assign idle = !walk_active && tag_valid == 3'd0 && !result_valid && scrub_state == SCRUB_IDLE;

endmodule
