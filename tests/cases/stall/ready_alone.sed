# tap_ready low sets the bit with no word on the port.
# file: rtl/iqc_tap_table.sv
# expect: STATUS.stall with tap_ready low and no word on the port
s/assign tap_stall = ~port_load;/assign tap_stall = ~tap_ready;/
