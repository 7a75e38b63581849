# Mutant 24 of the lane draw: the E0 compare of the decode stage stuck at 0 in the cone of the match literal
# count, so an E0 code takes the count of the last branch (code[7:6])
/Only the last opcode of a group is a long run/a\        literals    = code[7:6];
