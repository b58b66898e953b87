# pt_out_data[100] a few nanometres off the x of pt_in_data[100], still in order. Its x is
# on an M7 track and so even, and a last digit of 1 always moves it.
# expect: FAIL pin order: .* first: pt_in_data\[100\] at x [0-9.]+ is not above pt_out_data\[100\]
/^    - pt_out_data\[100\] + NET pt_out_data\[100\] /,/;/ s/+ \(PLACED\|FIXED\) ( \([0-9]*\)[0-9] /+ \1 ( \21 /
