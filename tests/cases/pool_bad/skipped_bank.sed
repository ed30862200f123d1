# file: rtl/torp_tile.sv
# expect: the pool must be empty
# The owned bank skips one bank in forward projection while words wait.
s/slot_q      <= bank_slot;/slot_q      <= bank_slot + 3'(bank_slot == 3'd5 \&\& !back);/
