# The tap port's output budget loses its setup line in the delivered functional SDC, as a hand edit might drop it.
# mode: func
# expect: FAIL handoff sdc: tap_(valid|addr\[[0-9]+\]|data\[[0-9]+\]): setup path in the reference and none with the delivered SDC
/^set_output_delay -clock core_clk -reference_pin .* -max 355 \[get_ports {tap_valid tap_data\[\*\] tap_addr\[\*\]}\]$/d
