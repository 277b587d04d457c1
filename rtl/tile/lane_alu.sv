// Lane execute pipeline

module lane_alu
  import vis_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       valid,
  input  logic [4:0] op,
  input  logic       vx,
  input  logic       vm,
  input  logic [1:0] hart,
  input  logic [4:0] vd,
  input  logic [7:0] scalar,
  input  logic [7:0] read_data_a,
  input  logic [7:0] read_data_b,
  input  logic [7:0] read_data_c,
  input  logic       mask_bit,
  input  logic [7:0] load_byte,
  output logic       write_enable,
  output logic [6:0] write_address,
  output logic [7:0] result,
  output logic       output_enable
);

  logic active;
  logic writes_register;
  logic sends_output;

  logic operand_write;
  logic operand_output;
  logic [4:0] operand_op;
  logic [6:0] operand_address;
  logic [7:0] operand_a;
  logic [7:0] operand_b;
  logic [7:0] operand_c;

  logic signed_compare;
  logic [8:0] extended_a;
  logic [8:0] extended_b;
  logic less;
  logic equal;
  logic [7:0] execute_value;
  logic [7:0] product;

  logic saturating;
  logic saturate_signed;
  logic saturate_subtract;
  logic [7:0] saturate_addend;
  logic [7:0] saturate_low;
  logic saturate_carry_in;
  logic saturate_carry_out;
  logic [7:0] saturate_sum;
  logic saturate_overflow;
  logic [7:0] saturate_limit;
  logic [7:0] saturate_value;

  logic execute_write;
  logic execute_output;
  logic [6:0] execute_address;
  logic [7:0] execute_result;
  logic [7:0] execute_product;
  logic execute_accumulate;
  logic execute_subtract;
  logic execute_load;

  logic [7:0] accumulate_value;

  // Decode register write and output
  assign active = vm || mask_bit;
  assign writes_register = (op <= OP_VMV_V) || (op == OP_VLE8) || ((op >= OP_VSADDU) && (op <= OP_VSSUB));
  assign sends_output = (op == OP_VMV_X_S) || ((op == OP_VSE8) && active);

  // Register operands
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operand_write <= 1'b0;
      operand_output <= 1'b0;
    end else begin
      operand_write <= valid && writes_register && active;
      operand_output <= valid && sends_output;
    end
  end

  always_ff @(posedge clk) begin
    operand_op <= op;
    operand_address <= {hart, vd};
    operand_a <= read_data_a;
    operand_b <= vx ? scalar : read_data_b;
    operand_c <= read_data_c;
  end

  // Compare signed or unsigned on nine bits
  assign signed_compare = (operand_op == OP_VMSLT) || (operand_op == OP_VMSLE) || (operand_op == OP_VMSGT);
  assign extended_a = {signed_compare && operand_a[7], operand_a};
  assign extended_b = {signed_compare && operand_b[7], operand_b};
  assign less = $signed(extended_a) < $signed(extended_b);
  assign equal = (operand_a == operand_b);

  // Saturate the sum or difference
  // Operations 24 to 27: bit 0 of the operation selects signed, bit 1 subtract, which adds the
  // inverted B and a carry. Overflow is taken from the carries into and out of bit 7, so that
  // the clamp select does not wait for the sum's top bit. The unsigned result clamps where the
  // sum carries out or the difference does not; the signed one where the two carries differ,
  // toward the sign of A.
  assign saturating = (operand_op >= OP_VSADDU) && (operand_op <= OP_VSSUB);
  assign saturate_signed = operand_op[0];
  assign saturate_subtract = operand_op[1];
  assign saturate_addend = operand_b ^ {8{saturate_subtract}};
  assign saturate_low = {1'b0, operand_a[6:0]} + {1'b0, saturate_addend[6:0]} + 8'(saturate_subtract);
  assign saturate_carry_in = saturate_low[7];
  assign saturate_carry_out = (operand_a[7] && saturate_addend[7])
                           || (saturate_carry_in && (operand_a[7] ^ saturate_addend[7]));
  assign saturate_sum = {operand_a[7] ^ saturate_addend[7] ^ saturate_carry_in, saturate_low[6:0]};
  assign saturate_overflow = saturate_signed ? (saturate_carry_in ^ saturate_carry_out)
                                             : (saturate_carry_out ^ saturate_subtract);
  assign saturate_limit = saturate_signed ? (operand_a[7] ? 8'h80 : 8'h7F)
                                          : (saturate_subtract ? 8'h00 : 8'hFF);
  assign saturate_value = saturate_overflow ? saturate_limit : saturate_sum;

  // Select the first stage value
  // A vmul adds its product to zero in the second stage, like vmacc.
  always_comb begin
    case (operand_op)
      OP_VADD: execute_value = operand_a + operand_b;
      OP_VSUB: execute_value = operand_a - operand_b;
      OP_VRSUB: execute_value = operand_b - operand_a;
      OP_VAND: execute_value = operand_a & operand_b;
      OP_VOR: execute_value = operand_a | operand_b;
      OP_VXOR: execute_value = operand_a ^ operand_b;
      OP_VSLL: execute_value = operand_a << operand_b[2:0];
      OP_VSRL: execute_value = operand_a >> operand_b[2:0];
      OP_VSRA: execute_value = 8'($signed(operand_a) >>> operand_b[2:0]);
      OP_VMSEQ: execute_value = {7'd0, equal};
      OP_VMSNE: execute_value = {7'd0, !equal};
      OP_VMSLTU, OP_VMSLT: execute_value = {7'd0, less};
      OP_VMSLEU, OP_VMSLE: execute_value = {7'd0, less || equal};
      OP_VMSGTU, OP_VMSGT: execute_value = {7'd0, !(less || equal)};
      OP_VMACC, OP_VNMSAC, OP_VSE8: execute_value = operand_c;
      OP_VMV_V: execute_value = operand_b;
      OP_VMV_X_S: execute_value = operand_a;
      OP_VMUL: execute_value = 8'd0;
      OP_VSADDU, OP_VSADD, OP_VSSUBU, OP_VSSUB: execute_value = saturate_value;
      default: execute_value = 8'd0;
    endcase
  end

  // Multiply to the low byte
  assign product = operand_a * operand_b;

  // Register the first execute stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      execute_write <= 1'b0;
      execute_output <= 1'b0;
    end else begin
      execute_write <= operand_write;
      execute_output <= operand_output;
    end
  end

  always_ff @(posedge clk) begin
    execute_address <= operand_address;
    execute_result <= execute_value;
    execute_product <= product;
    execute_accumulate <= (operand_op == OP_VMUL) || (operand_op == OP_VMACC) || (operand_op == OP_VNMSAC);
    execute_subtract <= (operand_op == OP_VNMSAC);
    execute_load <= (operand_op == OP_VLE8);
  end

  // Accumulate the product or take the load byte
  always_comb begin
    if (execute_load)
      accumulate_value = load_byte;
    else if (execute_accumulate && execute_subtract)
      accumulate_value = execute_result - execute_product;
    else if (execute_accumulate)
      accumulate_value = execute_result + execute_product;
    else
      accumulate_value = execute_result;
  end

  // Register the second execute stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
      output_enable <= 1'b0;
    end else begin
      write_enable <= execute_write;
      output_enable <= execute_output;
    end
  end

  always_ff @(posedge clk) begin
    write_address <= execute_address;
    result <= accumulate_value;
  end

endmodule
