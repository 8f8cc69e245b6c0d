# the product gate shut in step 4 instead of step 5, so the q result reads a stale product
/^ *clock_gate u_product_gate ($/,/^ *);$/s/^\( *\.enable *((step != 3'd0) & (step != 3'd\)5)),$/\14)),/
