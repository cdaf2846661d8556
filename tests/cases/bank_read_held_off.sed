# row 2 never reads bank 0, so its operations on that bank take the word of an earlier read
0,/^($/s/^($/#(\n  parameter int ROW = 0\n) (/
s/assign read_enable\[b\] = valid & op != OP_CLEAR &/assign read_enable[b] = (ROW == 2 \&\& b == 0 ? 1'b0 : valid \& op != OP_CLEAR) \&/
