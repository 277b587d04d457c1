// In-order response buffers and result links

module result_unit
  import vis_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              port_rst_n,
  input  logic                              scan_en,
  input  logic [HARTS-1:0]                  head_valid,
  input  logic [HARTS-1:0]                  reserve,
  input  logic [HARTS-1:0]                  reserve_done,
  input  logic [HARTS-1:0]                  reserve_lanes,
  input  logic [HARTS-1:0][1:0]             reserve_kind,
  input  logic [HARTS-1:0][9:0]             reserve_value,
  input  logic                              store_done_valid,
  input  logic [1:0]                        store_done_hart,
  input  logic [RSP_INDEX_W-1:0]            store_done_index,
  input  logic                              scalar_valid,
  input  logic [1:0]                        scalar_hart,
  input  logic [RSP_INDEX_W-1:0]            scalar_index,
  input  logic [7:0]                        scalar_data,
  output logic [HARTS-1:0]                  slot_free,
  output logic [HARTS-1:0][RSP_INDEX_W-1:0] write_index,
  output logic [HARTS-1:0]                  rsp_valid,
  output logic [HARTS-1:0][RSP_W-1:0]       rsp_data,
  input  logic [HARTS-1:0]                  rsp_ready
);

  // PARAMS bits 23:16: the revision of the function, incremented by each
  // change of function, whatever layers carry it (1 from release 2.1, 2 from
  // release 6.0)
  localparam int REVISION = 2;

  // An ordinary completion is filled at edge 6, when the lanes write the register file
  localparam int COMPLETION_EDGES = 6;
  localparam int COUNT_W = $clog2(RSP_DEPTH + 1);

  logic                   done_notice;
  logic [1:0]             done_hart;
  logic [RSP_INDEX_W-1:0] done_index;
  logic                   scalar_notice;
  logic [1:0]             scalar_notice_hart;
  logic [RSP_INDEX_W-1:0] scalar_notice_index;
  logic [7:0]             scalar_notice_data;
  logic [RSP_DEPTH-1:0]   store_done_entry;
  logic [RSP_DEPTH-1:0]   scalar_entry;

  function automatic logic [RSP_INDEX_W-1:0] advance(input logic [RSP_INDEX_W-1:0] pointer);
    if (pointer == RSP_INDEX_W'(RSP_DEPTH - 1)) begin
      return '0;
    end
    return pointer + 1'b1;
  endfunction

  // Capture the east notices
  // The notices cross the cluster in a cycle of their own, from a register at the east end to
  // these registers, with no logic on either side of the wire.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_notice <= 1'b0;
      scalar_notice <= 1'b0;
    end else begin
      done_notice <= store_done_valid;
      scalar_notice <= scalar_valid;
    end
  end

  always_ff @(posedge clk) begin
    done_hart <= store_done_hart;
    done_index <= store_done_index;
    scalar_notice_hart <= scalar_hart;
    scalar_notice_index <= scalar_index;
    scalar_notice_data <= scalar_data;
  end

  // Decode the east notices once for all harts
  always_comb begin
    for (int entry = 0; entry < RSP_DEPTH; entry++) begin
      store_done_entry[entry] = done_notice && (done_index == RSP_INDEX_W'(entry));
      scalar_entry[entry] = scalar_notice && (scalar_notice_index == RSP_INDEX_W'(entry));
    end
  end

  for (genvar hart = 0; hart < HARTS; hart++) begin : hart_buffer
    logic [RSP_DEPTH-1:0]        filled;
    logic [1:0]                  entry_kind [RSP_DEPTH];
    logic [9:0]                  entry_value [RSP_DEPTH];
    logic [RSP_INDEX_W-1:0]      write_pointer;
    logic [RSP_INDEX_W-1:0]      read_pointer;
    logic [COUNT_W-1:0]          count;
    logic [COMPLETION_EDGES-1:0] delay_valid;
    logic [RSP_INDEX_W-1:0]      delay_index [COMPLETION_EDGES];
    logic [RSP_DEPTH-1:0]        reserve_entry;
    logic [RSP_DEPTH-1:0]        tail_write;
    logic [RSP_DEPTH-1:0]        lane_entry;
    logic [RSP_DEPTH-1:0]        scalar_fill;
    logic [RSP_DEPTH-1:0]        store_fill;
    logic                        head_filled;
    logic [1:0]                  head_kind;
    logic [9:0]                  head_value;
    logic                        head_ready;
    logic                        drain;
    logic                        output_clk;
    logic [RSP_W-1:0]            link_data;
    logic [COUNT_W-1:0]          count_reserved;

    assign slot_free[hart] = count < COUNT_W'(RSP_DEPTH);
    assign write_index[hart] = write_pointer;

    // Delay lane completions
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        delay_valid <= '0;
      end else begin
        delay_valid <= {delay_valid[COMPLETION_EDGES-2:0], reserve[hart] && reserve_lanes[hart]};
      end
    end

    always_ff @(posedge clk) begin
      delay_index[0] <= write_pointer;
      for (int stage = 1; stage < COMPLETION_EDGES; stage++) begin
        delay_index[stage] <= delay_index[stage-1];
      end
    end

    // Decode the entries written this cycle
    always_comb begin
      for (int entry = 0; entry < RSP_DEPTH; entry++) begin
        reserve_entry[entry] = reserve[hart] && (write_pointer == RSP_INDEX_W'(entry));
        lane_entry[entry] = delay_valid[COMPLETION_EDGES-1] && (delay_index[COMPLETION_EDGES-1] == RSP_INDEX_W'(entry));
      end
    end

    assign scalar_fill = (scalar_notice_hart == 2'(hart)) ? scalar_entry : '0;
    assign store_fill = (done_hart == 2'(hart)) ? store_done_entry : '0;

    // Mark filled entries
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        filled <= '0;
      end else begin
        filled <= (filled & ~reserve_entry) | (reserve_done[hart] ? reserve_entry : '0) | lane_entry | scalar_fill
                | store_fill;
      end
    end

    // Write entry contents
    // The free entry at the tail takes the head's response whether or not the head is granted,
    // so the gate enable does not wait for the grant. A full buffer has no free tail entry.
    always_comb begin
      for (int entry = 0; entry < RSP_DEPTH; entry++) begin
        tail_write[entry] = head_valid[hart] && slot_free[hart] && (write_pointer == RSP_INDEX_W'(entry));
      end
    end

    for (genvar entry = 0; entry < RSP_DEPTH; entry++) begin : entry_store
      logic       entry_clk;
      logic [1:0] kind;
      logic [9:0] value;

      clock_gate u_entry_gate (
        .clk        (clk),
        .enable     (tail_write[entry] || scalar_fill[entry]),
        .test_enable(scan_en),
        .gated_clk  (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        if (scalar_fill[entry]) begin
          value <= {2'd0, scalar_notice_data};
        end else begin
          kind <= reserve_kind[hart];
          value <= reserve_value[hart];
        end
      end

      assign entry_kind[entry] = kind;
      assign entry_value[entry] = value;
    end

    // Read the head entry
    always_comb begin
      head_filled = 1'b0;
      head_kind = '0;
      head_value = '0;
      for (int entry = 0; entry < RSP_DEPTH; entry++) begin
        if (read_pointer == RSP_INDEX_W'(entry)) begin
          head_filled = filled[entry];
          head_kind = entry_kind[entry];
          head_value = entry_value[entry];
        end
      end
    end

    // Move pointers
    assign head_ready = (count != '0) && head_filled;
    assign drain = head_ready && (!rsp_valid[hart] || rsp_ready[hart]);
    assign count_reserved = count + COUNT_W'(reserve[hart]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_pointer <= '0;
        read_pointer <= '0;
        count <= '0;
      end else begin
        if (reserve[hart]) begin
          write_pointer <= advance(write_pointer);
        end
        if (drain) begin
          read_pointer <= advance(read_pointer);
        end
        count <= drain ? count_reserved - 1'b1 : count_reserved;
      end
    end

    // Drive the result link
    always_ff @(posedge clk) begin
      if (!port_rst_n) begin
        rsp_valid[hart] <= 1'b0;
      end else if (!rsp_valid[hart] || rsp_ready[hart]) begin
        rsp_valid[hart] <= head_ready;
      end
    end

    clock_gate u_output_gate (
      .clk        (clk),
      .enable     (drain),
      .test_enable(scan_en),
      .gated_clk  (output_clk)
    );

    always_ff @(posedge output_clk) begin
      case (head_kind)
        RESULT_COMPLETION: link_data <= {1'b0, 22'd0, head_value};
        RESULT_SIGNED: link_data <= {1'b1, {24{head_value[7]}}, head_value[7:0]};
        RESULT_UNSIGNED: link_data <= {1'b1, 24'd0, head_value[7:0]};
        default: link_data <= {1'b1, 8'd0, 8'(REVISION), 8'(LANES_PER_TILE), 8'(LANES)};
      endcase
    end

    assign rsp_data[hart] = link_data;
  end

endmodule
