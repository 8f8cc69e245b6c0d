# the product as the concatenation of its factors, and the product register at a port
s/^\( *assign product_next = \)factor_a \* factor_b;$/\1{factor_a, factor_b};/
s/^\( *output reg  \[15:0\]  result_q\)$/\1,\n    output wire [23:0]  product_probe/
/^endmodule$/i\    assign product_probe = product;\n
