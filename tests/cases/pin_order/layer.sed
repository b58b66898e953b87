# tap_ready in its place but on another layer
# expect: FAIL pin order: .* tap_ready: .* differs from the released
/^    - tap_ready + NET tap_ready /,/;/ s/+ LAYER M[0-9] /+ LAYER M9 /
