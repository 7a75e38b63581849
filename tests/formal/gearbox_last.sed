# Mutant 15 of the top draw: the value after 'if (in_last) begin' inverted, so the gearbox goes on
# accepting after a page's last word
/if (in_last) begin/{n;s/accepting <= 1'b0;/accepting <= 1'b1;/}
