// One transform lane: a multiplier feeding a carry-save accumulator.
module venc_dct_lane (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               advance,
  input  logic               load,         // operands of a product this cycle
  input  logic               first,        // first product of a dot product
  input  logic               last,         // fourth product of a dot product
  input  logic               column,       // column pass, else row pass
  input  logic signed [13:0] data,
  input  logic signed [7:0]  coefficient,
  output logic signed [12:0] result
);

  localparam int WIDTH = 23;

  // OPERANDS
  logic signed [13:0] operand_data;
  logic signed [7:0]  operand_coefficient;
  logic               operand_valid;
  logic               operand_first;
  logic               operand_last;
  logic               operand_column;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_data <= '0;
      operand_coefficient <= '0;
      operand_first <= 1'b0;
      operand_last <= 1'b0;
      operand_column <= 1'b0;
    end else if (advance && load) begin
      operand_data <= data;
      operand_coefficient <= coefficient;
      operand_first <= first;
      operand_last <= last;
      operand_column <= column;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      operand_valid <= 1'b0;
    else if (advance && (load || operand_valid))
      operand_valid <= load;
  end

  // BOOTH DIGITS
  // Radix-4 recoding of the coefficient gives four digits of -2 to 2.
  logic [3:0] negative;
  logic [3:0] single;
  logic [3:0] double;
  logic [8:0] coefficient_bits;

  assign coefficient_bits = {operand_coefficient, 1'b0};

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      negative[j] = coefficient_bits[2*j+2];
      single[j] = coefficient_bits[2*j+1] ^ coefficient_bits[2*j];
      double[j] = (coefficient_bits[2*j+2] && !coefficient_bits[2*j+1] && !coefficient_bits[2*j]) || (!coefficient_bits[2*j+2] && coefficient_bits[2*j+1] && coefficient_bits[2*j]);
    end
  end

  // PARTIAL PRODUCTS
  // A negative digit inverts its row and adds 1 through the correction row.
  // Each row drops its sign extension for an inverted sign bit, and the
  // constants this leaves add up to 2818048 over the four products of a dot
  // product, so they go into the starting value once.
  logic [14:0]      selected [4];
  logic [14:0]      signed_row [4];
  logic [WIDTH-1:0] partial [4];
  logic [WIDTH-1:0] correction;

  always_comb begin
    correction = '0;
    for (int j = 0; j < 4; j++) begin
      selected[j] = single[j] ? 15'(operand_data) : (double[j] ? {operand_data, 1'b0} : '0);
      signed_row[j] = negative[j] ? ~selected[j] : selected[j];
      partial[j] = WIDTH'({!signed_row[j][14], signed_row[j][13:0]}) << (2 * j);
      correction[2*j] = negative[j];
    end
  end

  // ACCUMULATOR INPUTS
  logic [WIDTH-1:0] accumulator_sum;
  logic [WIDTH-1:0] accumulator_carry;
  logic [WIDTH-1:0] start_value;
  logic [WIDTH-1:0] previous_sum;
  logic [WIDTH-1:0] previous_carry;

  assign start_value = operand_column ? WIDTH'(1024 + 2818048) : WIDTH'(8 + 2818048);
  assign previous_sum = operand_first ? start_value : accumulator_sum;
  assign previous_carry = operand_first ? '0 : accumulator_carry;

  // CARRY-SAVE TREE
  function automatic logic [2*WIDTH-1:0] compress(
    input logic [WIDTH-1:0] a,
    input logic [WIDTH-1:0] b,
    input logic [WIDTH-1:0] c
  );
    logic [WIDTH-1:0] sum;
    logic [WIDTH-1:0] carry;

    sum = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {sum, carry};
  endfunction

  logic [WIDTH-1:0] level1_sum [2];
  logic [WIDTH-1:0] level1_carry [2];
  logic [WIDTH-1:0] level2_sum;
  logic [WIDTH-1:0] level2_carry;
  logic [WIDTH-1:0] level3_sum;
  logic [WIDTH-1:0] level3_carry;
  logic [WIDTH-1:0] level4_sum;
  logic [WIDTH-1:0] level4_carry;

  assign {level1_sum[0], level1_carry[0]} = compress(partial[0], partial[1], partial[2]);
  assign {level1_sum[1], level1_carry[1]} = compress(partial[3], correction, previous_sum);

  assign {level2_sum, level2_carry} = compress(level1_sum[0], level1_carry[0], level1_sum[1]);
  assign {level3_sum, level3_carry} = compress(level2_sum, level2_carry, level1_carry[1]);
  assign {level4_sum, level4_carry} = compress(level3_sum, level3_carry, previous_carry);

  // ACCUMULATOR
  logic complete;
  logic complete_column;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulator_sum <= '0;
      accumulator_carry <= '0;
      complete_column <= 1'b0;
    end else if (advance && operand_valid) begin
      accumulator_sum <= level4_sum;
      accumulator_carry <= level4_carry;
      complete_column <= operand_column;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      complete <= 1'b0;
    else if (advance && (operand_valid || complete))
      complete <= operand_valid && operand_last;
  end

  // RESOLVE
  logic [WIDTH-1:0] total;

  assign total = accumulator_sum + accumulator_carry;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      result <= '0;
    else if (advance && complete) begin
      if (complete_column)
        result <= {total[WIDTH-1], total[WIDTH-1:11]};
      else
        result <= total[16:4];
    end
  end

endmodule
