// Load port and vector buffers

module load_unit
  import vis_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            port_rst_n,
  input  logic                            scan_en,
  input  logic                            mem_ld_valid,
  input  logic [MEM_W-1:0]                mem_ld_data,
  input  logic [1:0]                      mem_ld_hart,
  output logic [HARTS-1:0]                mem_ld_ready,
  input  logic [LANES-1:0][1:0]           lane_slot,
  input  logic [HARTS-1:0]                load_grant,
  input  logic                            request_valid,
  input  logic [1:0]                      request_hart,
  input  logic [LANE_BITS-1:0]            request_base,
  output logic [8*LANES-1:0]              load_data,
  output logic [HARTS-1:0]                arrival,
  output logic                            rebase_ack,
  output logic [HARTS-1:0][LANE_BITS-1:0] base
);

  localparam int BEAT_W = 8 * BEAT_BYTES;
  localparam int BEAT_BITS = $clog2(BEAT_BYTES);
  localparam int HELD_W = $clog2(BEATS + 1);
  localparam int GROUPS = LANES / BEAT_BYTES;

  logic [HARTS-1:0]                        accept_hart;
  logic                                    accept;
  logic                                    in_valid;
  logic                                    in_load;
  logic                                    in_clk;
  logic [BEAT_BYTES-1:0][7:0]              in_data;
  logic [1:0]                              in_hart;
  logic [HARTS-1:0][HELD_W-1:0]            held;
  logic [HARTS-1:0][HELD_W-1:0]            held_next;
  logic [HARTS-1:0][BEAT_INDEX_W-1:0]      beat;
  logic [LANES-1:0][7:0]                   buffer [HARTS];
  logic [LANES-1:0][7:0]                   lane_byte;
  logic                                    hold;
  logic                                    hold_next;
  logic                                    second_pass;
  logic [1:0]                              target;
  logic [LANE_BITS-1:0]                    new_base;
  logic                                    first_move;
  logic                                    second_move;
  logic                                    move_done;
  logic                                    write;
  logic [1:0]                              write_hart;
  logic [LANE_BITS-1:0]                    amount;
  logic [LANE_BITS-1:0]                    start;
  logic [BEAT_BITS:0][BEAT_BYTES-1:0][7:0] rotate_data;
  logic [LANE_BITS:0][LANES-1:0]           window;
  logic                                    output_clk;

  // Capture the port
  // Each hart's accept takes its own ready, so the hart field reaches the beat counts through a
  // compare and not through a select of the readies.
  always_comb begin
    for (int hart = 0; hart < HARTS; hart++) begin
      accept_hart[hart] = mem_ld_valid && mem_ld_ready[hart] && (mem_ld_hart == 2'(hart));
    end
  end

  assign accept = |accept_hart;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= accept;
    end
  end

  // Load the data on any valid beat, so the enable does not wait for the per-hart ready. The
  // register also keeps the upper half of a buffer between the two passes of a move, when every
  // ready is low. The hart field is read only behind an accepted beat.
  assign in_load = mem_ld_valid || (first_move && (BEATS > 1));

  clock_gate u_in_gate (
    .clk        (clk),
    .enable     (in_load),
    .test_enable(scan_en),
    .gated_clk  (in_clk)
  );

  always_ff @(posedge in_clk) begin
    if (first_move && (BEATS > 1)) begin
      in_data <= lane_byte[LANES-1 -: BEAT_BYTES];
    end else begin
      in_data <= mem_ld_data[BEAT_W-1:0];
    end
    in_hart <= mem_ld_hart;
  end

  // Hold the port during a base change
  // The buffer moves once the input register is empty, so no beat is placed with a stale base.
  // The first pass borrows the lane selects, so it waits for a cycle without a lane read.
  assign first_move = hold && !second_pass && !in_valid && !(|load_grant);
  assign second_move = hold && second_pass;
  assign move_done = (BEATS > 1) ? second_move : first_move;
  assign hold_next = hold ? !move_done : request_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold <= 1'b0;
      second_pass <= 1'b0;
    end else begin
      hold <= hold_next;
      second_pass <= first_move && (BEATS > 1);
    end
  end

  always_ff @(posedge clk) begin
    if (!hold && request_valid) begin
      target <= request_hart;
      new_base <= request_base;
      amount <= request_base - base[request_hart];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rebase_ack <= 1'b0;
    end else begin
      rebase_ack <= move_done;
    end
  end

  // Count beats held for each hart
  // A beat in the input register is counted, so the register always drains into its buffer
  always_comb begin
    for (int hart = 0; hart < HARTS; hart++) begin
      if (load_grant[hart]) begin
        held_next[hart] = '0;
      end else begin
        held_next[hart] = held[hart] + HELD_W'(accept_hart[hart]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= '0;
    end else begin
      held <= held_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      mem_ld_ready <= '0;
    end else begin
      for (int hart = 0; hart < HARTS; hart++) begin
        mem_ld_ready[hart] <= !hold_next && (held_next[hart] < HELD_W'(BEATS));
      end
    end
  end

  // Rotate a beat into its window of lanes
  // A beat of B bytes starting at lane s lands on lanes s to s + B - 1, so each lane takes the
  // byte of the beat rotated by s mod B. A base change moves the buffer in passes of one beat.
  assign write = in_valid || first_move || second_move;
  assign write_hart = (hold && !in_valid) ? target : in_hart;

  always_comb begin
    if (first_move) begin
      start = amount;
    end else if (second_move) begin
      start = amount + LANE_BITS'(BEAT_BYTES);
    end else begin
      start = base[in_hart] + LANE_BITS'(BEAT_BYTES * int'(beat[in_hart]));
    end
  end

  assign rotate_data[0] = first_move ? lane_byte[BEAT_BYTES-1:0] : in_data;
  assign window[0] = LANES'({BEAT_BYTES{1'b1}});

  for (genvar step = 0; step < BEAT_BITS; step++) begin : rotate_step
    localparam int SHIFT = 1 << step;
    assign rotate_data[step+1] = start[step]
                               ? {rotate_data[step][BEAT_BYTES-SHIFT-1:0], rotate_data[step][BEAT_BYTES-1 -: SHIFT]}
                               : rotate_data[step];
  end

  for (genvar step = 0; step < LANE_BITS; step++) begin : window_step
    localparam int SHIFT = 1 << step;
    assign window[step+1] = start[step] ? {window[step][LANES-SHIFT-1:0], window[step][LANES-1 -: SHIFT]}
                                        : window[step];
  end

  // Write the buffers
  // Each hart's buffer is gated in groups of one beat's lanes. A beat that does not start on a
  // group boundary touches two groups, so the lanes keep their own write enables.
  for (genvar hart = 0; hart < HARTS; hart++) begin : hart_buffer
    for (genvar group = 0; group < GROUPS; group++) begin : beat_group
      localparam int FIRST = group * BEAT_BYTES;

      logic                       group_clk;
      logic [BEAT_BYTES-1:0][7:0] stored;

      clock_gate u_group_gate (
        .clk        (clk),
        .enable     (write && (write_hart == 2'(hart)) && (|window[LANE_BITS][FIRST +: BEAT_BYTES])),
        .test_enable(scan_en),
        .gated_clk  (group_clk)
      );

      always_ff @(posedge group_clk) begin
        for (int lane = 0; lane < BEAT_BYTES; lane++) begin
          if (window[LANE_BITS][FIRST + lane]) begin
            stored[lane] <= rotate_data[BEAT_BITS][lane];
          end
        end
      end

      assign buffer[hart][FIRST +: BEAT_BYTES] = stored;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat <= '0;
    end else if (in_valid) begin
      if (beat[in_hart] == BEAT_INDEX_W'(BEATS - 1)) begin
        beat[in_hart] <= '0;
      end else begin
        beat[in_hart] <= beat[in_hart] + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int hart = 0; hart < HARTS; hart++) begin
        base[hart] <= LANE_BITS'(hart * LANES / HARTS);
      end
    end else if (move_done) begin
      base[target] <= new_base;
    end
  end

  // Notify the west of a whole vector
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrival <= '0;
    end else begin
      for (int hart = 0; hart < HARTS; hart++) begin
        arrival[hart] <= in_valid && (in_hart == 2'(hart)) && (beat[hart] == BEAT_INDEX_W'(BEATS - 1));
      end
    end
  end

  // Select each lane's byte
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_byte[lane] = buffer[(|load_grant) ? lane_slot[lane] : target][lane];
    end
  end

  clock_gate u_output_gate (
    .clk        (clk),
    .enable     (|load_grant),
    .test_enable(scan_en),
    .gated_clk  (output_clk)
  );

  always_ff @(posedge output_clk) begin
    load_data <= lane_byte;
  end

endmodule
