// Configuration registers

module config_regs
  import vis_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             head_valid,
  input  logic                             head_write,
  input  logic                             head_read,
  input  logic [7:0]                       head_addr,
  input  logic [CFG_VALUE_W-1:0]           head_value,
  input  logic                             slot_free,
  input  logic                             rebase_ack,
  output logic [HARTS-1:0][LANE_BITS-1:0]  base,
  output logic [HARTS-1:0][3:0]            weight,
  output logic [HARTS-1:0]                 enable,
  output logic [HARTS-1:0]                 block,
  output logic [HARTS-1:0]                 rebase,
  output logic                             done,
  output logic [7:0]                       read_value,
  output logic                             read_params,
  output logic                             request_valid,
  output logic [1:0]                       request_hart,
  output logic [LANE_BITS-1:0]             request_base
);

  // The hart's last grant may land one edge after the write is seen. The request leaves 7 edges
  // after that grant and the load unit changes its base copy 2 edges later, so a store of that
  // grant is still rotated with the old base at edge 8.
  localparam int DRAIN_CYCLES = 6;
  localparam int DRAIN_W = $clog2(DRAIN_CYCLES + 1);

  typedef enum logic [2:0] {
    IDLE,
    DRAIN,
    ACK_WAIT,
    RESUME,
    FINISH
  } state_t;

  state_t               state;
  logic [DRAIN_W-1:0]   drain_count;
  logic [1:0]           target;
  logic [LANE_BITS-1:0] new_base;
  logic                 ack;
  logic                 base_write;
  logic                 serve;

  assign base_write = head_valid && head_write && (head_addr[7:2] == CFG_BASE[7:2]);
  assign serve = (state == IDLE) && head_valid && (head_read || (head_write && !base_write)) && slot_free;
  assign done = serve || ((state == FINISH) && slot_free);

  // Register the acknowledge from the east
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack <= 1'b0;
    end else begin
      ack <= rebase_ack;
    end
  end

  // Run the base change
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      block <= '0;
      rebase <= '0;
      request_valid <= 1'b0;
    end else begin
      rebase <= '0;
      request_valid <= 1'b0;
      case (state)
        IDLE: begin
          if (base_write) begin
            state <= DRAIN;
            block[head_addr[1:0]] <= 1'b1;
          end
        end
        DRAIN: begin
          if (drain_count == '0) begin
            state <= ACK_WAIT;
            request_valid <= 1'b1;
          end
        end
        ACK_WAIT: begin
          if (ack) begin
            state <= RESUME;
            rebase[target] <= 1'b1;
          end
        end
        RESUME: begin
          state <= FINISH;
          block <= '0;
        end
        default: begin
          if (slot_free) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_count <= '0;
    end else if ((state == IDLE) && base_write) begin
      drain_count <= DRAIN_W'(DRAIN_CYCLES);
    end else if (drain_count != '0) begin
      drain_count <= drain_count - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if ((state == IDLE) && base_write) begin
      target <= head_addr[1:0];
      new_base <= head_value[LANE_BITS-1:0];
    end
  end

  assign request_hart = target;
  assign request_base = new_base;

  // Write the registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int hart = 0; hart < HARTS; hart++) begin
        base[hart] <= LANE_BITS'(hart * LANES / HARTS);
        weight[hart] <= 4'd1;
      end
      enable <= '1;
    end else begin
      if ((state == ACK_WAIT) && ack) begin
        base[target] <= new_base;
      end
      if (serve && head_write && (head_addr[7:2] == CFG_WEIGHT[7:2])) begin
        weight[head_addr[1:0]] <= head_value[3:0];
      end
      if (serve && head_write && (head_addr == CFG_ENABLE)) begin
        enable <= head_value[HARTS-1:0];
      end
    end
  end

  // Read the registers
  assign read_params = head_addr == CFG_PARAMS;

  always_comb begin
    read_value = '0;
    if (head_addr[7:2] == CFG_BASE[7:2]) begin
      read_value[LANE_BITS-1:0] = base[head_addr[1:0]];
    end else if (head_addr[7:2] == CFG_WEIGHT[7:2]) begin
      read_value[3:0] = weight[head_addr[1:0]];
    end else if (head_addr == CFG_ENABLE) begin
      read_value[HARTS-1:0] = enable;
    end
  end

endmodule
