# The shift SDC of FF is handed over for SS, as when a chip's SS run reads another corner's file.
# mode: shift
# corner: SS
# from: FF
# expect: FAIL handoff sdc: .* is written for FF, not SS
