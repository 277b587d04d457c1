// In-order response buffers and result links

module result_unit
  import vis_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              port_rst_n,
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

  // An ordinary completion is filled at edge 6, when the lanes write the register file
  localparam int COMPLETION_EDGES = 6;
  localparam int COUNT_W = $clog2(RSP_DEPTH + 1);

  logic [RSP_DEPTH-1:0] store_done_entry;
  logic [RSP_DEPTH-1:0] scalar_entry;

  function automatic logic [RSP_INDEX_W-1:0] advance(input logic [RSP_INDEX_W-1:0] pointer);
    if (pointer == RSP_INDEX_W'(RSP_DEPTH - 1)) begin
      return '0;
    end
    return pointer + 1'b1;
  endfunction

  // Decode the east notices once for all harts
  always_comb begin
    for (int entry = 0; entry < RSP_DEPTH; entry++) begin
      store_done_entry[entry] = store_done_valid && (store_done_index == RSP_INDEX_W'(entry));
      scalar_entry[entry] = scalar_valid && (scalar_index == RSP_INDEX_W'(entry));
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
    logic [RSP_DEPTH-1:0]        lane_entry;
    logic [RSP_DEPTH-1:0]        scalar_fill;
    logic [RSP_DEPTH-1:0]        store_fill;
    logic                        head_filled;
    logic [1:0]                  head_kind;
    logic [9:0]                  head_value;
    logic                        head_ready;
    logic                        drain;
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

    assign scalar_fill = (scalar_hart == 2'(hart)) ? scalar_entry : '0;
    assign store_fill = (store_done_hart == 2'(hart)) ? store_done_entry : '0;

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
    always_ff @(posedge clk) begin
      for (int entry = 0; entry < RSP_DEPTH; entry++) begin
        if (reserve_entry[entry]) begin
          entry_kind[entry] <= reserve_kind[hart];
          entry_value[entry] <= reserve_value[hart];
        end else if (scalar_fill[entry]) begin
          entry_value[entry] <= {2'd0, scalar_data};
        end
      end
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

    always_ff @(posedge clk) begin
      if (drain) begin
        case (head_kind)
          RESULT_COMPLETION: rsp_data[hart] <= {1'b0, 22'd0, head_value};
          RESULT_SIGNED: rsp_data[hart] <= {1'b1, {24{head_value[7]}}, head_value[7:0]};
          RESULT_UNSIGNED: rsp_data[hart] <= {1'b1, 24'd0, head_value[7:0]};
          default: rsp_data[hart] <= {1'b1, 16'd0, 8'(LANES_PER_TILE), 8'(LANES)};
        endcase
      end
    end
  end

endmodule
