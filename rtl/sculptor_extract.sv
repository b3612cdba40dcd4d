module sculptor_extract
  import sculptor_pkg::*;
#(
  parameter int TAG_BITS = 10
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  in_valid,
  input  logic [63:0]           in_element,
  input  logic [SCALE_BITS-1:0] in_scale,
  input  logic [TAG_BITS-1:0]   in_tag,
  output logic                  out_valid,
  output logic [PLANES*8-1:0]   out_digits,
  output logic [TAG_BITS-1:0]   out_tag
);

  localparam int VALUE_BITS = PLANES * 8;

  // valid pipeline
  logic valid_decoded;
  logic valid_aligned;
  logic valid_complement;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_decoded <= 1'b0;
      valid_aligned <= 1'b0;
      valid_complement <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      valid_decoded <= in_valid;
      valid_aligned <= valid_decoded;
      valid_complement <= valid_aligned;
      out_valid <= valid_complement;
    end
  end

  // decode and shift amount
  // The shift of a subnormal (E = 1) depends on the scale alone and is formed
  // beside the subtraction, so the element's exponent bits pass only one
  // subtractor and the clamp.
  logic [10:0] exponent_field;
  logic        special;
  logic        subnormal;
  logic [52:0] significand;
  logic [11:0] normal_difference;
  logic [11:0] subnormal_difference;
  logic [5:0]  normal_shift;
  logic [5:0]  subnormal_shift;
  logic [5:0]  shift_amount;

  assign exponent_field = in_element[62:52];
  assign special = &exponent_field;
  assign subnormal = ~|exponent_field;
  assign significand = special ? '0 : {~subnormal, in_element[51:0]};
  assign normal_difference = {1'b0, in_scale} - {1'b0, exponent_field};
  assign subnormal_difference = {1'b0, in_scale} - 12'd1;

  // An exponent above the scale cannot come from a proper scale set. It is
  // given shift 0 so that the result stays defined.
  always_comb begin
    if (normal_difference[11]) begin
      normal_shift = 6'd0;
    end else if (|normal_difference[10:6]) begin
      normal_shift = 6'd63;
    end else begin
      normal_shift = normal_difference[5:0];
    end
  end

  always_comb begin
    if (subnormal_difference[11]) begin
      subnormal_shift = 6'd0;
    end else if (|subnormal_difference[10:6]) begin
      subnormal_shift = 6'd63;
    end else begin
      subnormal_shift = subnormal_difference[5:0];
    end
  end

  assign shift_amount = subnormal ? subnormal_shift : normal_shift;

  logic                decoded_clk;
  logic                decoded_sign;
  logic [52:0]         decoded_significand;
  logic [5:0]          decoded_shift;
  logic [TAG_BITS-1:0] decoded_tag;

  sculptor_clock_gate u_decoded_gate (
    .clk      (clk),
    .enable   (in_valid),
    .scan_en  (scan_en),
    .gated_clk(decoded_clk)
  );

  always_ff @(posedge decoded_clk) begin
    decoded_sign <= in_element[63];
    decoded_significand <= significand;
    decoded_shift <= shift_amount;
    decoded_tag <= in_tag;
  end

  // alignment shift
  logic                aligned_clk;
  logic                aligned_sign;
  logic [52:0]         aligned_magnitude;
  logic [TAG_BITS-1:0] aligned_tag;

  sculptor_clock_gate u_aligned_gate (
    .clk      (clk),
    .enable   (valid_decoded),
    .scan_en  (scan_en),
    .gated_clk(aligned_clk)
  );

  always_ff @(posedge aligned_clk) begin
    aligned_sign <= decoded_sign;
    aligned_magnitude <= decoded_significand >> decoded_shift;
    aligned_tag <= decoded_tag;
  end

  // two's complement
  // Negation inverts every bit above the lowest set bit. Written that way the
  // sign enters at the last gate instead of at the start of a carry chain.
  logic [52:0]           lower_set;
  logic [VALUE_BITS-1:0] signed_value;
  logic                  complement_clk;
  logic [VALUE_BITS-1:0] complement_value;
  logic [TAG_BITS-1:0]   complement_tag;

  assign lower_set[0] = 1'b0;

  for (genvar i = 1; i < 53; i++) begin : g_lower
    assign lower_set[i] = |aligned_magnitude[i-1:0];
  end

  assign signed_value[52:0] = aligned_magnitude ^ ({53{aligned_sign}} & lower_set);
  assign signed_value[VALUE_BITS-1:53] = {(VALUE_BITS - 53){aligned_sign & |aligned_magnitude}};

  sculptor_clock_gate u_complement_gate (
    .clk      (clk),
    .enable   (valid_aligned),
    .scan_en  (scan_en),
    .gated_clk(complement_clk)
  );

  always_ff @(posedge complement_clk) begin
    complement_value <= signed_value;
    complement_tag <= aligned_tag;
  end

  // balanced recoding
  // Plane 0 is the top byte. A byte of 128 or more always carries into the
  // byte above, and a byte of 127 carries only when it receives a carry.
  // The carries are formed as sums of products so that the chain does not
  // ripple through six bytes.
  logic [7:0]        value_byte [PLANES];
  logic [PLANES-1:1] generate_carry;
  logic [PLANES-1:1] propagate_carry;
  logic [PLANES-1:0] carry;
  logic [7:0]        digit [PLANES];
  logic              recoded_clk;

  for (genvar k = 0; k < PLANES; k++) begin : g_byte
    assign value_byte[k] = complement_value[8*(PLANES-1-k) +: 8];
    assign digit[k] = value_byte[k] + 8'(carry[k]);
  end

  assign carry[PLANES-1] = 1'b0;

  for (genvar k = 1; k < PLANES; k++) begin : g_carry
    logic [PLANES-1:0] term;

    assign generate_carry[k] = value_byte[k][7];
    assign propagate_carry[k] = &value_byte[k][6:0];

    for (genvar j = 0; j < PLANES; j++) begin : g_term
      localparam logic [PLANES-1:0] SPAN = PLANES'((1 << j) - (1 << k));

      if (j < k) begin : g_none
        assign term[j] = 1'b0;
      end else begin : g_product
        assign term[j] = generate_carry[j] & (&(propagate_carry | ~SPAN[PLANES-1:1]));
      end
    end

    assign carry[k-1] = |term;
  end

  sculptor_clock_gate u_recoded_gate (
    .clk      (clk),
    .enable   (valid_complement),
    .scan_en  (scan_en),
    .gated_clk(recoded_clk)
  );

  always_ff @(posedge recoded_clk) begin
    for (int k = 0; k < PLANES; k++) begin
      out_digits[8*k +: 8] <= digit[k];
    end
    out_tag <= complement_tag;
  end

endmodule
