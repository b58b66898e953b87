# tap_data[100] to tap_data[127] renamed, so that the tap port as named ends 9 um short
# expect: FAIL pin order: .* first: the tap port spans [0-9.]+ um, less than 40
s/^    - tap_data\[\(1[0-2][0-9]\)\] + NET tap_data\[1[0-2][0-9]\] /    - spare_\1 + NET spare_\1 /
