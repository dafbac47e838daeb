// Multiply-accumulate cell of the output-stationary array.
module sge_tile_pe (
  input  logic        array_clk,
  input  logic        hold_clk,
  input  logic        start,
  input  logic [7:0]  a_in,
  input  logic [7:0]  b_in,
  output logic [7:0]  a_out,
  output logic [7:0]  b_out,
  output logic [17:0] sum
);

  logic [7:0][15:0] row;
  logic [1:0][15:0] first_sum;
  logic [1:0][15:0] first_carry;
  logic [1:0][15:0] second_sum;
  logic [1:0][15:0] second_carry;
  logic [15:0] third_sum;
  logic [15:0] third_carry;
  logic [15:0] last_sum;
  logic [15:0] last_carry;
  logic [14:0] product_sum;
  logic [15:5] product_carry;
  logic [17:0] partial;
  logic [17:0] base;
  logic [17:0] total;

  // MULTIPLY
  // The product is registered in carry-save form, as two rows whose sum is
  // a_out * b_out + 2^15. That sum lies in 16512..49152, so no carry out of
  // bit 15 is ever lost, product_sum's bit 15 is always 0 and product_carry
  // has no bits below 5; those bits are left out.
  always_ff @(posedge array_clk) begin
    a_out <= a_in;
    b_out <= b_in;
    product_sum <= last_sum[14:0];
    product_carry <= last_carry[15:5];
  end

  // PARTIAL PRODUCTS
  // Baugh-Wooley rows, by weight: row j is a_out times bit j of b_out, with
  // every product of a sign bit and a value bit inverted, so that all bits
  // count as positive. The inverted bits leave the rows 2^15 - 2^8 above the
  // product; row 0's free bit 8 adds 2^8, and the rows sum to it plus 2^15.
  assign row[0] = {7'd0, 1'b1, ~(a_out[7] & b_out[0]), a_out[6:0] & {7{b_out[0]}}};

  for (genvar j = 1; j < 7; j++) begin : g_row
    assign row[j] = {8'd0, ~(a_out[7] & b_out[j]), a_out[6:0] & {7{b_out[j]}}} << j;
  end

  // The sign row: only the product of the two sign bits keeps its polarity.
  assign row[7] = {1'b0, a_out[7] & b_out[7], ~(a_out[6:0] & {7{b_out[7]}}), 7'd0};

  // CARRY-SAVE TREE
  // Each line pair is a row of 3:2 compressors, sum by XOR and carry by
  // majority one place up; where only two of the three inputs have bits, the
  // zeros leave 2:2 compressors. Four layers take the eight rows to two.
  assign first_sum[0] = row[0] ^ row[1] ^ row[2];
  assign first_carry[0] = ((row[0] & row[1]) | (row[0] & row[2]) | (row[1] & row[2])) << 1;
  assign first_sum[1] = row[4] ^ row[5] ^ row[6];
  assign first_carry[1] = ((row[4] & row[5]) | (row[4] & row[6]) | (row[5] & row[6])) << 1;

  // The second layer takes in rows 3 and 7.
  assign second_sum[0] = first_sum[0] ^ first_carry[0] ^ row[3];
  assign second_carry[0] = ((first_sum[0] & first_carry[0]) | (first_sum[0] & row[3]) | (first_carry[0] & row[3])) << 1;
  assign second_sum[1] = first_sum[1] ^ first_carry[1] ^ row[7];
  assign second_carry[1] = ((first_sum[1] & first_carry[1]) | (first_sum[1] & row[7]) | (first_carry[1] & row[7])) << 1;

  // The third layer leaves second_carry[1] out, and the last takes it in.
  assign third_sum = second_sum[0] ^ second_carry[0] ^ second_sum[1];
  assign third_carry = ((second_sum[0] & second_carry[0]) | (second_sum[0] & second_sum[1]) | (second_carry[0] & second_sum[1])) << 1;
  assign last_sum = third_sum ^ third_carry ^ second_carry[1];
  assign last_carry = ((third_sum & third_carry) | (third_sum & second_carry[1]) | (third_carry & second_carry[1])) << 1;

  // ACCUMULATE, ONE CYCLE BEHIND THE MULTIPLY
  always_ff @(posedge array_clk) begin
    partial <= total;
  end

  // Ones in bits 15 to 17 take the 2^15 back out, modulo 2^18.
  assign base = start ? 18'd0 : partial;
  assign total = base + {3'b111, product_sum} + {2'b00, product_carry, 5'd0};

  // HOLDING REGISTER
  always_ff @(posedge hold_clk) begin
    sum <= total;
  end

endmodule
