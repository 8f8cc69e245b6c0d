# a drop leaves the codes still to weight in the sequencer
/^ *end else if (drop) begin$/{
n
s/^\( *remaining <= \)15'd0;$/\1remaining;/
}
