// GF(2^8) arithmetic

package gf_pkg;

  // field polynomial x^8 + x^4 + x^3 + x^2 + 1 without its x^8 term
  localparam logic [7:0] GF_REDUCE = 8'h1D;

  typedef logic [7:0][7:0] gf_expanded_t;

  // multiply by x
  function automatic logic [7:0] gf_xtime(input logic [7:0] a);
    return {a[6:0], 1'b0} ^ (a[7] ? GF_REDUCE : 8'h00);
  endfunction

  // multiply two elements
  function automatic logic [7:0] gf_mul(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] product;
    logic [7:0] shifted;
    product = '0;
    shifted = b;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      if (a[bit_index]) product ^= shifted;
      shifted = gf_xtime(shifted);
    end
    return product;
  endfunction

  // Expand b into b x^0..x^7, so that a product with b is a single AND-XOR
  // level per bit.
  function automatic gf_expanded_t gf_expand(input logic [7:0] b);
    gf_expanded_t expanded;
    expanded[0] = b;
    for (int bit_index = 1; bit_index < 8; bit_index++)
      expanded[bit_index] = gf_xtime(expanded[bit_index-1]);
    return expanded;
  endfunction

  function automatic logic [7:0] gf_mul_expanded(input logic [7:0] a, input gf_expanded_t b);
    logic [7:0] product;
    product = '0;
    for (int bit_index = 0; bit_index < 8; bit_index++)
      if (a[bit_index]) product ^= b[bit_index];
    return product;
  endfunction

  // raise alpha, for constants only
  function automatic logic [7:0] gf_pow(input int exponent);
    logic [7:0] value;
    int reduced;
    reduced = exponent % 255;
    if (reduced < 0) reduced += 255;
    value = 8'h01;
    for (int step = 0; step < reduced; step++) value = gf_xtime(value);
    return value;
  endfunction

  // build the inverse table, for constants only
  typedef logic [255:0][7:0] gf_table_t;

  function automatic gf_table_t gf_inverse_table();
    gf_table_t inverse;
    logic [254:0][7:0] power;
    power[0] = 8'h01;
    for (int k = 1; k < 255; k++) power[k] = gf_xtime(power[k-1]);
    inverse[0] = 8'h00;
    for (int k = 0; k < 255; k++) inverse[power[k]] = power[(255 - k) % 255];
    return inverse;
  endfunction

endpackage
