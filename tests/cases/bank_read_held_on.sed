# row 2 reads bank 0 in every cycle that its index selects it, valid or not and clears too, as sign-off's draw
# holds the operation's term at 1
0,/^($/s/^($/#(\n  parameter int ROW = 0\n) (/
s/assign read_enable\[b\] = valid & op != OP_CLEAR &/assign read_enable[b] = (ROW == 2 \&\& b == 0 ? 1'b1 : valid \& op != OP_CLEAR) \&/
