# Two neighbouring pass-through outputs swapped on the south edge
# expect: FAIL pin order: .* south position
s/^    - pt_out_data\[7\] + NET pt_out_data\[7\] /    - swapped + NET swapped /
s/^    - pt_out_data\[8\] + NET pt_out_data\[8\] /    - pt_out_data[7] + NET pt_out_data[7] /
s/^    - swapped + NET swapped /    - pt_out_data[8] + NET pt_out_data[8] /
