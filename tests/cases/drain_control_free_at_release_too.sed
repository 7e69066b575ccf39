# the slot-free pulse comes at the drain's selection and again at its release, so the slot is freed twice
s/^      slot_free_valid <= start;$/      slot_free_valid <= start | release_macros;/
