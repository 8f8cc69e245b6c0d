# the entry phase steps on GSM entries too
s/^\( *if (accept & \)~gsm_mode) begin$/\11'b1) begin/
