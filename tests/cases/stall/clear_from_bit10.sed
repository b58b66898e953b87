# The clear pulse is decoded from STATUS_CLEAR bit 10, the clip's.
# file: rtl/iqc_regs.sv
# expect: STATUS.stall kept by a clear of the other bits
/status_clear_stall    <= register_write/ s/access_data\[11\]/access_data[10]/
