// Store port and scalar results

module store_unit
  import vis_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            port_rst_n,
  input  logic                            scan_en,
  input  logic                            op_valid,
  input  logic                            op_scalar,
  input  logic [1:0]                      op_hart,
  input  logic [RSP_INDEX_W-1:0]          op_index,
  input  logic [8*LANES-1:0]              return_data,
  input  logic [LANES-1:0]                return_valid,
  input  logic [HARTS-1:0][LANE_BITS-1:0] base,
  output logic                            mem_st_valid,
  output logic [MEM_W-1:0]                mem_st_data,
  output logic [1:0]                      mem_st_hart,
  output logic [MEM_W/8-1:0]              mem_st_strb,
  input  logic                            mem_st_ready,
  output logic                            done_valid,
  output logic [1:0]                      done_hart,
  output logic [RSP_INDEX_W-1:0]          done_index,
  output logic                            scalar_valid,
  output logic [1:0]                      scalar_hart,
  output logic [RSP_INDEX_W-1:0]          scalar_index,
  output logic [7:0]                      scalar_data
);

  // The operation enters at edge 1 and meets its bytes in the input register at edge 8
  localparam int OP_DELAY = 6;
  localparam int STORE_POINTER_W = $clog2(STORE_DEPTH);
  localparam int STORE_COUNT_W = $clog2(STORE_DEPTH + 1);

  logic [OP_DELAY-1:0]                delay_valid;
  logic [OP_DELAY-1:0]                delay_scalar;
  logic [1:0]                         delay_hart [OP_DELAY];
  logic [RSP_INDEX_W-1:0]             delay_index [OP_DELAY];
  logic                               in_valid;
  logic                               in_clk;
  logic                               in_scalar;
  logic [1:0]                         in_hart;
  logic [RSP_INDEX_W-1:0]             in_index;
  logic [LANE_BITS-1:0]               in_amount;
  logic [LANES-1:0][7:0]              in_data;
  logic [LANES-1:0]                   in_strobe;
  logic [LANE_BITS:0][LANES-1:0][7:0] rotate_data;
  logic [LANE_BITS:0][LANES-1:0]      rotate_strobe;
  logic [LANES-1:0][7:0]              entry_data [STORE_DEPTH];
  logic [LANES-1:0]                   entry_strobe [STORE_DEPTH];
  logic [1:0]                         entry_hart [STORE_DEPTH];
  logic [RSP_INDEX_W-1:0]             entry_index [STORE_DEPTH];
  logic [STORE_POINTER_W-1:0]         write_pointer;
  logic [STORE_POINTER_W-1:0]         read_pointer;
  logic [STORE_COUNT_W-1:0]           count;
  logic [BEAT_INDEX_W-1:0]            beat;
  logic                               push;
  logic                               advance;
  logic                               load_beat;
  logic                               last_beat;
  logic                               out_last;
  logic [RSP_INDEX_W-1:0]             out_index;
  logic                               output_clk;

  // Delay the operation
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delay_valid <= '0;
    end else begin
      delay_valid <= {delay_valid[OP_DELAY-2:0], op_valid};
    end
  end

  always_ff @(posedge clk) begin
    delay_scalar <= {delay_scalar[OP_DELAY-2:0], op_scalar};
    delay_hart[0] <= op_hart;
    delay_index[0] <= op_index;
    for (int stage = 1; stage < OP_DELAY; stage++) begin
      delay_hart[stage] <= delay_hart[stage-1];
      delay_index[stage] <= delay_index[stage-1];
    end
  end

  // Capture the returned bytes at edge 8
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= delay_valid[OP_DELAY-1];
    end
  end

  // Take the hart's base with the operation, so the rotation starts from a register
  clock_gate u_in_gate (
    .clk        (clk),
    .enable     (delay_valid[OP_DELAY-1]),
    .test_enable(scan_en),
    .gated_clk  (in_clk)
  );

  always_ff @(posedge in_clk) begin
    in_scalar <= delay_scalar[OP_DELAY-1];
    in_hart <= delay_hart[OP_DELAY-1];
    in_index <= delay_index[OP_DELAY-1];
    in_amount <= base[delay_hart[OP_DELAY-1]];
    in_data <= return_data;
    in_strobe <= return_valid;
  end

  // Rotate lanes to element order
  assign rotate_data[0] = in_data;
  assign rotate_strobe[0] = in_strobe;

  for (genvar step = 0; step < LANE_BITS; step++) begin : rotate_step
    localparam int SHIFT = 1 << step;
    assign rotate_data[step+1] = in_amount[step] ? {rotate_data[step][SHIFT-1:0], rotate_data[step][LANES-1:SHIFT]}
                                                 : rotate_data[step];
    assign rotate_strobe[step+1] = in_amount[step] ? {rotate_strobe[step][SHIFT-1:0], rotate_strobe[step][LANES-1:SHIFT]}
                                                   : rotate_strobe[step];
  end

  // Return a scalar element
  // Element 0 is picked straight from its lane, so the notice register is one select away from
  // the input register.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scalar_valid <= 1'b0;
    end else begin
      scalar_valid <= in_valid && in_scalar;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid && in_scalar) begin
      scalar_hart <= in_hart;
      scalar_index <= in_index;
      scalar_data <= in_data[in_amount];
    end
  end

  // Queue whole store vectors
  assign push = in_valid && !in_scalar;

  for (genvar entry = 0; entry < STORE_DEPTH; entry++) begin : store_entry
    logic                   entry_clk;
    logic [LANES-1:0][7:0]  data;
    logic [LANES-1:0]       strobe;
    logic [1:0]             hart;
    logic [RSP_INDEX_W-1:0] index;

    clock_gate u_entry_gate (
      .clk        (clk),
      .enable     (push && (write_pointer == STORE_POINTER_W'(entry))),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= rotate_data[LANE_BITS];
      strobe <= rotate_strobe[LANE_BITS];
      hart <= in_hart;
      index <= in_index;
    end

    assign entry_data[entry] = data;
    assign entry_strobe[entry] = strobe;
    assign entry_hart[entry] = hart;
    assign entry_index[entry] = index;
  end

  // Send beats in order
  // The beats of one vector leave back to back, because the head entry is held until its last beat
  assign advance = !mem_st_valid || mem_st_ready;
  assign load_beat = advance && (count != '0);
  assign last_beat = beat == BEAT_INDEX_W'(BEATS - 1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      beat <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (load_beat) begin
        beat <= last_beat ? '0 : beat + 1'b1;
      end
      if (load_beat && last_beat) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count <= count + STORE_COUNT_W'(push) - STORE_COUNT_W'(load_beat && last_beat);
    end
  end

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      mem_st_valid <= 1'b0;
    end else if (advance) begin
      mem_st_valid <= count != '0;
    end
  end

  clock_gate u_output_gate (
    .clk        (clk),
    .enable     (load_beat),
    .test_enable(scan_en),
    .gated_clk  (output_clk)
  );

  always_ff @(posedge output_clk) begin
    mem_st_data <= MEM_W'(entry_data[read_pointer][BEAT_BYTES*int'(beat) +: BEAT_BYTES]);
    mem_st_strb <= (MEM_W/8)'(entry_strobe[read_pointer][BEAT_BYTES*int'(beat) +: BEAT_BYTES]);
    mem_st_hart <= entry_hart[read_pointer];
    out_index <= entry_index[read_pointer];
    out_last <= last_beat;
  end

  // Notify the west of an accepted store
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_valid <= 1'b0;
    end else begin
      done_valid <= mem_st_valid && mem_st_ready && out_last;
    end
  end

  always_ff @(posedge clk) begin
    if (mem_st_valid && mem_st_ready) begin
      done_hart <= mem_st_hart;
      done_index <= out_index;
    end
  end

endmodule
