# the reset is left out of the completion state
s/if (!rst_n || slot_clear\[s\]) begin/if (slot_clear[s]) begin/
