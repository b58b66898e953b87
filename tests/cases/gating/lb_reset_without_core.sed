# Mutant of the sign-off's draw: the core reset no longer reaches the loopback domain, so stale beats keep the ingress gate open.
# file: rtl/ceibo_iqc.sv
# expect: gating: ingress gate open
s/assign lb_reset = lb_reset_lb | core_reset_lb;/assign lb_reset = lb_reset_lb | 1'b0;/
