# The functional SDC of SS loses its first line, which names the corner, as an edit of its header might.
# mode: func
# corner: SS
# expect: FAIL handoff sdc: .* names no corner in its first line
1d
