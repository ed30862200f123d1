# file: rtl/torp_tile_queues.sv
# expect: not of the bank owned
# The entry is chosen for the bank two ahead, so words of the wrong
# bank are issued.
s/bank_next    = read_bank + 3'd1;/bank_next    = read_bank + 3'd2;/
