// Array of 16 f/g elements, 32 LLRs in and 16 out a cycle.
module pdec_fg_array #(
  parameter int ELEMENTS = 16
) (
  input  logic [8*ELEMENTS-1:0] operand_a,
  input  logic [8*ELEMENTS-1:0] operand_b,
  input  logic                  mode_g,
  input  logic [ELEMENTS-1:0]   beta,
  output logic [8*ELEMENTS-1:0] result
);

  // ELEMENT
  // f picks among a, b, -a and -b from the signs of a + b and b - a, so f and g
  // share the two adders.
  function automatic logic [7:0] element(input logic [7:0] a, input logic [7:0] b,
                                         input logic is_g, input logic bit_beta);
    logic [8:0] sum;
    logic [8:0] difference;
    logic [8:0] wide;
    logic [7:0] negative_a;
    logic [7:0] negative_b;
    logic       a_smaller;
    logic [7:0] f_value;
    logic [7:0] g_value;
    sum = {a[7], a} + {b[7], b};
    difference = {b[7], b} - {a[7], a};
    negative_a = 8'd0 - a;
    negative_b = 8'd0 - b;

    // f: the smaller magnitude, negative exactly when the signs differ
    if (a[7] == b[7]) begin
      a_smaller = a[7] ? difference[8] : !difference[8] && (difference != 9'd0);
      if (a[7]) begin
        f_value = a_smaller ? negative_a : negative_b;
      end else begin
        f_value = a_smaller ? a : b;
      end
    end else if (!a[7]) begin
      f_value = (sum[8] || sum == 9'd0) ? negative_a : b;
    end else begin
      f_value = !sum[8] ? a : negative_b;
    end

    // g: b + a or b - a, saturated to [-127, 127]
    wide = bit_beta ? difference : sum;
    if (!wide[8] && wide[7]) begin
      g_value = 8'sd127;
    end else if (wide[8] && (!wide[7] || wide[6:0] == 7'd0)) begin
      g_value = -8'sd127;
    end else begin
      g_value = wide[7:0];
    end

    element = is_g ? g_value : f_value;
  endfunction

  for (genvar e = 0; e < ELEMENTS; e++) begin : g_element
    assign result[8*e +: 8] = element(operand_a[8*e +: 8], operand_b[8*e +: 8], mode_g, beta[e]);
  end

endmodule
