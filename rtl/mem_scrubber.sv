// Background scrub of the four control memories. Every scrub_interval cycles
// one step starts, which asks the owner of each memory to read, correct and
// write back the same word, and the step ends when all four have answered.
module mem_scrubber (
  input  logic            clk,
  input  logic            rst_n,

  input  logic            scrub_enable,
  input  logic [11:0]     scrub_interval,
  input  logic            init_done,
  input  logic            datapath_stop,

  output logic [3:0]      scrub_request,
  output logic [8:0]      scrub_address,
  input  logic [3:0]      scrub_done
);

  // Interval timer
  logic [11:0] elapsed;
  logic        step_open;
  logic        step_due;
  logic        step_start;

  assign step_open  = scrub_request != 4'd0;
  assign step_due   = elapsed >= scrub_interval;
  assign step_start = step_due && !step_open && scrub_enable && init_done && !datapath_stop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      elapsed <= '0;
    end
    else if (step_start) begin
      elapsed <= 12'd1;
    end
    else if (!step_due) begin
      elapsed <= elapsed + 12'd1;
    end
  end

  // Step requests, held per memory until its owner answers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scrub_request <= '0;
      scrub_address <= '0;
    end
    else if (step_start) begin
      scrub_request <= 4'b1111;
    end
    else begin
      scrub_request <= scrub_request & ~scrub_done;
      if (step_open && (scrub_request & ~scrub_done) == 4'd0) begin
        scrub_address <= scrub_address + 9'd1;
      end
    end
  end

endmodule
