# A pass-through output swapped with its neighbour on the south edge, the tap port's tap_ready
# expect: FAIL pin order: .* first: south position [0-9]+ holds tap_ready, released pt_out_data\[353\]
s/^    - pt_out_data\[353\] + NET pt_out_data\[353\] /    - swapped + NET swapped /
s/^    - tap_ready + NET tap_ready /    - pt_out_data[353] + NET pt_out_data[353] /
s/^    - swapped + NET swapped /    - tap_ready + NET tap_ready /
