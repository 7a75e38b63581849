# lzc_top outline, fixed: the row of four lanes with 10 um channels and ends, at or under
# 54%, and at most 223,500 um2 of die (scripts/outline.py --fixed reports the use)
set die_area {0 0 502.740 444.420}
set core_area {1.080 1.080 501.660 443.340}
