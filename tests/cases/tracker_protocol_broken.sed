# deliberate test fault: a taken slot stays free, so the issue record later writes a slot that is not reserved
s/^            state_next\[slot\] = SLOT_RESERVED;$/            state_next[slot] = SLOT_FREE;/
