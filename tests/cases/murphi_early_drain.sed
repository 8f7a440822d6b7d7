# ============================================================================
# murphi_early_drain.sed : drained flag ignoring ports that still owe words
# ============================================================================
s/return tracker\[s\]\.have_last & forall p : port_t do !ports\[p\]\.owe\[s\] end;/return tracker[s].have_last;/
