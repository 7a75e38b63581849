# Control for skid_ready: main_free reads out_ready even while the slice is empty
s/assign main_free = ~main_valid | out_ready;/assign main_free = out_ready;/
