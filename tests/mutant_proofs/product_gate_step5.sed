# the product gate also opens in step 5
/^ *clock_gate u_product_gate ($/,/^ *);$/s/^\( *\.enable *((step != 3'd0) & \)(step != 3'd5)),$/\11'b1),/
